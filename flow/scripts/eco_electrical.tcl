source [file dirname [info script]]/load.tcl

set clock_tree_built 1
read_libraries
read_db $build_dir/final.odb
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FILE)
set_parasitics
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set block [ord::get_db_block]
set reports $build_dir/reports
set report [open $reports/11_eco_electrical.rpt w]

# MODE NETS AND EXTRACTION CORNER
# scan_en and scan_mode are held by case analysis in both modes, and repair
# leaves a constant net alone. The top's scan_mode net runs from the north edge
# to the four partitions unbuffered, with slews up to 5 ns at their pins. With
# the case analysis lifted, repair buffers it like any other net. Sign-off
# extracts the slow corner with 12% more capacitance than this flow, and read
# 2.71 ns against 2.51 ns on one net that the flow saw inside its 10% margin,
# so repair here keeps 20% off the slew and capacitance limits.
proc slew_violations {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  return [llength [regexp -all -inline {VIOLATED} $text]]
}
set line "before  [slew_violations] pins over their slew limit"
puts $line
puts $report $line

unset_case_analysis [get_ports {scan_en scan_mode}]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

remove_fillers
global_route -start_incremental

# SRAM SURROUND
# A cell within 2.5 um of a FIFO SRAM's end breaks NW.b1 against the SRAM's
# n-well. The floorplan keeps 15 um around the ends and 40 um on the pin side
# empty, and this box holds the cells that repair adds out of the nearest
# 2.5 um on every side.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "cdr_partition"} {
    set box [$inst getBBox]
    set surround [list [expr {[$box xMin] - [um 2.5]}] [expr {[$box yMin] - [um 2.5]}] \
      [expr {[$box xMax] + [um 2.5]}] [expr {[$box yMax] + [um 2.5]}]]
    odb::dbBlockage_create $block {*}$surround
    lappend sram_boxes $surround
  }
}
proc beside_sram {inst} {
  set box [$inst getBBox]
  foreach surround $::sram_boxes {
    lassign $surround x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

set locked {}
set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    if {[beside_sram $inst]} {
      lappend moved $inst
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}

# PORT HOLD CHAINS
# Hold repair before routing strung seven buffers behind up_ready, and the
# routed fast corner leaves 0.38 ns of hold slack through them, at a cost of
# 0.75 ns of setup at slow. Buffers of such a chain are taken out from the
# port side while every path from the port keeps 0.1 ns of hold. Scan and
# reset inputs are left alone, since their hold counts in shift mode.
proc min_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}
set hold_keep 0.1
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set trimmed_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [string match scan_* $name] || [string match rst_* $name]} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  set chain {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match hold* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm X] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  set slack [get_property [lindex [find_timing_paths -from $port -path_delay min] 0] slack]
  set start [min_arrival [get_pins [lindex $chain 0]/A]]
  set count 0
  foreach buffer $chain {
    if {$slack - ([min_arrival [get_pins $buffer/X]] - $start) < $hold_keep} {
      break
    }
    incr count
  }
  if {$count > 0} {
    remove_buffers {*}[lrange $chain 0 [expr {$count - 1}]]
    lappend trimmed_ports $name
  }
  set after [get_property [lindex [find_timing_paths -from $port -path_delay min] 0] slack]
  set line [format "%s: %d hold buffers in series, %d removed, hold slack %.3f to %.3f ns" \
    $name [llength $chain] $count $slack $after]
  puts $line
  puts $report $line
}

# FIFO SRAM inputs that logic drives, as pairs of SRAM and pin
proc driven_sram_inputs {} {
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend inputs [list $inst $iterm]
      }
    }
  }
  return $inputs
}

# CLOCK FANOUT
# On the narrow column the tree builder hung the 16 level buffers of the APB
# register bank's gated clock straight on its root buffer, against the
# Liberty's fanout limit of 8. Such a clock buffer is cloned: its loads are
# split by height into groups of at most 8, and each group after the first
# gets a copy of the buffer on the same input net, so that no register moves
# a stage deeper.
set split_drivers {}
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8 || [[$driver getInst] findITerm A] eq "NULL"} {
    continue
  }
  set source [[[$driver getInst] findITerm A] getNet]
  set master [[$driver getInst] getMaster]
  set loads [lsort -integer -index 2 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first $size} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set name clock_clone_[incr splits]
    set clone [odb::dbInst_create $block $master $name]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$clone findITerm X] connect $output
    [$clone findITerm A] connect $source
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
  }
  lappend split_drivers [$net getName]
  set line "[$net getName]: [llength $loads] loads split over $groups copies of [[$driver getInst] getName]"
  puts $line
  puts $report $line
}

