# Usage: openroad -exit -no_init checks/clock_tree.tcl with ODB (a level's database, estimated
# parasitics unless SPEF is given), or sta -exit checks/clock_tree.tcl with the flat set of
# checks/read_flat.tcl. Limits: INSERTION_MAX_NS (5.1) and SKEW_MAX_NS (0.7), at the slow corner.

proc fail {message} {
  puts "clock_tree: FAIL: $message"
  exit 1
}

set insertion_max [expr {[info exists ::env(INSERTION_MAX_NS)] ? $::env(INSERTION_MAX_NS) : 5.1}]
set skew_max [expr {[info exists ::env(SKEW_MAX_NS)] ? $::env(SKEW_MAX_NS) : 0.7}]
set ::env(CORNER) slow

if {[info exists ::env(ODB)]} {

  # ONE LEVEL
  if {[info commands read_db] eq ""} {
    fail "a database needs openroad"
  }
  if {![file exists $::env(ODB)]} {
    fail "no database $::env(ODB)"
  }
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/ihp-sg13g2"}]
  set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_libs/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
  if {[info exists ::env(PARTITION_LIB)]} {
    lappend libraries $::env(PARTITION_LIB)
  }
  foreach library $libraries {
    if {![file exists $library]} {
      fail "no library $library"
    }
    read_liberty $library
  }
  read_db $::env(ODB)
  set design [[ord::get_db_block] getName]
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  set sdc constraints/$design.func.sdc

} else {

  # FLAT
  source [file join [file dirname [info script]] read_flat.tcl]
  set design "cdr_top with [llength $partitions] partitions, flat"
  set parasitics "SPEF $top_spef and $partition_spef"
  set sdc constraints/cdr_top.func.sdc
}

if {![file exists $sdc]} {
  fail "no constraints $sdc"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# ARRIVALS
# Insertion delay is the late rising arrival at each clock pin, and skew the
# spread of those arrivals within one clock.
set sinks [all_registers -clock_pins]
if {[llength $sinks] == 0} {
  fail "no register clock pin in $design"
}
set arrivals {}
set groups {}
set unclocked {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || ![string is double -strict $arrival]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set name [get_full_name $pin]
  set kind [expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? "SRAMs" : "flops"}]
  set level [expr {$design eq "cdr_partition" || [regexp {^u_partition\d+/} $name] ? "partition" : "top"}]
  set group "$level $kind"
  foreach clock $clocks {
    dict lappend arrivals [get_name $clock] [list $arrival $name]
    dict lappend groups "[get_name $clock] $group" $arrival
  }
}
puts "clock_tree: $design, [llength $sinks] clock pins of flops and SRAMs, $parasitics"
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] clock pins reached by no clock: [lrange $unclocked 0 4]"
}

# Spread of each group of sinks, for the record
dict for {group values} $groups {
  set values [lsort -real $values]
  puts [format "clock_tree: %-24s %6d pins  %.3f to %.3f ns  median %.3f ns" $group [llength $values] \
    [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]]
}

set failures 0
dict for {clock entries} $arrivals {
  set entries [lsort -real -index 0 $entries]
  lassign [lindex $entries 0] earliest earliest_pin
  lassign [lindex $entries end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set over 0
  foreach entry $entries {
    if {[lindex $entry 0] > $insertion_max} {
      incr over
    }
  }
  puts [format "clock_tree: %-8s %6d pins  insertion %.3f to %.3f ns  skew %.3f ns" \
    $clock [llength $entries] $earliest $latest $skew]
  puts [format "clock_tree:   earliest %s" $earliest_pin]
  puts [format "clock_tree:   latest   %s" $latest_pin]
  if {$over > 0} {
    puts [format "clock_tree: FAIL: %s reaches %d pins after %.1f ns, the latest at %.3f ns" \
      $clock $over $insertion_max $latest]
    incr failures
  }
  if {$skew > $skew_max} {
    puts [format "clock_tree: FAIL: %s skew %.3f ns over %.1f ns" $clock $skew $skew_max]
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
puts "clock_tree: PASS"
