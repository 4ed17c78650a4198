source [file dirname [info script]]/load.tcl

load_stage 5_place

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set buffer_master [$db findMaster sg13g2_buf_2]
set bin [um 20]

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next NULL
    foreach pin {CLK A} {
      if {[set next [[$driver getInst] findITerm $pin]] ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  error "no clock port found for [[$iterm getInst] getName]"
}

# The net behind a port's input buffer, if it has one
proc port_load_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

proc near {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [um 5])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [um 5])}]
  return [list $x $y]
}

proc add_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  $inst setLocation {*}[near $x $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Boustrophedon over 20 um bins along the long side of the chain's box, out
# along one half and back along the other, so the chain ends near its pins.
proc order_chain {flops pin_x pin_y} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$along_x} {
    set long $xs
    set short $ys
    set pin_long $pin_x
    set pin_short $pin_y
  } else {
    set long $ys
    set short $xs
    set pin_long $pin_y
    set pin_short $pin_x
  }
  set split [lindex [lsort -integer $short] [expr {[llength $short] / 2}]]
  set reverse [expr {abs($pin_long - [tcl::mathfunc::min {*}$long]) > abs($pin_long - [tcl::mathfunc::max {*}$long])}]
  set out_low [expr {abs($pin_short - [tcl::mathfunc::min {*}$short]) <= abs($pin_short - [tcl::mathfunc::max {*}$short])}]

  set out {}
  set back {}
  foreach inst $flops a $long b $short {
    set column [expr {$a / $::bin}]
    if {$reverse} {
      set column [expr {-$column}]
      set a [expr {-$a}]
    }
    set low [expr {$b < $split}]
    if {$low == $out_low} {
      set snake [expr {$column % 2 ? -$b : $b}]
      lappend out [list $column $snake $a $inst]
    } else {
      set snake [expr {$column % 2 ? $b : -$b}]
      lappend back [list [expr {-$column}] $snake [expr {-$a}] $inst]
    }
  }
  set ordered {}
  foreach half [list $out $back] {
    set half [lsort -integer -index 2 $half]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend ordered [lindex $entry 3]
    }
  }
  return $ordered
}

proc first_stage {inst} {
  return [regexp {(sync|release)_first_stage} [plain [$inst getName]]]
}

