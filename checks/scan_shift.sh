#!/bin/bash
# Usage: checks/scan_shift.sh NETLIST [PARTITION_NETLIST]. Either may be an
# .odb, whose netlist is written first. A netlist of cdr_top needs the
# partition's as well. CHAIN_REPORTS may name the stitch stage's chain
# reports (the level's, then the partition's at the top), whose lengths the
# measured ones must equal.
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/checks/scan_shift
mkdir -p $work

fail() {
  echo "scan_shift: FAIL: $1"
  exit 1
}

for tool in iverilog vvp openroad perl; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ $# -ge 1 ] || fail "no netlist given"
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
udp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
checks/icarus_cells.sh $work/sg13g2_stdcell.v || fail "could not prepare the cell models"

# NETLISTS
netlists=()
for source in "$@"; do
  [ -f "$source" ] || fail "no file $source"
  if [[ $source == *.odb ]]; then
    netlist=$work/$(basename "$(dirname "$source")")_$(basename "$source" .odb).v
    echo "read_db $source; write_verilog $netlist" > $work/write_netlist.tcl
    timeout 600 openroad -exit -no_init -no_splash -threads 1 $work/write_netlist.tcl > $work/write_netlist.log 2>&1 \
      || fail "openroad could not write the netlist of $source"
    source=$netlist
  fi
  netlists+=("$source")
done

module=$(sed -n 's/^\s*module\s\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "${netlists[0]}" | head -1)
scan_flops() {
  grep -cE '^\s*sg13g2_sdfrbpq?_[0-9]+\s' "$1"
}
flops=$(scan_flops "${netlists[0]}")
case $module in
  cdr_partition)
    define="" ;;
  cdr_top)
    [ ${#netlists[@]} -eq 2 ] || fail "a netlist of cdr_top needs the partition's netlist too"
    partition_module=$(sed -n 's/^\s*module\s\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "${netlists[1]}" | head -1)
    [ "$partition_module" = cdr_partition ] || fail "${netlists[1]} is not a netlist of cdr_partition"
    copies=$(grep -cE '^\s*cdr_partition\s' "${netlists[0]}")
    flops=$((flops + copies * $(scan_flops "${netlists[1]}")))
    define="-DTOP_LEVEL" ;;
  *)
    fail "${netlists[0]} defines $module, not cdr_top or cdr_partition" ;;
esac
[ "$flops" -gt 0 ] || fail "no scan flop in ${netlists[*]}"
echo "scan_shift: $module, $flops scan flops in ${netlists[*]}"

# BUILD AND RUN
iverilog -g2012 $define -s scan_shift_tb -o $work/scan_shift.vvp rtl/cdr_pkg.sv \
  $sram_models -l $udp -l $work/sg13g2_stdcell.v "${netlists[@]}" checks/scan_shift_tb.sv > $work/build.log 2>&1 \
  || { head -20 $work/build.log; fail "iverilog stopped"; }

# CHAIN COUNT
package_value() {
  sed -n "s/^\s*localparam int $1\s*=\s*\([^;]*\);.*/\1/p" rtl/cdr_pkg.sv
}
lanes=$(package_value LANES)
partitions=$(package_value PARTITIONS)
core_chains=$(package_value TOP_CORE_CHAINS)
core_chains=${core_chains//PARTITIONS/$partitions}
[[ $lanes =~ ^[0-9]+$ && $partitions =~ ^[0-9]+$ && $core_chains =~ ^[0-9\ *]+$ ]] \
  || fail "LANES, PARTITIONS or TOP_CORE_CHAINS in rtl/cdr_pkg.sv is missing or not a product of numbers"
chains=$([ -n "$define" ] && echo $((partitions * lanes + core_chains + 1)) || echo $lanes)

# A chain over four times the mean length counts as broken, which keeps a
# top with unstitched chains from running for every flop it has.
mean=$(( (flops + chains - 1) / chains ))
max_cycles=${MAX_CYCLES:-$(( (4 * mean < flops ? 4 * mean : flops) + 200 ))}
echo "scan_shift: at most $max_cycles shift cycles"

timeout 1800 vvp -n $work/scan_shift.vvp +max_cycles=$max_cycles > $work/run.log 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 1800 s"
[ $status -eq 0 ] || fail "vvp stopped with exit code $status"
grep "^SCAN_SHIFT" $work/run.log
read -r simulated < <(sed -n 's/^SCAN_SHIFT END \([0-9]*\) chains.*/\1/p' $work/run.log)
[ -n "${simulated:-}" ] || fail "the simulation did not finish (see $work/run.log)"
[ "$simulated" -eq "$chains" ] || fail "the testbench has $simulated chains, the package $chains"

# RESULT
delivered=$(grep -c "^SCAN_SHIFT CHAIN" $work/run.log)
total=$(awk '/^SCAN_SHIFT CHAIN/ { sum += $5 } END { print sum + 0 }' $work/run.log)
status=0
if [ "$delivered" -ne "$chains" ]; then
  echo "scan_shift: FAIL: $((chains - delivered)) of $chains chains did not deliver the pattern"
  status=1
fi
if [ "$total" -ne "$flops" ]; then
  echo "scan_shift: FAIL: the chains that deliver hold $total flops, the netlists $flops"
  status=1
fi
# A partition chain at the top is its partition's chain, with the top's own
# flops on it, if any.
if [ -n "${CHAIN_REPORTS:-}" ]; then
  for report in $CHAIN_REPORTS; do
    [ -f "$report" ] || { echo "scan_shift: FAIL: no chain report $report"; exit 1; }
  done
  set -- $CHAIN_REPORTS
  mismatches=$(awk -v top_report="$1" -v partition_report="${2:-}" -v partitions=$partitions '
    $1 == "chain" { next }
    FILENAME == top_report { own[$1]++ }
    FILENAME == partition_report { inner[$1]++; if ($1 + 1 > lanes) lanes = $1 + 1 }
    /^SCAN_SHIFT CHAIN/ {
      chain = $3
      expected = own[chain] + (lanes && chain < partitions * lanes ? inner[chain % lanes] : 0)
      if (expected != $5) print "chain " chain " has " $5 " flops, the report " expected
    }' "$@" $work/run.log)
  if [ -n "$mismatches" ]; then
    echo "$mismatches" | sed 's/^/scan_shift: FAIL: /'
    status=1
  else
    echo "scan_shift: chain lengths equal $CHAIN_REPORTS"
  fi
fi

[ $status -eq 0 ] && echo "scan_shift: PASS: $chains chains deliver the pattern, $total flops in all"
exit $status
