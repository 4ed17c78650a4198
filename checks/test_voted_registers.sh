#!/bin/bash
set -u
cd "$(dirname "$0")/.."
netlist=${1:-build/cdr_partition/1_synth.v}
top=${2:-build/cdr_top/1_synth.v}
for file in "$netlist" "$top"; do
  if [ ! -f "$file" ]; then
    echo "test_voted_registers: FAIL: no netlist $file"
    exit 1
  fi
done
work=build/checks/test_voted_registers
mkdir -p $work
status=0

expect() {
  local outcome=$1 label=$2 pattern=$3
  shift 3
  checks/voted_registers.py "$@" > $work/out.log 2>&1
  local code=$?
  if [ "$outcome" = pass ] && [ $code -eq 0 ] && grep -q "PASS" $work/out.log; then
    echo "test_voted_registers: ok: $label accepted"
  elif [ "$outcome" = fail ] && [ $code -ne 0 ] && grep -qE "$pattern" $work/out.log; then
    echo "test_voted_registers: ok: $label rejected"
  else
    echo "test_voted_registers: FAIL: $label gave exit code $code"
    cat $work/out.log
    status=1
  fi
}

# Drop instances whose names match the pattern, as a merge or a sweep would.
remove_flops() {
  awk -v pattern="$1" '
    index($0, pattern) && $1 ~ /^sg13g2_/ { skip = 1 }
    !skip { print }
    skip && /\);/ { skip = 0 }' "$2"
}

expect pass "$netlist" "" "$netlist"

remove_flops 'u_loop_filter.u_integral.copy2[3]$' "$netlist" > $work/one_copy_missing.v
expect fail "a netlist without one integral copy" "missing .*u_integral.copy2\[3\]" $work/one_copy_missing.v

remove_flops 'u_lock_detector.u_locked.copy1' "$netlist" > $work/merged.tmp
remove_flops 'u_lock_detector.u_locked.copy2' $work/merged.tmp > $work/copies_merged.v
expect fail "a netlist with the lock flag merged into copy0" "missing .*u_locked.copy1\[0\]" $work/copies_merged.v

# TOP WITH ITS PARTITIONS
expect pass "$top with $netlist" "" "$top" "$netlist"
expect fail "the top with a partition that lost one integral copy" "missing +u_partition[0-3]\.g_lane.*u_integral\.copy2\[3\]" \
  "$top" $work/one_copy_missing.v

awk '
  /^[ \t]*cdr_partition[ \t]+u_partition3[ \t(]/ { skip = 1 }
  !skip { print }
  skip && /\);/ { skip = 0 }' "$top" > $work/three_partitions.v
expect fail "a top with three partitions" "missing +u_partition3\." $work/three_partitions.v "$netlist"

expect fail "a missing netlist" "cannot read netlist" $work/none.v
head -c 20000 "$netlist" > $work/truncated.v
expect fail "a truncated netlist" "FAIL" $work/truncated.v

[ $status -eq 0 ] && echo "test_voted_registers: PASS"
exit $status