# SCAN FLOPS AND THEIR CLOCKS
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp*_2 [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# CHAIN ASSIGNMENT
# Flops are gathered in groups first. Partition: one group per lane, by name,
# and flops outside the lanes join the lane whose flops lie nearest on average.
# Top: one group per partition's counter group and boundary registers, and the
# other core flops join the nearest partition that still has room.
set groups {}
set loose {}
if {$design eq "cdr_partition"} {
  foreach inst $flops {
    if {[regexp {^g_lane\[(\d+)\]} [plain [$inst getName]] -> lane]} {
      dict lappend groups $lane $inst
    } else {
      lappend loose $inst
    }
  }
  set lanes [llength [get_ports scan_in*]]
  set centers {}
  for {set chain 0} {$chain < $lanes} {incr chain} {
    set sx 0.0
    set sy 0.0
    foreach inst [dict get $groups $chain] {
      lassign [center $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength [dict get $groups $chain]]
    lappend centers [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
} else {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cdr_partition" && [regexp {(\d+)$} [$inst getName] -> index]} {
      dict set partitions $index $inst
    }
  }
  set partition_count [dict size $partitions]
  set lanes 0
  foreach mterm [[[dict get $partitions 0] getMaster] getMTerms] {
    if {[string match scan_in* [$mterm getName]]} {
      incr lanes
    }
  }

  # Lane chains come first and the APB chain last. The core chains between
  # them are shared evenly among the partitions' groups.
  set first_chain [expr {$partition_count * $lanes}]
  set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
  set group_chains [expr {($apb_chain - $first_chain) / $partition_count}]
  if {$group_chains < 1 || $first_chain + $group_chains * $partition_count != $apb_chain} {
    error "[expr {$apb_chain - $first_chain}] top core chains do not divide among $partition_count partitions"
  }
  puts "Chains $first_chain to [expr {$apb_chain - 1}] in core, $group_chains per partition, chain $apb_chain in APB"

  set centers {}
  for {set p 0} {$p < $partition_count} {incr p} {
    dict set groups $p {}
    lappend centers [center [dict get $partitions $p]]
  }
  set apb_flops {}
  foreach inst $flops {
    set clock [clock_port [$inst findITerm CLK]]
    set name [plain [$inst getName]]
    if {$clock eq "clk_apb"} {
      lappend apb_flops $inst
    } elseif {$clock ne "clk_core"} {
      error "$name is clocked from $clock"
    } elseif {[regexp {g_(group|boundary)\[(\d+)\]} $name -> kind p]} {
      dict lappend groups $p $inst
    } else {
      lappend loose $inst
    }
  }
}

# At the top, loose flops fill the groups up to an even share, those with the
# clearest preference first.
set total [llength $loose]
dict for {group members} $groups {
  incr total [llength $members]
}
set share [expr {$design eq "cdr_partition" ? $total : ($total + [llength $centers] - 1) / [llength $centers]}]
set ranked {}
foreach inst $loose {
  lassign [center $inst] x y
  set distances {}
  foreach point $centers {
    lassign $point cx cy
    lappend distances [list [expr {hypot($x - $cx, $y - $cy)}] [lsearch $centers $point]]
  }
  set distances [lsort -real -index 0 $distances]
  set margin [expr {[llength $distances] > 1 ? [lindex $distances 1 0] - [lindex $distances 0 0] : 0}]
  lappend ranked [list $margin $inst $distances]
}
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  lassign $entry margin inst distances
  foreach choice $distances {
    set group [lindex $choice 1]
    if {[llength [dict get $groups $group]] < $share} {
      break
    }
  }
  dict lappend groups $group $inst
}

# TOP CORE CHAINS
# A group is cut into sectors of equal count as seen from the middle of its
# chains' pins, so that each chain is compact and has both ends near the pins.
# Sectors and pins are matched in the same order across the line to the
# group's center, to keep the feeds from crossing.
if {$design eq "cdr_partition"} {
  set chains $groups
} else {
  set chains [dict create $apb_chain $apb_flops]
  dict for {group members} $groups {
    set pins {}
    set px 0.0
    set py 0.0
    for {set k 0} {$k < $group_chains} {incr k} {
      set chain [expr {$first_chain + $group * $group_chains + $k}]
      lassign [pin_center [$block findBTerm "scan_in\[$chain\]"]] in_x in_y
      lassign [pin_center [$block findBTerm "scan_out\[$chain\]"]] out_x out_y
      lappend pins [list $chain [expr {($in_x + $out_x) / 2.0}] [expr {($in_y + $out_y) / 2.0}]]
      set px [expr {$px + ($in_x + $out_x) / 2.0 / $group_chains}]
      set py [expr {$py + ($in_y + $out_y) / 2.0 / $group_chains}]
    }
    set cx 0.0
    set cy 0.0
    foreach inst $members {
      lassign [center $inst] x y
      set cx [expr {$cx + double($x) / [llength $members]}]
      set cy [expr {$cy + double($y) / [llength $members]}]
    }
    set ux [expr {$cx - $px}]
    set uy [expr {$cy - $py}]

    set sectors {}
    foreach inst $members {
      lassign [center $inst] x y
      set dx [expr {$x - $px}]
      set dy [expr {$y - $py}]
      lappend sectors [list [expr {atan2($ux * $dy - $uy * $dx, $ux * $dx + $uy * $dy)}] $inst]
    }
    set sectors [lsort -real -index 0 $sectors]
    set across {}
    foreach pin $pins {
      lassign $pin chain x y
      lappend across [list [expr {$ux * ($y - $py) - $uy * ($x - $px)}] $chain]
    }

    set start 0
    set k 0
    foreach pin [lsort -real -index 0 $across] {
      incr k
      set end [expr {$k * [llength $sectors] / $group_chains}]
      set part {}
      foreach entry [lrange $sectors $start [expr {$end - 1}]] {
        lappend part [lindex $entry 1]
      }
      dict set chains [lindex $pin 1] $part
      set start $end
    }
  }
}

# STITCHING
set scan_enable [port_load_net scan_en]
set report [open $reports/6_scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lassign [pin_center $scan_in] pin_x pin_y
  set members [order_chain [dict get $chains $chain] $pin_x $pin_y]

  # A first synchronizer stage must not drive the scan output.
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0 && [first_stage [lindex $members $index]]} {incr index -1} {}
  if {$index != $last} {
    set members [lreplace [linsert $members end [lindex $members $index]] $index $index]
  }

  # Scan input buffer
  lassign [pin_center $scan_in] x y
  set buffer [add_buffer scan_in_buffer_$chain $x $y]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_in_net_$chain]
  [$buffer findITerm X] connect $previous

  set position 0
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block scan_q_net_${chain}_$position]
    }
    set previous [$q getNet]
    set clock [expr {$design eq "cdr_partition" ? "clk_core" : [clock_port [$inst findITerm CLK]]}]
    puts $report "$chain\t$position\t[plain [$inst getName]]\t$clock"
    incr position
  }

  # Scan output buffer, in place of the RTL's tie cell
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  lassign [pin_center $scan_out] x y
  set buffer [add_buffer scan_out_buffer_$chain $x $y]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  puts [format "Chain %d: %d flops, %s to %s" $chain [llength $members] [$scan_in getName] [$scan_out getName]]
}
close $report
global_connect

# REPAIR
# The enable is left free here so that its new fanout is buffered.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_design_area

save_stage 6_stitch
