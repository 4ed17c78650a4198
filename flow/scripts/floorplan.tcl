source [file dirname [info script]]/load.tcl

read_libraries
read_physical
read_verilog $build_dir/1_synth.v
link_design $design
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]

# TIE CELLS AND SYNTHESIS BUFFERS
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# MEASURED AREA
# Flops are counted at the size of their scan twins, which replace them next.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

foreach library [$db getLibs] {
  if {[set site [$library findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc place_block {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s at (%.2f %.2f) to (%.2f %.2f) %s" [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $orientation]
}

proc port_bits {names bits} {
  set ports {}
  foreach name $names {
    foreach bit $bits {
      lappend ports "$name\[$bit\]"
    }
  }
  return $ports
}

if {$design eq "cdr_partition"} {

  # OUTLINE
  # Scan, port buffers, the tree, repair and hold buffers took the cell area
  # from 241,544 um2 here to 292,666 um2 routed in the first whole pass, a
  # factor of 1.21. The core aims at 51.5%, the middle of the 51 to 52% band.
  set growth 1.21
  set target 0.515
  set core_area [expr {($cell_area * $growth + $macro_area) / $target}]
  set core_width [expr {sqrt($core_area * 1.5)}]

  # The north SRAM row sets a floor on the width, and the height then keeps
  # the area. SRAM pins are on one edge only, so neighbours stand 10 um apart.
  set srams [instances_of RM_IHPSG13_2P_256x16*]
  set north_count [expr {([llength $srams] + 1) / 2}]
  set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
  set gap 10.0
  set row_width [expr {$north_count * $sram_width + ($north_count - 1) * $gap + 10.0}]
  set core_width [snap [expr {max($core_width, $row_width)}] $site_width]
  set core_height [snap [expr {$core_area / $core_width}] $row_height]
  set margin_x [expr {10 * $site_width}]
  set margin_y $row_height
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

  # LANE SRAMS
  # North row in R0 and south row in MX, pins facing the lane logic, at the east end.
  set srams [instances_of RM_IHPSG13_2P_256x16*]
  set lanes [llength $srams]
  set north_count [expr {($lanes + 1) / 2}]
  set core_right [expr {$margin_x + $core_width}]
  set core_top [expr {$margin_y + $core_height}]
  foreach inst $srams {
    set index [lsearch $srams $inst]
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {$index < $north_count} {
      set count $north_count
      set column $index
      set y [expr {$core_top - $height}]
      set orientation R0
    } else {
      set count [expr {$lanes - $north_count}]
      set column [expr {$index - $north_count}]
      set y $margin_y
      set orientation MX
    }
    set x [expr {$core_right - ($count - $column) * $width - ($count - 1 - $column) * $gap}]
    set x [expr {floor($x / $site_width) * $site_width}]
    place_block $inst $x $y $orientation
  }
  set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]

  # ROWS
  # The x halo fills the gap between neighbouring SRAMs.
  cut_rows -halo_width_x [expr {$gap / 2}] -halo_width_y 10

} else {

  # OUTLINE
  # Partitions are stacked in the west with 30 um channels, behind a strip of
  # port buffers. The column in the east holds the top's cells at about half
  # of its free area, beside the FIFO SRAMs, which stand upright at its east
  # edge. In release 1.0 the top's cells grew by a factor of 1.28 from this
  # measure to the routed database. The density is 0.535, not 0.50, since the
  # frame trailer and the burst start map brought the cells to 510,276 um2,
  # which at 0.53 gives a die of 6,500,066 um2, over the 6,500,000 um2 goal.
  set partitions [instances_of cdr_partition]
  set fifo [instances_of RM_IHPSG13_2P_256x32*]
  set partition_master [[lindex $partitions 0] getMaster]
  set partition_width [microns [$partition_master getWidth]]
  set partition_height [microns [$partition_master getHeight]]
  set fifo_length [microns [[[lindex $fifo 0] getMaster] getWidth]]
  set fifo_depth [microns [[[lindex $fifo 0] getMaster] getHeight]]
  set channel 30.0
  set fifo_halo 40.0
  set fifo_end 15.0
  set growth 1.28
  set density 0.535
  set west_strip [snap 40 $site_width]
  set count [llength $partitions]
  set core_height [snap [expr {$count * $partition_height + ($count - 1) * $channel}] $row_height]
  set fifo_footprint [expr {[llength $fifo] * ($fifo_depth + $fifo_halo) * ($fifo_length + 2 * $fifo_end)}]
  set column_width [snap [expr {($cell_area * $growth / $density + $fifo_footprint) / $core_height}] $site_width]
  set core_width [expr {$west_strip + $partition_width + $column_width}]
  set margin_x [expr {20 * $site_width}]
  set margin_y [expr {3 * $row_height}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set column_area [expr {$column_width * $core_height - $fifo_footprint}]
  set die_limit 6500000
  if {$die_width * $die_height > $die_limit} {
    error [format "die of %.0f um2 passes the limit of %d um2" [expr {$die_width * $die_height}] $die_limit]
  }
  puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, %.0f um2" $core_width $core_height \
    $die_width $die_height [expr {$die_width * $die_height}]]
  puts [format "Column %.2f um wide, cells at %.1f%% of its free area after growth" $column_width \
    [expr {100 * $cell_area * $growth / $column_area}]]

  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

  # PARTITIONS
  # u_partition0 at the north end.
  set partition_x [expr {$margin_x + $west_strip}]
  set core_top [expr {$margin_y + $core_height}]
  set partition_spans {}
  # Each partition below the first snaps up to the row grid, so no channel grows past 30 um.
  set y [expr {floor(($core_top - $partition_height) / $row_height) * $row_height}]
  foreach inst $partitions {
    if {$inst ne [lindex $partitions 0]} {
      set y [expr {ceil(($y - $channel - $partition_height) / $row_height - 1e-6) * $row_height}]
    }
    place_block $inst $partition_x $y R0
    lappend partition_spans [list $y [expr {$y + $partition_height}]]
  }

  # FIFO SRAMS
  # Upright against the east edge, on either side of a band at mid-height that
  # takes the uplink pins and the clock trunk. Both turn their pin edge west to
  # the FIFO logic, u_sram_high north in R270 and u_sram_low south in MXR90,
  # mirror images, so that their address and clock pins face each other
  # across the band at equal distance.
  set band 160.0
  set core_right [expr {$margin_x + $core_width}]
  set middle [expr {$margin_y + $core_height / 2}]
  set x [expr {floor(($core_right - $fifo_depth) / $site_width) * $site_width}]
  foreach inst $fifo {
    if {[string match *high* [$inst getName]]} {
      place_block $inst $x [expr {$middle + $band / 2}] R270
    } else {
      place_block $inst $x [expr {$middle - $band / 2 - $fifo_length}] MXR90
    }
  }

  # ROWS
  # No rows in the channels, which the y halo cuts, nor within 15 um of a FIFO
  # SRAM's ends. A hard blockage holds the 40 um on the pin side free for the
  # SRAM's 372 pins, and reaches 15 um past both ends, so no cell stands in the
  # corners beyond the pin edge.
  cut_rows -halo_width_x [expr {2 * $site_width}] -halo_width_y [expr {$channel / 2}]
  foreach inst $fifo {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [um $fifo_halo]}] [expr {[$box yMin] - [um $fifo_end]}] \
      [$box xMin] [expr {[$box yMax] + [um $fifo_end]}]
  }
}

# TRACKS
# Metal1 to Metal5 follow the cells' grid, 0.48 um across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_parasitics

# PINS
set horizontal Metal3
set vertical Metal2

if {$design eq "cdr_partition"} {

  # Samples and scan in the west, lane status and control in the east, lane 0
  # at the north end. East pins stay clear of the SRAM rows.
  set lane_outputs {lane_locked lane_aligned lane_write lane_marker lane_end_of_burst lane_lock_loss
    lane_code_error lane_disparity_error lane_upset lane_parity_error}
  set lane_inputs {cfg_lane_enable cfg_fault_parity cfg_fault_integral}
  set span_bottom [expr {$margin_y + $sram_height + 10}]
  set span_top [expr {$core_top - $sram_height - 10}]
  set slice [expr {($span_top - $span_bottom) / $lanes}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set top [expr {$span_top - $lane * $slice}]
    set bottom [expr {$top - $slice}]
    set region [format "%.2f-%.2f" $bottom $top]
    set bits [list]
    for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} {
      lappend bits $bit
    }
    set_io_pin_constraint -region left:$region -group -order \
      -pin_names [concat [port_bits rx_samples $bits] [port_bits {scan_in scan_out} $lane]]
    set_io_pin_constraint -region right:$region -group \
      -pin_names [concat [port_bits $lane_outputs $lane] [port_bits $lane_inputs $lane] \
                    [port_bits lane_read_data $bits]]
  }
  set middle [expr {($span_bottom + $span_top) / 2}]
  set_io_pin_constraint -region left:[format "%.2f-%.2f" [expr {$middle - 20}] [expr {$middle + 20}]] \
    -pin_names {scan_en scan_mode}
  set_io_pin_constraint -region right:[format "%.2f-%.2f" [expr {$middle - 30}] [expr {$middle + 30}]] \
    -pin_names {rst_core_n ctl_restart ctl_align ctl_read lane_read_valid}

  # Clock at mid-height of the east edge
  place_pin -pin_name clk_core -layer $horizontal -location [list $die_width $middle] \
    -pin_size {0.2 0.6} -force_to_die_boundary

} else {

  # Samples and partition scan chains in the west beside their partition,
  # lane l of partition p on chain p * lanes + l. APB, the APB clock and top
  # scan chains in the north over the column. Uplink and the core clock in the
  # middle of the east edge.
  set lanes [expr {[llength [get_ports rx_samples*]] / 8 / $count}]
  foreach span $partition_spans {
    set partition [lsearch $partition_spans $span]
    lassign $span bottom top
    set bits [list]
    set chains [list]
    for {set lane [expr {$partition * $lanes}]} {$lane < ($partition + 1) * $lanes} {incr lane} {
      for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} {
        lappend bits $bit
      }
      lappend chains $lane
    }
    set_io_pin_constraint -region left:[format "%.2f-%.2f" [expr {$bottom + 10}] [expr {$top - 10}]] \
      -group -order -pin_names [concat [port_bits rx_samples $bits] [port_bits {scan_in scan_out} $chains]]
  }

  set column_left [expr {$margin_x + $west_strip + $partition_width}]
  set north top:[format "%.2f-%.2f" [expr {$column_left + 20}] [expr {$die_width - 20}]]
  set_io_pin_constraint -region $north -pin_names {apb_* clk_apb rst_apb_n scan_en scan_mode}

  # Top chains side by side in chain order, each input beside its output
  set top_scan_pins {}
  for {set chain [expr {$count * $lanes}]} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    lappend top_scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -region $north -group -order -pin_names $top_scan_pins

  set middle [expr {$die_height / 2}]
  set half_band [expr {$band / 2 - 5}]
  set_io_pin_constraint -region right:[format "%.2f-%.2f" [expr {$middle - $half_band}] [expr {$middle + $half_band}]] \
    -pin_names {up_* rst_core_n}
  place_pin -pin_name clk_core -layer $horizontal -location [list $die_width $middle] \
    -pin_size {0.2 0.6} -force_to_die_boundary
}

place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 2

save_stage 2_floorplan
