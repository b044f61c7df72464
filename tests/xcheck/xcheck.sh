#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/lochan_fw
out=$build/xcheck
netlist=$build/1_synth.v
victim=
broken=0

# OPTIONS
# Icarus 13 cannot elaborate the RTL: it rejects a variable index into a packed array followed
# by a part select (order_header_q[order_done_q][3:0] in lochan_config.sv). The check runs on
# the synthesized netlist instead, or on any later netlist with --netlist.
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --break) broken=1; shift ;;
    --victim) victim=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--break [--victim FLOP]]" >&2; exit 2 ;;
  esac
done
mkdir -p $out
start=$(date +%s)

# BROKEN COPY
# The reset of one bit of the verdict queue's count is tied off in a copy of the netlist. The
# count then stays unknown, and so does verdict_valid, which the check must report.
if [ $broken = 1 ]; then
  victim=${victim:-u_lookup.u_verdict_queue.fifo_count_q[0]_reg}
  awk -v victim="$victim" '
    $2 == victim || $2 == "\\" victim { inside = 1 }
    inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); inside = 0; changed = 1 }
    { print }
    END { if (!changed) exit 1 }
  ' $netlist > $out/broken.v
  echo "reset of $victim tied off in $out/broken.v"
fi

# CELL MODELS
# Icarus rejects ifnone on an edge-sensitive path. With zero delays it also lets a flop whose
# clock passes a gate or more buffers than its neighbour's take the neighbour's new value. The
# run-time copy of the kit's models drops the keyword and gives every flop and latch output
# 0.1 ns.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sed -e 's/^\(\s*\)ifnone\s*$/\1/' \
    -e '/^module sg13g2_\(s\?df\|dl\)/,/^endmodule/ s/^\(\s*\)buf (Q/\1buf #0.1 (Q/' \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $out/sg13g2_stdcell_icarus.v
srams=$(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' $netlist | sort -u | sed "s|^ *\(.*\)|$kit/sg13g2_sram/verilog/\1.v|")

# SIMULATION
simulate() {
  iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $out/$2.vvp \
    tests/xcheck/xcheck_tb.sv $1 $out/sg13g2_stdcell_icarus.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $srams \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v 2> $out/$2_iverilog.log \
    || { grep -v '^[^:]*:[0-9]*: \(warning\|sorry\)' $out/$2_iverilog.log | tail -n 20; exit 1; }
  vvp -n $out/$2.vvp > $out/$2.log
  grep -E '^(cycle|tap_tready|unknown|XCHECK)' $out/$2.log | sed "s/^/$2: /"
}

simulate $netlist xcheck
result=$(grep -E '^XCHECK (PASS|FAIL)' $out/xcheck.log | cut -d: -f1)

# RESULT
# A broken copy must fail with more outputs unknown than the netlist it was made from.
if [ $broken = 1 ]; then
  simulate $out/broken.v broken
  broken_result=$(grep -E '^XCHECK (PASS|FAIL)' $out/broken.log | cut -d: -f1)
  echo "four-state simulations $(( $(date +%s) - start )) s"
  if [ "$broken_result" = "XCHECK FAIL" ] && ! cmp -s <(grep '^unknown' $out/xcheck.log) <(grep '^unknown' $out/broken.log); then
    echo "the check failed with a reset removed, as it must"
    exit 0
  fi
  echo "the check did not see the removed reset"
  exit 1
fi
echo "four-state simulation $(( $(date +%s) - start )) s"
[ "$result" = "XCHECK PASS" ]