# FIFO SRAM INPUT BUFFERS
# The placement estimate missed long nets around the FIFO SRAMs: an
# sg13g2_buf_2 in the band between them drove A_MEN about 500 um away, and
# sign-off read 1.11 ns against the SRAM's limit of 0.60 ns at slow and
# 0.49 ns against 0.38 ns at fast. Buffering only the inputs whose slew on
# the ECO stage's extraction passed 0.30 ns left A_ADDR[3] of the upper SRAM
# at 0.390 ns against 0.38 ns at fast, since the slews change once the nets
# are routed again.
# The same nets broke the strict antenna reading: the SRAM's input gates
# (0.20 um2 behind each Metal2 pin) joined their driver only above Metal4,
# so the Metal1 to Metal4 wiring on the pin's side counted against them alone,
# at ratios up to 234 against 200, and a diode 10 um off the pin did not
# change that, since the router joined it from above as well.
# So every driven input of a FIFO SRAM gets an sg13g2_buf_8 beside its pin,
# just outside the keep-out. The pin's net is then about 20 um long and
# driven by the buffer's drain, which the antenna rules count as a diode at
# every layer, and its slew stays far below the fast limit. The long net now
# ends at a standard cell's input, which the router's own antenna repair
# judges from the cell's LEF. With the stage below that leads each buffer,
# this adds about 0.25 ns at slow to the paths into the SRAMs, whose least
# setup slack at slow was 1.57 ns (B_MEN of the upper SRAM, first whole pass
# at 4354606, read on sign-off's extraction).
# The floorplan's 40 um blockage on the pin side is cut back to the 10 um
# keep-out first, so that the buffers stand in the freed strip.
set sram_edges {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]]} {
    lappend sram_edges [[$inst getBBox] xMin]
  }
}
set narrowed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] in $sram_edges && [$box getDX] > [um 10]} {
    set edge [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block [expr {$edge - [um 10]}] $y0 $edge $y1
    incr narrowed
  }
}
if {$narrowed != 2} {
  error "found $narrowed pin-side blockages of the FIFO SRAMs, expected 2"
}
# The SRAM's hold requirement at fast grows as the edge at its pin gets
# sharper, to 0.35 ns behind a buffer, and with the buf_8 alone the read
# address B_ADDR[6] of the lower SRAM missed hold by 0.002 ns in a trial on
# the routed top, with three more address pins under 0.04 ns. The paths into
# the SRAMs have setup to spare, so each pin buffer is led by an
# sg13g2_buf_2, one stage of about 0.06 ns at fast and 0.12 ns at slow.
set input_master [[ord::get_db] findMaster sg13g2_buf_8]
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffers 0
foreach input [driven_sram_inputs] {
  lassign $input inst iterm
  set net [$iterm getNet]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set slew [get_property $pin slew_max]
  lassign [$iterm getAvgXY] found x y
  set name sram_input_buffer_[incr buffers]
  set x_buffer [expr {[[$inst getBBox] xMin] - [um 10] - [$input_master getWidth]}]
  set buffer [odb::dbInst_create $block $input_master $name]
  $buffer setLocation $x_buffer $y
  $buffer setPlacementStatus PLACED
  set lead [odb::dbInst_create $block $delay_master sram_input_delay_$buffers]
  $lead setLocation [expr {$x_buffer - [$delay_master getWidth]}] $y
  $lead setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  set middle [odb::dbNet_create $block sram_input_delay_${buffers}_net]
  [$buffer findITerm X] connect $output
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $middle
  [$lead findITerm X] connect $middle
  [$lead findITerm A] connect $net
  set line [format "%s: %s ns before, buffers sram_input_delay_%d and %s beside the pin" [get_full_name $pin] $slew $buffers $name]
  puts $line
  puts $report $line
}
if {$buffers != 104} {
  error "buffered $buffers driven FIFO SRAM inputs, expected 104 (52 a SRAM)"
}
set line "Buffered $buffers FIFO SRAM inputs beside their pins"
puts $line
puts $report $line

# FIFO SRAM TIE CELLS
# The 46 strict antenna markers stayed on the same gates, at the same ratios,
# through three builds whose signal nets at the SRAMs were routed differently:
# they sit behind tied inputs (B_DIN, A_BIST_BM, A_BIST_DIN, B_BIST_DIN,
# B_BIST_ADDR), whose sg13g2_tielo cells the placer had put beyond the 40 um
# pin-side blockage. Their nets ran up to about 160 um on Metal4 before they
# joined the tie cell's drain. Every tie cell of a FIFO SRAM input is moved
# beside its pin, as the buffers are, and its net is routed again.
set tie_cells {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]] && ![dict exists $tie_cells [$tie getName]]} {
        lassign [$iterm getAvgXY] found x y
        $tie setPlacementStatus PLACED
        $tie setLocation [expr {[[$inst getBBox] xMin] - [um 10] - [[$tie getMaster] getWidth]}] $y
        dict set tie_cells [$tie getName] 1
        foreach tie_iterm [$tie getITerms] {
          set tie_net [$tie_iterm getNet]
          if {$tie_net ne "NULL" && [$tie_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$tie_net getWire]
          }
        }
      }
    }
  }
}
if {[dict size $tie_cells] == 0} {
  error "found no tie cell at the FIFO SRAM inputs"
}
set line "Moved [dict size $tie_cells] FIFO SRAM tie cells beside their pins"
puts $line
puts $report $line

repair_design -slew_margin 20 -cap_margin 20
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $moved {
  if {[beside_sram $inst]} {
    error "[$inst getName] is still beside an SRAM"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set line "Moved [llength $moved] cells away from the SRAMs"
puts $line
puts $report $line

# The nets of the new buffers, and the nets that they split, are routed again,
# as are the nets that a clock clone took loads from.
set added 0
set rerouted 0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
foreach name $split_drivers {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
foreach name $trimmed_ports {
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental

# The router's later passes ran on one tile here for more than 13 minutes, so
# this session stops after four passes and eco_reroute.tcl routes again the
# nets that the report still names.
detailed_route -output_drc $reports/11_eco_electrical_drc.rpt -droute_end_iter 3 -verbose 1
set line "Repair added $added cells, moved [dict size $tie_cells] tie cells and rerouted $rerouted nets"
puts $line
puts $report $line
close $report
write_db $build_dir/11_eco_electrical.odb
