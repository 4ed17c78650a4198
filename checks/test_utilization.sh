#!/bin/bash
# The utilization check must reject a crowded partition, a sparse one and a wide channel.
set -u
cd "$(dirname "$0")/.."
partition=${1:-build/cdr_partition/final.odb}
top=${2:-build/cdr_top/5_place.odb}
work=build/checks/test_utilization
mkdir -p $work
for odb in $partition $top; do
  [ -f "$odb" ] || { echo "test_utilization: FAIL: no database $odb"; exit 1; }
done
status=0

expect() {
  local outcome=$1 label=$2 pattern=$3 odb=$4
  ODB=$odb openroad -exit -no_init -no_splash -threads 1 checks/utilization.tcl > $work/out.log 2>&1
  local code=$?
  if [ "$outcome" = pass ] && [ $code -eq 0 ]; then
    echo "test_utilization: ok: $label accepted"
  elif [ "$outcome" = fail ] && [ $code -ne 0 ] && grep -q "$pattern" $work/out.log; then
    echo "test_utilization: ok: $label rejected"
  else
    echo "test_utilization: FAIL: $label gave exit code $code"
    cat $work/out.log
    status=1
  fi
}

# BAD DATABASES
# Buffers stacked in the partition's corner to 60% of the core, cells taken
# out down to 45%, and the last partition at the top moved 10 um further south.
cat > $work/crowd.tcl <<TCL
read_db $partition
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set core [\$block getCoreArea]
set area 0.0
foreach inst [\$block getInsts] {
  set cell [\$inst getMaster]
  if {![string match sg13g2_fill* [\$cell getName]] && ![string match sg13g2_decap* [\$cell getName]]} {
    set area [expr {\$area + double([\$cell getWidth]) * [\$cell getHeight]}]
  }
}
set each [expr {double([\$master getWidth]) * [\$master getHeight]}]
set count [expr {int((0.60 * [\$core dx] * [\$core dy] - \$area) / \$each)}]
for {set i 0} {\$i < \$count} {incr i} {
  set inst [odb::dbInst_create \$block \$master crowd\$i]
  \$inst setLocation [\$core xMin] [\$core yMin]
  \$inst setPlacementStatus PLACED
}
write_db $work/crowded.odb
TCL
cat > $work/sparse.tcl <<TCL
read_db $partition
set block [ord::get_db_block]
set core [\$block getCoreArea]
set area 0.0
set cells {}
foreach inst [\$block getInsts] {
  set cell [\$inst getMaster]
  if {![string match sg13g2_fill* [\$cell getName]] && ![string match sg13g2_decap* [\$cell getName]]} {
    set area [expr {\$area + double([\$cell getWidth]) * [\$cell getHeight]}]
    if {![\$cell isBlock]} {
      lappend cells \$inst
    }
  }
}
set limit [expr {0.45 * [\$core dx] * [\$core dy]}]
foreach inst \$cells {
  if {\$area <= \$limit} {
    break
  }
  set cell [\$inst getMaster]
  set area [expr {\$area - double([\$cell getWidth]) * [\$cell getHeight]}]
  odb::dbInst_destroy \$inst
}
write_db $work/sparse.odb
TCL
cat > $work/channel.tcl <<TCL
read_db $top
set lowest ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] getName] eq "cdr_partition"} {
    if {\$lowest eq "" || [[\$inst getBBox] yMin] < [[\$lowest getBBox] yMin]} {
      set lowest \$inst
    }
  }
}
lassign [\$lowest getLocation] x y
\$lowest setPlacementStatus PLACED
\$lowest setLocation \$x [expr {\$y - 10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
\$lowest setPlacementStatus FIRM
write_db $work/wide_channel.odb
TCL
for script in crowd sparse channel; do
  openroad -exit -no_init -no_splash -threads 1 $work/$script.tcl > $work/$script.log 2>&1 \
    || { echo "test_utilization: FAIL: could not write the $script database"; exit 1; }
done

expect pass "$partition" "" $partition
expect fail "a partition at 60%" "partition utilization 60" $work/crowded.odb
expect fail "a partition at 45%" "partition utilization 4[45].[0-9]*% under 51" $work/sparse.odb
expect fail "a channel widened by 10 um" "channel of [0-9.]* um over 30" $work/wide_channel.odb
expect fail "a missing database" "no database" $work/none.odb

[ $status -eq 0 ] && echo "test_utilization: PASS"
exit $status
