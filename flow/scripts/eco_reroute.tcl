source [file dirname [info script]]/load.tcl

set clock_tree_built 1
read_libraries
read_db $build_dir/11_eco_electrical.odb
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FILE)
set_parasitics

set block [ord::get_db_block]
set reports $build_dir/reports
set report [open $reports/11_eco_electrical.rpt a]

# NETS LEFT WITH VIOLATIONS
# In the release build of release 1.2 the electrical ECO's route left six
# violations after four passes, where the rerouted scan_in_net_29 crossed two
# long nets on TopMetal1. A fifth pass ran on one tile for more than 13
# minutes, and so did a second global and detailed route of those nets in the
# same session. In a session of their own, with their wires removed, the
# same nets routed clean in four passes.
set file [open $reports/11_eco_electrical_drc.rpt]
set text [read $file]
close $file
set violations [regexp -all {violation type:} $text]
set nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
    lappend nets $net
  }
}
if {$violations > 0 && [llength $nets] == 0} {
  error "$violations routing violations name no signal net to route again"
}
set line "Routed again [llength $nets] nets named by $violations violations"
puts $line
puts $report $line

if {$violations > 0} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/11_eco_reroute_drc.rpt -droute_end_iter 64 -verbose 1
}

# Master and location of every instance, to find what an edit changed.
proc placement_snapshot {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $placed
}

# Ends an incremental global route begun before an edit: only new and
# changed cells are legalized, the wires of every net on a new, resized or
# moved cell are removed and those nets are routed again. Returns their count.
proc route_changes {placed} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
        && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $touched} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/reports/11_eco_reroute_drc.rpt -droute_end_iter 64 -verbose 1
  return [llength $touched]
}

# CLOCK-GATE ENABLES
# Sign-off times the slow corner with 1.12 times the extracted capacitance,
# and this flow with the extraction as it is. An enable that reaches a clock
# gate late with a slow slew pays twice there, since the gate's setup grows
# with the slew: in the release build of release 1.3 three enables of the
# error counters came from a nand3_1 (the library's only nand3) driving
# 82 fF at 1.13 ns of slew, with +0.23 ns here and -0.134 ns at sign-off, and
# repair_timing could not buffer the net. Each gate enable under 0.5 ns of
# slack here gets a buffer at its driver, which takes the wire from the
# driver, and the nets of the new and moved cells are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/11_eco_reroute.spef
read_spef $build_dir/11_eco_reroute.spef
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set gate_margin 0.5
set enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set pin [get_pins [$inst getName]/GATE]
  set slack [get_property $pin slack_max]
  if {$slack < $gate_margin} {
    lappend enables [[$inst findITerm GATE] getNet]
  }
}
set line "Clock-gate enables under $gate_margin ns of slack: [llength $enables]"
puts $line
puts $report $line

if {[llength $enables] > 0} {
  set placed [placement_snapshot]
  global_route -start_incremental
  set count 0
  foreach net $enables {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list [microns $x] [microns $y]] \
      -buffer_name eco_enable_buffer_$count -net_name eco_enable_net_$count
    incr count
  }
  set touched [route_changes $placed]
  set line "Buffered $count clock-gate enables and routed $touched nets again"
  puts $line
  puts $report $line
}

# SETUP AT SIGN-OFF'S SLOW-CORNER CAPACITANCE
# Sign-off's extraction equals this flow's (the same rules and cut
# resistances), with the capacitance scaled by 1.12 at the slow corner. Timed
# that way, the release build of release 1.3 missed setup by 0.067 ns at one
# endpoint of the error counters (select_q[7] to group_count[19]), where an
# inv_2 drove 300 fF at 1.0 ns of slew; this flow read it at +0.41 ns. Here
# the extraction is scaled as sign-off scales it and repair_timing resizes
# cells until every endpoint has 0.1 ns. Only sizing is allowed: a resized
# cell keeps its nets, so the scaled extraction holds for the repair's own
# timing, and only the nets of resized and moved cells are routed again.
set setup_margin 0.1
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/11_eco_setup.spef
read_spef $build_dir/11_eco_setup.spef
set line "Setup at 1.12 times the capacitance, before: [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $line
puts $report $line
set placed [placement_snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -skip_vt_swap -verbose
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized "$name [lindex [dict get $placed $name] 0] to [[$inst getMaster] getName]"
  }
}
set line "Setup at 1.12 times the capacitance, after sizing: [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
  [llength $resized] cells resized"
puts $line
puts $report $line
foreach change $resized {
  puts $report "  $change"
}
if {[llength $resized] > 0} {
  set touched [route_changes $placed]
  set line "Routed $touched nets of resized and moved cells again"
} else {
  global_route -end_incremental
  set line "No cell resized"
}
puts $line
puts $report $line

# ANTENNAS
# Each detailed route after a repair can break the rule on another long net
# (three rounds left net7544, a 1.5 mm Metal4 run, at 384 against 200), so
# the diodes keep 20% off the limit and there are up to five rounds.
for {set round 0} {$round < 5 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc $reports/11_eco_reroute_drc.rpt -droute_end_iter 64 -verbose 1
}
set line "Antenna nets after [expr {$round}] rounds of repair: [check_antennas -report_file $reports/11_antennas.rpt]"
puts $line
puts $report $line

# FILL
# No filler within 2.5 um of a FIFO SRAM, as for the cells that repair adds.
filler_placement $::env(FILL_CELLS)
set surrounds {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] isBlock] && [[$sram getMaster] getName] ne "cdr_partition"} {
    set box [$sram getBBox]
    lappend surrounds [list [expr {[$box xMin] - [um 2.5]}] [expr {[$box yMin] - [um 2.5]}] \
      [expr {[$box xMax] + [um 2.5]}] [expr {[$box yMax] + [um 2.5]}]]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    continue
  }
  set cell [$inst getBBox]
  foreach surround $surrounds {
    lassign $surround x0 y0 x1 y1
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "Removed $removed fillers beside the FIFO SRAMs"
global_connect
check_placement -verbose

# FINAL VIEWS
# Written before the extraction, as in the ECO stage.
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
with_output_to_variable text { report_check_types -max_slew -violators }
set line "after   [llength [regexp -all -inline {VIOLATED} $text]] pins over their slew limit"
puts $line
puts $report $line
close $report
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_design_area
