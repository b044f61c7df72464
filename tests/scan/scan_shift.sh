#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/lochan_fw
out=$build/scan
odb=$build/5_1_stitch.odb
chains=$build/reports/scan_chains.txt
netlist=
broken=0

# OPTIONS
while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --break) broken=1; shift ;;
    *) echo "usage: $0 [--odb FILE | --netlist FILE] [--chains FILE] [--break]" >&2; exit 2 ;;
  esac
done
mkdir -p $out
start=$(date +%s)

# NETLIST
if [ -z "$netlist" ]; then
  netlist=$out/$(basename $odb .odb).v
  printf 'read_db %s\nwrite_verilog %s\n' $odb $netlist \
    | openroad -no_init -no_splash -threads 1 -log $out/write_verilog.log >/dev/null
fi

# BROKEN COPY
# The SCD pin of the middle flop of chain 0 is left open in a copy of the netlist, which must
# make the flush fail.
if [ $broken = 1 ]; then
  victim=$(awk '$1 == 0 {count++; name[count] = $3} END {print name[int(count / 2)]}' $chains)
  awk -v victim="$victim" '
    $2 == victim || $2 == "\\" victim { inside = 1 }
    inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD()"); inside = 0; changed = 1 }
    { print }
    END { if (!changed) exit 1 }
  ' $netlist > $out/broken.v
  echo "SCD of $victim left open in $out/broken.v"
  netlist=$out/broken.v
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
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $out/scan_shift.vvp \
  tests/scan/scan_shift_tb.sv $netlist $out/sg13g2_stdcell_icarus.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $srams \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v 2> $out/iverilog.log \
  || { grep -v '^[^:]*:[0-9]*: \(warning\|sorry\)' $out/iverilog.log | tail -n 20; exit 1; }
lengths=$(awk 'NR > 1 {count[$1]++} END {for (chain in count) printf "+length%d=%d ", chain, count[chain]}' $chains)
awk 'NR > 1 && $3 ~ /^u_reset_/ {print "reset synchronizer flop " $3 " in chain " $1 " at " $2}' $chains
vvp -n $out/scan_shift.vvp $lengths | tee $out/scan_shift.log
echo "scan shift simulation $(( $(date +%s) - start )) s"

# RESULT
result=$(grep -E '^SCAN (PASS|FAIL)' $out/scan_shift.log | tail -n 1)
if [ $broken = 1 ]; then
  if [ "$result" != "SCAN FAIL" ]; then
    echo "the flush did not fail with a chain broken"
    exit 1
  fi
  echo "the flush failed with a chain broken, as it must"
  exit 0
fi
[ "$result" = "SCAN PASS" ]
