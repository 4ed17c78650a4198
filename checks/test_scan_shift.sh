#!/bin/bash
# The scan check must pass the small good netlist and name each fault of the broken one.
set -u
cd "$(dirname "$0")/.."
log=build/checks/test_scan_shift.log
mkdir -p build/checks
status=0

if checks/scan_shift.sh tests/cases/scan_chains_good.v > $log 2>&1; then
  echo "test_scan_shift: ok: scan_chains_good.v accepted"
else
  echo "test_scan_shift: FAIL: scan_chains_good.v rejected"
  cat $log
  status=1
fi

sed 2d tests/cases/scan_chains_good.tsv > build/checks/scan_chains_short.tsv
if CHAIN_REPORTS=tests/cases/scan_chains_good.tsv checks/scan_shift.sh tests/cases/scan_chains_good.v > $log 2>&1 \
    && grep -q "chain lengths equal" $log; then
  echo "test_scan_shift: ok: scan_chains_good.v accepted against its chain report"
else
  echo "test_scan_shift: FAIL: scan_chains_good.v rejected against its chain report"
  cat $log
  status=1
fi
if CHAIN_REPORTS=build/checks/scan_chains_short.tsv checks/scan_shift.sh tests/cases/scan_chains_good.v > $log 2>&1; then
  echo "test_scan_shift: FAIL: a chain report one flop short was accepted"
  status=1
elif grep -q "chain 0 has 3 flops, the report 2" $log; then
  echo "test_scan_shift: ok: a chain report one flop short rejected"
else
  echo "test_scan_shift: FAIL: a chain report one flop short rejected without naming chain 0"
  cat $log
  status=1
fi

if checks/scan_shift.sh tests/cases/scan_chains_top_good.v tests/cases/scan_chains_good.v > $log 2>&1 \
    && grep -q "PASS: 33 chains" $log; then
  echo "test_scan_shift: ok: scan_chains_top_good.v with four partitions accepted"
else
  echo "test_scan_shift: FAIL: scan_chains_top_good.v with four partitions rejected"
  cat $log
  status=1
fi

if checks/scan_shift.sh tests/cases/scan_chains_broken.v > $log 2>&1; then
  echo "test_scan_shift: FAIL: scan_chains_broken.v accepted"
  status=1
else
  for expected in "chain 3: marker not seen" "chain 4 delivers its marker inverted" "hold 8 flops, the netlists 13"; do
    if grep -q "$expected" $log; then
      echo "test_scan_shift: ok: scan_chains_broken.v rejected with '$expected'"
    else
      echo "test_scan_shift: FAIL: scan_chains_broken.v rejected without '$expected'"
      status=1
    fi
  done
fi

if checks/scan_shift.sh build/checks/none.v > $log 2>&1; then
  echo "test_scan_shift: FAIL: a missing netlist was accepted"
  status=1
else
  echo "test_scan_shift: ok: a missing netlist rejected"
fi

[ $status -eq 0 ] && echo "test_scan_shift: PASS"
exit $status
