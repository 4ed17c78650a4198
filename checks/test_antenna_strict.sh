#!/bin/bash
# The strict antenna check must reject a marker, a report without its rules and a cut-off report.
set -u
cd "$(dirname "$0")/.."
work=build/checks/test_antenna_strict
rm -rf $work
mkdir -p $work
status=0

expect() {
  local outcome=$1 label=$2 pattern=$3 report=$4
  python3 checks/antenna_strict.py --report $report > $work/last.log 2>&1
  local code=$?
  if [ "$outcome" = pass ] && [ $code -eq 0 ] && grep -q "antenna_strict: PASS" $work/last.log; then
    echo "test_antenna_strict: ok: $label accepted"
  elif [ "$outcome" = fail ] && [ $code -ne 0 ] && grep -qE "$pattern" $work/last.log; then
    echo "test_antenna_strict: ok: $label rejected"
  else
    echo "test_antenna_strict: FAIL: $label gave exit $code"
    cat $work/last.log
    status=1
  fi
}

expect pass "a report without markers" "" tests/cases/antenna_clean.lyrdb
expect fail "a report with one marker" "1 markers" tests/cases/antenna_markers.lyrdb
grep -v "<name>Ant\." tests/cases/antenna_clean.lyrdb > $work/no_rules.lyrdb
expect fail "a report without rules" "did not run" $work/no_rules.lyrdb
head -c 300 tests/cases/antenna_markers.lyrdb > $work/cut.lyrdb
expect fail "a cut-off report" "FAIL" $work/cut.lyrdb
expect fail "a missing report" "FAIL" $work/missing.lyrdb

[ $status -eq 0 ] && echo "test_antenna_strict: PASS"
exit $status
