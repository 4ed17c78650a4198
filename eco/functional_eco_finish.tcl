source [file dirname [info script]]/../flow/scripts/load.tcl

set clock_tree_built 1
read_libraries
read_db $build_dir/11_eco_routed.odb
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FILE)
set_parasitics
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports
set report [open $reports/11_functional_eco.rpt a]


# DEAD CELLS
# Cut loose by the ECO stage and taken out now that no wire is routed
# again, with the nets that they leave empty.
set removed 0
set file [open $reports/11_functional_eco_swept.txt]
while {[gets $file line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "dead cell $name is not in the routed database"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      error "dead cell $name is still connected"
    }
  }
  odb::dbInst_destroy $inst
  puts $report "  removed $name $master"
  incr removed
}
close $file
set file [open $reports/11_functional_eco_swept_nets.txt]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
close $file
puts "Removed $removed cells of dead logic"
puts $report "Removed $removed cells of dead logic"

# FILL
# The FIFO SRAMs' surround stays free of fill, as in the electrical ECO of
# the start database.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {[$box xMin] - [um 2.5]}] [expr {[$box yMin] - [um 2.5]}] \
      [expr {[$box xMax] + [um 2.5]}] [expr {[$box yMax] + [um 2.5]}]]
  }
}
filler_placement $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach surround $sram_boxes {
    lassign $surround x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
global_connect
check_placement -verbose

# FINAL VIEWS
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
close $report

# Paths into the new and changed registers
source $::env(ECO_PATCH)
set ends {}
foreach entry $eco_registers {
  lappend ends [get_pins "[string map [list "\[" "\\\[" "\]" "\\\]"] [lindex $entry 0]]/D"]
}
set timing $reports/11_functional_eco_timing.rpt
report_clock_skew > $timing
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -to $ends -group_path_count 5 -digits 3 >> $timing
  report_checks -scenes $corner -path_delay min -to $ends -group_path_count 5 -digits 3 >> $timing
}
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_design_area
