source [file dirname [info script]]/load.tcl

load_stage 4_pdn

set reports $build_dir/reports
file mkdir $reports

# GLOBAL PLACEMENT
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# PORT BUFFERS
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

set db [ord::get_db]
set block [ord::get_db_block]

proc add_cell {master name net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

# INPUT DIODES
# Every data input of the partition gets a diode beside its pin, and the
# abstract declares the diode, so that the top's nets into the partition are
# protected without diodes of their own. The clock input is left alone.
if {$design eq "cdr_partition"} {
  set diode [$db findMaster sg13g2_antennanp]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    add_cell $diode input_diode_$count [$bterm getNet] [$box xMin] [$box yMin]
    incr count
  }
  puts "Placed $count input diodes"
}

# SRAM OUTPUTS
# Extracted load on a FIFO SRAM output once came out above the macro's 64 fF
# limit while the estimate stayed below it. Each used SRAM output now drives
# one buffer at its pin, and repair sees only that buffer's net beyond it.
set buffer [$db findMaster sg13g2_buf_2]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set output [odb::dbNet_create $block sram_output_net_$count]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $output
      }
    }
    foreach port [$net getBTerms] {
      $port connect $output
    }
    [[add_cell $buffer sram_output_$count $net $x $y] findITerm X] connect $output
    incr count
  }
}
puts "Placed $count SRAM output buffers"

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT THE SLOW CORNER
# report_wns and report_tns take the worst scene, which for setup is the slow one.
estimate_parasitics -placement
report_wns > $reports/5_place_timing.rpt
report_tns >> $reports/5_place_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $reports/5_place_timing.rpt
report_design_area > $reports/5_place_area.rpt
report_wns
report_tns
report_design_area

# PICTURE
save_image -width 1600 $reports/5_place.png

save_stage 5_place
