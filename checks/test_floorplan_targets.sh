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

# KEEP-OUT
# One cell moved 3 um beyond an SRAM's west end, at each level given
cat > /tmp/floorplan_targets.$$.tcl <<'EOF_TCL'
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set sram [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$sram xMin] - 3 * $dbu - [[$inst getMaster] getWidth]}] [$sram yMin]
    break
  }
}
write_db $::env(BAD_ODB)
EOF_TCL
for pair in "cdr_partition:$odb" ${top_odb:+"cdr_top:$top_odb"}; do
  level=${pair%%:*}
  database=${pair#*:}
  bad=/tmp/floorplan_targets.$$.odb
  SOURCE_ODB=$database BAD_ODB=$bad openroad -exit -no_init -no_splash /tmp/floorplan_targets.$$.tcl > /dev/null 2>&1
  if run $level flow/$level/config.mk $bad; then
    echo "test_floorplan_targets: FAIL: $level with a cell beside an SRAM accepted"
    status=1
  elif grep -q "inside the keep-out" /tmp/floorplan_targets.$$.log; then
    echo "test_floorplan_targets: ok: $level with a cell beside an SRAM rejected"
  else
    echo "test_floorplan_targets: FAIL: $level with a cell beside an SRAM rejected, but not for its keep-out"
    grep FAIL /tmp/floorplan_targets.$$.log
    status=1
  fi
  rm -f $bad
done
rm -f /tmp/floorplan_targets.$$.tcl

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
