#!/bin/bash
# Usage: checks/model_timing.sh [CORNER...], slow and fast unless given, with the
# inputs of checks/model_timing.tcl in the environment.
set -u
cd "$(dirname "$0")/.."
export MODE=${MODE:-func}
reports=${REPORT_DIR:-build/checks/model_timing}
mkdir -p "$reports"
status=0

for corner in ${*:-slow fast}; do
  # A flat file left from an earlier run must not stand in for this one.
  rm -f "$reports/flat_${MODE}_$corner.tsv"
  for view in flat model; do
    log=$reports/${view}_${MODE}_$corner.log
    VIEW=$view CORNER=$corner sta -no_init -no_splash -exit -threads "${THREADS:-4}" \
      checks/model_timing.tcl > "$log" 2>&1
    code=$?
    grep "^model_timing:\|^read_flat:" "$log"
    finished="^model_timing: PASS"
    [ $view = flat ] && finished="^model_timing: flat .* partition pins in"
    if [ $code -ne 0 ] || ! grep -q "$finished" "$log"; then
      if ! grep -q "^model_timing: FAIL" "$log"; then
        echo "model_timing: FAIL: the $view session at $corner stopped with exit code $code, see $log"
        tail -5 "$log"
      fi
      status=1
      break
    fi
  done
done

[ $status -eq 0 ] && echo "model_timing: PASS"
exit $status
