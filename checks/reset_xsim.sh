#!/bin/bash
# Usage: checks/reset_xsim.sh [FILE...]. Each file stands in for the RTL file
# that defines the same module, so a netlist of cdr_top or cdr_partition (or
# an .odb to write it from), or an altered copy of an RTL file, can be
# simulated in its place.
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/checks/reset_xsim
mkdir -p $work

fail() {
  echo "reset_xsim: FAIL: $1"
  exit 1
}

for tool in iverilog vvp openroad perl python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
udp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
for model in $sram_models $udp; do
  [ -f "$model" ] || fail "no kit model $model"
done
checks/icarus_cells.sh $work/sg13g2_stdcell.v || fail "could not prepare the cell models"

# SOURCES
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no file $replacement"
  if [[ $replacement == *.odb ]]; then
    netlist=$work/$(basename "$(dirname "$replacement")")_$(basename "$replacement" .odb).v
    echo "read_db $replacement; write_verilog $netlist" > $work/write_netlist.tcl
    timeout 600 openroad -exit -no_init -no_splash -threads 1 $work/write_netlist.tcl > $work/write_netlist.log 2>&1 \
      || fail "openroad could not write the netlist of $replacement"
    replacement=$netlist
  fi
  module=$(sed -n 's/^\s*module\s\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$replacement" | head -1)
  [ -n "$module" ] || fail "no module in $replacement"
  replaced=$(grep -l "^\s*module\s\+$module\b" $rtl)
  [ -n "$replaced" ] || fail "no RTL file defines $module, which $replacement defines"
  rtl=$(echo " $rtl " | sed "s| $replaced | $replacement |")
  echo "reset_xsim: $replacement in place of $replaced"
done

# BUILD AND RUN
# Icarus skips the RTL's concurrent assertions, which the bench runs, and warns
# of every constant part-select in always_comb; those warnings are dropped.
iverilog -g2012 -gsupported-assertions -s reset_xsim_tb -o $work/reset_xsim.vvp \
  $sram_models -l $udp -l $work/sg13g2_stdcell.v $rtl checks/reset_xsim_tb.sv > $work/build.log 2>&1
status=$?
grep -v "sorry: constant selects" $work/build.log | head -20
[ $status -eq 0 ] || fail "iverilog stopped with exit code $status"

timeout 600 vvp -n $work/reset_xsim.vvp > $work/run.log 2>&1
status=$?
grep "^RESET_XSIM" $work/run.log
[ $status -eq 124 ] && fail "simulation timed out after 600 s"
[ $status -eq 0 ] || fail "vvp stopped with exit code $status"
grep -q "^RESET_XSIM PASS" $work/run.log || fail "control outputs are unknown after reset (see $work/run.log)"
grep -q "^RESET_XSIM FAIL" $work/run.log && fail "the testbench reported failures"
echo "reset_xsim: PASS"
