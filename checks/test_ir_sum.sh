#!/bin/bash
# The IR sum must reject a rail whose drops add up over the limit although each level is under
# it, and every level or rail without a figure.
set -u
cd "$(dirname "$0")/.."
work=build/checks/test_ir_sum
rm -rf $work
mkdir -p $work
status=0

# Arguments: folder, net, supply and worst drop in volts
ir_log() {
  mkdir -p $1/ir
  sed -e "s/@NET@/$2/g" -e "s/@SUPPLY@/$3/" -e "s/@DROP@/$4/" tests/cases/ir_report.txt > $1/ir/$2.log
}

level() {
  ir_log $work/$1/cdr_partition VDD 1.20e+00 1.50e-03
  ir_log $work/$1/cdr_partition VSS 0.00e+00 1.32e-03
  ir_log $work/$1/cdr_top VDD 1.20e+00 1.53e-03
  ir_log $work/$1/cdr_top VSS 0.00e+00 1.72e-03
}

expect() {
  local outcome=$1 label=$2 pattern=$3 case=$4
  python3 checks/ir_sum.py $work/$case/cdr_partition $work/$case/cdr_top > $work/$case.log 2>&1
  local code=$?
  if [ "$outcome" = pass ] && [ $code -eq 0 ] && grep -q "ir_sum: PASS" $work/$case.log; then
    echo "test_ir_sum: ok: $label accepted"
  elif [ "$outcome" = fail ] && [ $code -ne 0 ] && grep -qE "$pattern" $work/$case.log; then
    echo "test_ir_sum: ok: $label rejected"
  else
    echo "test_ir_sum: FAIL: $label gave exit code $code"
    cat $work/$case.log
    status=1
  fi
}

level good
expect pass "drops of 0.25% a rail" "" good

# 2.92% at the top alone, and 3.04% with the partition's 0.125%
level over
ir_log $work/over/cdr_top VDD 1.20e+00 3.50e-02
expect fail "a top VDD drop of 2.92% beside the partition's 0.125%" "VDD drops 3\.04[0-9]% over the levels" over

level no_rail
rm $work/no_rail/cdr_top/ir/VSS.log
expect fail "a top without its VSS figure" "VSS has no drop in .*/cdr_top/ir" no_rail

level cut
sed -i '/Worstcase IR drop/,$d' $work/cut/cdr_partition/ir/VDD.log
expect fail "a log that stops before the drop" "holds 0 IR reports" cut

level no_drop
sed -i '/Worstcase IR drop/d' $work/no_drop/cdr_partition/ir/VDD.log
expect fail "a report without the drop line" "0 lines of drop" no_drop

level ground_only
rm $work/ground_only/cdr_top/ir/VDD.log
expect fail "a level with no supply voltage" "no supply voltage" ground_only

level no_level
rm -r $work/no_level/cdr_top
expect fail "a missing level" "no sign-off output" no_level

level empty
rm $work/empty/cdr_top/ir/*.log
expect fail "a level without IR logs" "no IR log" empty

[ $status -eq 0 ] && echo "test_ir_sum: PASS"
exit $status
