# Usage: openroad -exit -no_init checks/utilization.tcl with ODB in the environment: the routed
# partition for its utilization (UTIL_MIN and UTIL_MAX, default 51 and 52), or the top for the
# channels between the partitions (CHANNEL_MAX_UM, default 30).

proc fail {message} {
  puts "utilization: FAIL: $message"
  exit 1
}

if {![info exists ::env(ODB)]} {
  fail "ODB is not set"
}
if {![file exists $::env(ODB)]} {
  fail "no database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

if {$design eq "cdr_partition"} {

  # PARTITION
  # Cells and macros over the core area, as the floorplan sizes it. Fill and
  # decap are left out.
  set util_min [expr {[info exists ::env(UTIL_MIN)] ? $::env(UTIL_MIN) : 51.0}]
  set util_max [expr {[info exists ::env(UTIL_MAX)] ? $::env(UTIL_MAX) : 52.0}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$core_area <= 0.0 || $cell_area == 0.0} {
    fail "$::env(ODB) has no core or no cells"
  }
  if {$unplaced > 0} {
    fail "$unplaced instances are not placed"
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilization: cells %.0f um2, macros %.0f um2, core %.0f um2 (%.1f x %.1f um)" \
    $cell_area $macro_area $core_area [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
  puts [format "utilization: %.2f%%, band %.1f to %.1f%%" $utilization $util_min $util_max]
  if {$utilization > $util_max} {
    fail [format "partition utilization %.2f%% over %.1f%%" $utilization $util_max]
  }
  # An outline larger than the target wastes the area that the target sets.
  if {$utilization < $util_min} {
    fail [format "partition utilization %.2f%% under %.1f%%" $utilization $util_min]
  }

} elseif {$design eq "cdr_top"} {

  # CHANNELS
  # The partitions stand in one column, and each gap between neighbours is
  # a channel.
  set channel_max [expr {[info exists ::env(CHANNEL_MAX_UM)] ? $::env(CHANNEL_MAX_UM) : 30.0}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cdr_partition"} {
      if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
      }
      set box [$inst getBBox]
      lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  if {[llength $boxes] < 2} {
    fail "[llength $boxes] partitions in $::env(ODB), no channel to measure"
  }
  set boxes [lsort -integer -index 0 $boxes]
  set failures 0
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] -> lower_top lower_left lower_right lower
    lassign [lindex $boxes $i] upper_bottom -> upper_left upper_right upper
    set gap [expr {($upper_bottom - $lower_top) / $dbu}]
    puts [format "utilization: channel %s to %s: %.2f um" $lower $upper $gap]
    if {$upper_left >= $lower_right || $upper_right <= $lower_left} {
      puts "utilization: FAIL: $lower and $upper are not in one column"
      incr failures
    } elseif {$gap < 0} {
      puts "utilization: FAIL: $lower and $upper overlap"
      incr failures
    } elseif {$gap > $channel_max} {
      puts [format "utilization: FAIL: channel of %.2f um over %.1f um" $gap $channel_max]
      incr failures
    }
  }
  if {$failures > 0} {
    exit 1
  }

} else {
  fail "$design is neither cdr_partition nor cdr_top"
}
puts "utilization: PASS"
