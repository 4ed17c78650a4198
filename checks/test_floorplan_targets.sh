#!/bin/bash
# The floorplan check must reject a database or settings that break the targets.
set -u
cd "$(dirname "$0")/.."
odb=${1:-build/cdr_partition/5_place.odb}
top_odb=${2:-}
for database in $odb $top_odb; do
  if [ ! -f "$database" ]; then
    echo "test_floorplan_targets: FAIL: no database $database"
    exit 1
  fi
done
status=0

run() {
  ODB=${3:-$odb} LEVEL=$1 CONFIG=$2 openroad -exit -no_init -no_splash checks/floorplan_targets.tcl > /tmp/floorplan_targets.$$.log 2>&1
}

if run cdr_partition flow/cdr_partition/config.mk; then
  echo "test_floorplan_targets: ok: placed partition accepted"
else
  echo "test_floorplan_targets: FAIL: placed partition rejected"
  grep FAIL /tmp/floorplan_targets.$$.log
  status=1
fi

if run cdr_partition tests/cases/bad_routing_layers.mk; then
  echo "test_floorplan_targets: FAIL: wrong routing layers accepted"
  status=1
else
  echo "test_floorplan_targets: ok: wrong routing layers rejected"
fi

if run cdr_top flow/cdr_top/config.mk; then
  echo "test_floorplan_targets: FAIL: partition accepted against the top's targets"
  status=1
else
  echo "test_floorplan_targets: ok: partition rejected against the top's targets"
fi

# TOP
# A package with one core chain per partition, as before the split, must not match the top's pins.
if [ -n "$top_odb" ]; then
  if run cdr_top flow/cdr_top/config.mk $top_odb; then
    echo "test_floorplan_targets: ok: placed top accepted"
  else
    echo "test_floorplan_targets: FAIL: placed top rejected"
    grep FAIL /tmp/floorplan_targets.$$.log
    status=1
  fi
  sed 's/\(localparam int TOP_CORE_CHAINS *= *\)[^;]*;/\1PARTITIONS;/' rtl/cdr_pkg.sv > /tmp/floorplan_targets.$$.sv
  if PACKAGE=/tmp/floorplan_targets.$$.sv run cdr_top flow/cdr_top/config.mk $top_odb; then
    echo "test_floorplan_targets: FAIL: top accepted against a package with four core chains"
    status=1
  elif grep -q "the package gives 25" /tmp/floorplan_targets.$$.log; then
    echo "test_floorplan_targets: ok: top rejected against a package with four core chains"
  else
    echo "test_floorplan_targets: FAIL: top rejected against a package with four core chains, but not for its scan pins"
    grep FAIL /tmp/floorplan_targets.$$.log
    status=1
  fi
  rm -f /tmp/floorplan_targets.$$.sv
else
  echo "test_floorplan_targets: no top database given, top cases not run"
fi

rm -f /tmp/floorplan_targets.$$.log
[ $status -eq 0 ] && echo "test_floorplan_targets: PASS"
exit $status
