#!/bin/sh
set -e
cd "$(dirname "$0")/.."

BUILD=build/tb
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TESTS=${TESTS:-"workload acquire align errors skew burst_end backpressure apb resets faults lanes lock_seeds"}
LOCK_SEEDS=${LOCK_SEEDS:-short}

mkdir -p $BUILD
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
  --top-module cdr_top_tb -Mdir $BUILD/obj +define+FUNCTIONAL \
  $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $SRAM/RM_IHPSG13_2P_256x16_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  -v $CELLS/sg13g2_udp.v -v $CELLS/sg13g2_stdcell.v \
  $RTL tb/cdr_tb_pkg.sv tb/cdr_top_tb.sv > $BUILD/build.log 2>&1 || { tail -30 $BUILD/build.log; exit 1; }

status=0
for test in $TESTS; do
  start=$(date +%s.%N)
  $BUILD/obj/Vcdr_top_tb +test=$test +lock_seeds=$LOCK_SEEDS +period_ns=7.14 > $BUILD/$test.log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' $BUILD/$test.log | tail -1)
  printf '%-14s %6.2f s  %s\n' "$test" "$seconds" "$last"
  [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $BUILD/$test.log || status=1
done
exit $status
