source [file dirname [info script]]/load.tcl

set clock_tree_built 1
load_stage 10_fill
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set report [open $reports/11_eco.rpt w]

# ROUTED STATE
# The fill stage's extraction is read, not redone: an extraction here would drop
# the router's patches from a database that may be written unchanged.
read_spef $build_dir/10_fill.spef

# The fanout count is read from the report, since sta::max_fanout_violation_count
# crashes in this build.
proc fanout_violations {} {
  with_output_to_variable text { report_check_types -max_fanout -violators }
  return [llength [regexp -all -inline {VIOLATED} $text]]
}

proc state {label} {
  set figures [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    setup_endpoints [sta::endpoint_violation_count max] \
    hold_endpoints [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [fanout_violations] \
    antennas [check_antennas]]
  set line [format "%-7s setup %.3f ns (%d endpoints), hold %.3f ns (%d endpoints), slew %d, capacitance %d, fanout %d, antenna nets %d" \
    $label [dict get $figures setup] [dict get $figures setup_endpoints] [dict get $figures hold] \
    [dict get $figures hold_endpoints] [dict get $figures slew] [dict get $figures capacitance] \
    [dict get $figures fanout] [dict get $figures antennas]]
  puts $line
  puts $::report $line
  return $figures
}

# Pins and places of each routed net, to find the nets that the repair touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Sign-off extracts the fast corner with minimum RC, which this flow's single
# extraction does not, so hold under 0.02 ns is repaired as well.
set before [state before]
set timing_repair [expr {[dict get $before hold] < 0.02 || [dict get $before setup] < 0 || \
  [dict get $before slew] > 0 || [dict get $before capacitance] > 0 || [dict get $before fanout] > 0}]
set antenna_repair [expr {[dict get $before antennas] > 0}]

# TIMING AND ELECTRICAL REPAIR
# Only new and resized cells move: the others are locked around the
# legalization. Nets whose pins changed or moved lose their wires and are
# routed again.
if {$timing_repair || $antenna_repair} {
  remove_fillers
}
if {$timing_repair} {
  set signatures [net_signatures]
  set instances [llength [$block getInsts]]
  global_route -start_incremental

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin 0.03
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set rerouted 0
  set after [net_signatures]
  dict for {name pins} $signatures {
    if {![dict exists $after $name] || [dict get $after $name] ne $pins} {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set line "Repair added [expr {[llength [$block getInsts]] - $instances}] cells and rerouted $rerouted nets"
  puts $line
  puts $report $line
}

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $reports/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/11_antennas.rpt

if {$timing_repair || $antenna_repair} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  puts $report "No violation on the routed database, which is written unchanged."
}

# FINAL VIEWS
# The DEF is written beside the database, since the stream's technology file
# finds its LEFs relative to the DEF. Both go out before any extraction.
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def

# PARASITICS
if {$timing_repair || $antenna_repair} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build_dir/final.spef
  read_spef $build_dir/final.spef
  state after
} else {
  file copy -force $build_dir/10_fill.spef $build_dir/final.spef
}
close $report

# REPORTS
set timing $reports/11_final_timing.rpt
report_clock_skew > $timing
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 3 >> $timing
  report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 3 >> $timing
}
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_design_area
