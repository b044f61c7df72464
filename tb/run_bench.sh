#!/bin/sh
set -e
cd "$(dirname "$0")/.."

RUNS="workload sd_learning sd_burst kickout aging config backpressure frames reset_core reset_tb time_lost stash_expiry own_key_drop other_key_drop report_stall"
BUILD=build/bench
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL=${RTL:-"rtl/lochan_pkg.sv $(ls rtl/*.sv | grep -v lochan_pkg.sv)"}

# BUILD
mkdir -p "$BUILD"
verilator --binary --timing -j 4 --top-module lochan_fw_tb -Mdir "$BUILD" -o lochan_fw_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
  +define+FUNCTIONAL \
  "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
  "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAMS/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAMS/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  $RTL tb/lochan_fw_tb.sv > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; exit 1; }

# RUNS
[ $# -gt 0 ] && RUNS="$*"
status=0
for run in $RUNS; do
  start=$(date +%s.%N)
  "$BUILD/lochan_fw_tb" +test=$run +period_ns=8 > "$BUILD/$run.log" 2>&1 || true
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$BUILD/$run.log" | grep -v '^\s*$' | tail -1)
  printf '%-14s %6.2f s  %s\n' "$run" "$elapsed" "$last"
  grep -h '^FIGURE' "$BUILD/$run.log" | grep -v 'FIGURE cycles' || true
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
