source [file dirname [info script]]/../flow/scripts/load.tcl

set start_dir $::env(START_DIR)
set clock_tree_built 1
read_libraries
read_db $start_dir/final.odb
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FILE)
set_parasitics
set_propagated_clock [all_clocks]
read_spef $start_dir/final.spef
unset_case_analysis [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set report [open $reports/11_functional_eco.rpt w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc odb_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_center {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [center $inst] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# The instance of a list nearest to a point, and its distance, or NULL
proc nearest {insts point} {
  set best NULL
  set best_gap 0
  foreach inst $insts {
    set gap [distance [center $inst] $point]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

# Where a pin lies: a cell's centre, or the pin's own shape on a macro or a
# partition, whose centre can lie 400 um from its pins. In trial 9 the new
# cells beside partition pins were drawn to the partitions' mid-height, and
# the global route overflowed in a band there, as the shorts of trial 8 lay.
proc pin_center {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [center $inst]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The point of a list nearest to a point
proc nearest_point {points point} {
  set best {}
  set best_gap 0
  foreach candidate $points {
    set gap [distance $candidate $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  return $best
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc antenna_cell {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# A combinational cell none of whose outputs reaches a load. Antenna diodes
# are no load.
proc dead {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {df|lgcp|dll} $master]} {
    return 0
  }
  set outputs [output_iterms $inst]
  if {[llength $outputs] == 0} {
    return 0
  }
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![antenna_cell [$other getInst]]} {
        return 0
      }
    }
  }
  return 1
}

# Pins and places of a net, and of each routed net, to find the nets that
# the patch touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

# START STATE
set start_cells {}
set dead_before {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  if {[dead $inst]} {
    dict set dead_before [$inst getName] 1
  }
}
say "Start database $start_dir/final.odb: [dict size $start_cells] cells, [dict size $dead_before] without a load"

source $::env(ECO_PATCH)
say "Patch $::env(ECO_PATCH): [llength $eco_registers] registers, [llength $eco_cells] cone cells"

remove_fillers
global_route -start_incremental
set signatures [net_signatures]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# NETS AND LEAVES
# A start net that feeds new logic gets one new buffer, the tap, and the new
# loads hang on the tap's net. The start net gains a single load, and repair
# later touches only nets that new cells drive.
set eco_nets {}
set new_nets {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "could not create net $name"
  }
  dict set ::new_nets $name 1
  return $net
}

proc eco_net {name} {
  if {![dict exists $::eco_nets $name]} {
    dict set ::eco_nets $name [new_net $name]
  }
  return [dict get $::eco_nets $name]
}

set tap_loads {}
proc connect_load {iterm net} {
  if {[dict exists $::new_nets [$net getName]]} {
    $iterm connect $net
  } else {
    dict lappend ::tap_loads [$net getName] $iterm
  }
}

# A start net already at the Liberty's fanout limit of eight gives its tap
# the net ahead of its buffer instead, or else the net behind one of its
# buffer loads, the same signal: in the trial, taps on reset and scan-enable
# leaf nets left 57 pins at a fanout of nine. Where every net of the signal
# is full, the tap also takes over the start load nearest to it.
proc tap_source {net} {
  set start $net
  while {[load_count $net] >= 8} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set queue [list $start]
  while {[load_count $net] >= 8 && [llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm X] getNet]
      }
    }
  }
  if {[load_count $net] >= 8} {
    return $start
  }
  return $net
}

set taps {}
proc make_taps {} {
  dict for {name loads} $::tap_loads {
    set tap [add_cell sg13g2_buf_2 eco_tap_[expr {[llength $::taps] + 1}]]
    lappend ::taps $tap
    set source [tap_source [$::block findNet $name]]
    [$tap findITerm A] connect $source
    set output [new_net "[$tap getName]_net"]
    [$tap findITerm X] connect $output
    set sx 0
    set sy 0
    foreach iterm $loads {
      $iterm connect $output
      lassign [center [$iterm getInst]] x y
      incr sx $x
      incr sy $y
    }
    set middle [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]

    # The tap stands beside the start pin nearest to its loads, so the
    # start net, which repair may not touch, grows little and the long run
    # is the tap's own net. The placement below does the same for the taps
    # made before it.
    set start_pins [lmap iterm [$source getITerms] {
      if {[$iterm getInst] eq $tap} continue
      pin_center $iterm
    }]
    set anchor [nearest_point $start_pins $middle]
    if {$anchor eq ""} {
      $tap setLocation {*}$middle
    } else {
      $tap setLocation {*}$anchor
    }
    $tap setPlacementStatus PLACED
    if {[load_count $source] > 8} {
      set start_loads [lmap iterm [$source getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $tap || [antenna_cell [$iterm getInst]]} continue
        set iterm
      }]
      set anchor [nearest_point [lmap iterm $start_loads {pin_center $iterm}] $middle]
      set iterm [lindex $start_loads [lsearch -exact [lmap iterm $start_loads {pin_center $iterm}] $anchor]]
      set moved [$iterm getInst]
      $iterm disconnect
      $iterm connect $output
      say "[$tap getName] takes over [$moved getName]/[[$iterm getMTerm] getName] from the full net [$source getName]"
    }
  }
  set ::tap_loads {}
}

set added {}
proc add_cell {master name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name ($master)"
  }
  lappend ::added $inst
  return $inst
}

set ties 0
proc leaf_net {reference} {
  lassign $reference kind first second
  switch $kind {
    net {
      return [eco_net $first]
    }
    register {
      set inst [$::block findInst [odb_name $first]]
      if {$inst eq "NULL"} {
        error "register $first is not in the database"
      }
      set iterm [$inst findITerm $second]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net "[plain [$inst getName]]_$second"]
      }
      return [$iterm getNet]
    }
    port {
      set net [[$::block findBTerm $first] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
    pin {
      return [[[$::block findInst [odb_name $first]] findITerm $second] getNet]
    }
    const {
      set tie [add_cell [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}] eco_tie_[incr ::ties]]
      set net [new_net eco_tie_[set ::ties]_net]
      [$tie findITerm [expr {$first ? "L_HI" : "L_LO"}]] connect $net
      return $net
    }
  }
  error "unknown leaf $reference"
}

# REGISTERS
# New registers are made as scan flops under their synthesized names. A
# changed register keeps its cell and gets its new data input.
set new_flops {}
set reset_pins {}
foreach entry $eco_registers {
  lassign $entry name master kind connections
  if {$kind eq "added"} {
    set inst [add_cell [dict get $scan_twins $master] [odb_name $name]]
    $inst setPlacementStatus PLACED
    lappend new_flops $inst
  } else {
    set inst [$block findInst [odb_name $name]]
    if {$inst eq "NULL"} {
      error "changed register $name is not in the database"
    }
  }
}
set changed 0
foreach entry $eco_registers {
  lassign $entry name master kind connections
  set inst [$block findInst [odb_name $name]]
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {[lindex $reference 0] eq "peers"} {
      lappend reset_pins [list $iterm [lindex $reference 1]]
      continue
    }
    if {$kind eq "changed"} {
      if {$pin ne "D"} {
        error "changed register $name has a new $pin"
      }
      $iterm disconnect
      incr changed
    }
    connect_load $iterm [leaf_net $reference]
  }
}
say "Registers: [llength $new_flops] added, $changed with a new data cone"

# CONE CELLS
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [add_cell $master $name]
  $inst setPlacementStatus PLACED
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      $iterm connect [leaf_net $reference]
    } else {
      connect_load $iterm [leaf_net $reference]
    }
  }
}

make_taps

# DEAD LOGIC
# The old cones of the changed registers lose their loads. Cells that had
# no load in the start database are left as they were. Dead cells and the
# antenna diodes on their nets are only cut loose here and stay in place
# until the routing is done: destroyed inside the incremental route, one
# of them crashed the antenna repair in a trial (a segmentation fault in
# RepairAntennas::setDiodeLoc).
set swept {}
set swept_nets {}
while {1} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict exists $dead_before $name] || [dict exists $swept $name]} {
      continue
    }
    if {[dead $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach inst $found {
    set cut [list $inst]
    foreach iterm [output_iterms $inst] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[antenna_cell [$other getInst]]} {
          lappend cut [$other getInst]
        }
      }
    }
    foreach cell $cut {
      dict set swept [$cell getName] "[$cell getName] [[$cell getMaster] getName]"
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set swept_nets [$net getName] 1
          $iterm disconnect
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
  }
}
say "Cut loose [dict size $swept] cells of dead logic"

# PLACEMENT
# New cells are placed one by one in the order of a breadth-first walk from
# the changed registers, each beside the new cells it connects to that are
# already placed, or beside its start cells if none is. In a first trial
# each cell went to the mean of all its pins, which drew the trailer's
# slots toward the partitions' boundary registers and left 330 mm of new
# nets, and the router 47,596 violations after its first pass. A cell goes
# to the nearest 20 um bin whose cells, old and new, fill at most 75% of it,
# outside macros and blockages, and the legalizer then puts it on free
# sites. Start cells stay locked.
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
proc new_cell {inst} {
  return [dict exists $::added_names [$inst getName]]
}

set bin [um 20]
set core [$block getCoreArea]
set columns [expr {[$core dx] / $bin + 1}]
set rows [expr {[$core dy] / $bin + 1}]
set room {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    dict set room $column,$row [expr {0.75 * $bin * $bin}]
  }
}
proc take_room {box weight} {
  set x0 [expr {max([$box xMin], [$::core xMin])}]
  set y0 [expr {max([$box yMin], [$::core yMin])}]
  set x1 [expr {min([$box xMax], [$::core xMax])}]
  set y1 [expr {min([$box yMax], [$::core yMax])}]
  for {set column [expr {($x0 - [$::core xMin]) / $::bin}]} {$column <= ($x1 - 1 - [$::core xMin]) / $::bin} {incr column} {
    for {set row [expr {($y0 - [$::core yMin]) / $::bin}]} {$row <= ($y1 - 1 - [$::core yMin]) / $::bin} {incr row} {
      set bx0 [expr {[$::core xMin] + $column * $::bin}]
      set by0 [expr {[$::core yMin] + $row * $::bin}]
      set overlap [expr {double(min($x1, $bx0 + $::bin) - max($x0, $bx0)) * (min($y1, $by0 + $::bin) - max($y0, $by0))}]
      if {$overlap > 0 && [dict exists $::room $column,$row]} {
        dict set ::room $column,$row [expr {[dict get $::room $column,$row] - $overlap * $weight}]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![new_cell $inst]} {
    take_room [$inst getBBox] [expr {[[$inst getMaster] isBlock] ? 10.0 : 1.0}]
  }
}
foreach blockage [$block getBlockages] {
  take_room [$blockage getBBox] 10.0
}

proc place_in_room {inst x y {extra 0.0}} {
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  set extra [expr {$extra * $::bin * $::bin}]
  set home_column [expr {min(max(($x - [$::core xMin]) / $::bin, 0), $::columns - 1)}]
  set home_row [expr {min(max(($y - [$::core yMin]) / $::bin, 0), $::rows - 1)}]
  for {set reach 0} {$reach < 60} {incr reach} {
    for {set dc -$reach} {$dc <= $reach} {incr dc} {
      foreach dr [lsort -unique [list [expr {$reach - abs($dc)}] [expr {abs($dc) - $reach}]]] {
        set key [expr {$home_column + $dc}],[expr {$home_row + $dr}]
        if {[dict exists $::room $key] && [dict get $::room $key] + $extra >= $area} {
          dict set ::room $key [expr {[dict get $::room $key] - $area}]
          lassign [split $key ,] column row
          $inst setLocation [expr {[$::core xMin] + $column * $::bin + $::bin / 4}] \
            [expr {[$::core yMin] + $row * $::bin + $::bin / 4}]
          $inst setPlacementStatus PLACED
          return
        }
      }
    }
  }
  error "no bin with room within 1.2 mm of [$inst getName]"
}

# Neighbours of a cell across its signal nets: new cells, and the places of
# start pins
proc neighbours {inst} {
  set new {}
  set start {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[new_cell $cell]} {
        lappend new $cell
      } else {
        lappend start [pin_center $other]
      }
    }
  }
  return [list $new $start]
}

# The cells that drive a changed register's data input may fill its bin up
# to the whole bin, since the trial placed some of them far from the
# frame builder's crowded registers (an sg13g2_a221oi_1 drove beat_data[49]
# over about a millimetre, 3.8 ns, and setup missed by 1.43 ns).
set queue {}
set roots {}
foreach entry $eco_registers {
  if {[lindex $entry 2] eq "changed"} {
    set inst [$block findInst [odb_name [lindex $entry 0]]]
    set driver [[[$inst findITerm D] getNet] getITerms]
    foreach iterm $driver {
      if {[$iterm isOutputSignal] && [new_cell [$iterm getInst]]} {
        dict set roots [[$iterm getInst] getName] 1
      }
    }
    lappend queue {*}[lindex [neighbours $inst] 0]
  }
}
if {[llength $queue] == 0} {
  error "no new cell drives a changed register"
}
# A cell with loads already placed goes to the middle of its loads, since
# the walk comes from the registers: in trial 12 each bit's multiplexer of
# the frame builder went to the mean of all its placed neighbours, which
# the shared decoding drew about 570 um from its register's root, and
# setup missed by 1.98 ns there.
proc load_points {inst} {
  set points {}
  foreach iterm [output_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![$other isInputSignal] || $cell eq $inst || [antenna_cell $cell]} {
        continue
      }
      if {![new_cell $cell]} {
        lappend points [pin_center $other]
      } elseif {[dict exists $::placed [$cell getName]]} {
        lappend points [center $cell]
      }
    }
  }
  return $points
}

set placed {}
set order {}
while {[llength $order] < [llength $added]} {
  if {[llength $queue] == 0} {
    foreach inst $added {
      if {![dict exists $placed [$inst getName]]} {
        lappend queue $inst
        break
      }
    }
  }
  set queue [lassign $queue inst]
  if {[dict exists $placed [$inst getName]]} {
    continue
  }
  dict set placed [$inst getName] 1
  lappend order $inst
  lassign [neighbours $inst] new start
  set sx 0
  set sy 0
  set count 0
  foreach cell $new {
    if {[dict exists $placed [$cell getName]] && $cell ne $inst} {
      lassign [center $cell] x y
      incr sx $x
      incr sy $y
      incr count
    } else {
      lappend queue $cell
    }
  }
  if {$count == 0} {
    foreach point $start {
      lassign $point x y
      incr sx $x
      incr sy $y
      incr count
    }
  }
  if {$count == 0} {
    error "[$inst getName] connects to no placed cell"
  }
  set target [list [expr {$sx / $count}] [expr {$sy / $count}]]
  set loads [load_points $inst]
  if {[llength $loads] > 0} {
    set lx 0
    set ly 0
    foreach point $loads {
      incr lx [lindex $point 0]
      incr ly [lindex $point 1]
    }
    set target [list [expr {$lx / [llength $loads]}] [expr {$ly / [llength $loads]}]]
  }
  if {[string match eco_tap_* [$inst getName]] && [llength $start] > 0} {
    set target [nearest_point $start $target]
  }
  place_in_room $inst {*}$target [expr {[dict exists $roots [$inst getName]] ? 0.25 : 0.0}]
}
detailed_placement -max_displacement {400 400}
say "Placed [llength $added] new cells"

# CLOCK
# A new flop joins the nearest ungated leaf net of clk_core that has room
# within 60 um, up to the Liberty's fanout limit of eight. The rest hang in
# groups of at most eight on new leaf buffers, each a copy of the nearest
# leaf buffer whose input net has room, on that net, so that a new flop
# sits as deep in the tree as its neighbours.

proc clock_port_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 60} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string match *lgcp* [[$driver getMaster] getName]]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set output [[$inst findITerm X] getNet]
    if {[clock_port_of $output] eq "clk_core"} {
      lappend leaf_buffers $inst
    }
  }
}
if {[llength $leaf_buffers] == 0} {
  error "found no ungated leaf buffer of clk_core"
}

set joined 0
set loose {}
foreach inst $new_flops {
  set open_leaves [lmap leaf $leaf_buffers {
    if {[load_count [[$leaf findITerm X] getNet]] >= 8} continue
    set leaf
  }]
  lassign [nearest $open_leaves [center $inst]] best best_gap
  if {$best eq "NULL" || $best_gap > [um 60]} {
    lappend loose $inst
  } else {
    [$inst findITerm CLK] connect [[$best findITerm X] getNet]
    incr joined
  }
}
say "Clock: $joined new flops on leaf nets with room, [llength $loose] on new leaf buffers"

set clones 0
while {[llength $loose] > 0} {
  set seed [lindex [lsort -command [list apply {{a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {$ax + $ay - $bx - $by}
  }}] $loose] 0]
  set here [center $seed]
  set group [lrange [lsort -command [list apply {{here a b} {
    expr {[distance [center $a] $here] - [distance [center $b] $here]}
  }} $here] $loose] 0 7]
  set loose [lmap inst $loose {if {$inst in $group} continue; set inst}]

  set middle [mean_center $group]
  set open_leaves [lmap leaf $leaf_buffers {
    if {[load_count [[$leaf findITerm A] getNet]] >= 8} continue
    set leaf
  }]
  lassign [nearest $open_leaves $middle] best best_gap
  if {$best eq "NULL"} {
    error "no parent net of a leaf buffer has room for another leaf"
  }
  set name clkbuf_leaf_eco_[incr clones]
  set clone [add_cell [[$best getMaster] getName] $name]
  $clone setLocation {*}$middle
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$best findITerm A] getNet]
  set output [new_net clknet_leaf_eco_$clones]
  $output setSigType CLOCK
  [$clone findITerm X] connect $output
  foreach inst $group {
    [$inst findITerm CLK] connect $output
  }
  say [format "%s beside %s: %d flops, %.0f um from it" $name [$best getName] [llength $group] [microns $best_gap]]
}

# RESET
# A new register takes the reset net of the nearest register that shares
# its reset in the new netlist.
foreach item $reset_pins {
  lassign $item iterm index
  set peers [lmap name $eco_peers($index) {
    set peer [$block findInst [odb_name $name]]
    if {$peer eq "NULL"} continue
    set peer
  }]
  set best [lindex [nearest $peers [center [$iterm getInst]]] 0]
  if {$best eq "NULL"} {
    error "no register shares the reset of [[$iterm getInst] getName]"
  }
  connect_load $iterm [[$best findITerm RESET_B] getNet]
}

# SCAN
# The new flops join the three chains of the counter group whose chains lie
# nearest, a third in each, spliced in after the chain's flop nearest to
# them. Every new flop takes the scan enable of its nearest scan flop.
set chains {}
set members {}
set file [open $start_dir/reports/6_scan_chains.tsv]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position name clock
  dict lappend chains $chain [list $position $name $clock]
}
close $file
set chain_numbers [lsort -integer [dict keys $chains]]
set core_chains {}
foreach chain $chain_numbers {
  if {[lindex [dict get $chains $chain] 0 2] eq "clk_core"} {
    lappend core_chains $chain
  }
}
if {[llength $core_chains] % 3 != 0 || [llength $core_chains] == 0} {
  error "[llength $core_chains] core chains in the chain report, expected three per counter group"
}

proc chain_flops {entries} {
  return [lmap entry $entries {$::block findInst [odb_name [lindex $entry 1]]}]
}

set flops_center [mean_center $new_flops]
set best_group -1
for {set first 0} {$first < [llength $core_chains]} {incr first 3} {
  set entries {}
  foreach chain [lrange $core_chains $first [expr {$first + 2}]] {
    lappend entries {*}[dict get $chains $chain]
  }
  set gap [distance [mean_center [chain_flops $entries]] $flops_center]
  if {$best_group < 0 || $gap < $best_gap} {
    set best_group $first
    set best_gap $gap
  }
}
set group_chains [lrange $core_chains $best_group [expr {$best_group + 2}]]
say "New flops join chains [join $group_chains {, }]"

# Thirds by height, each to the chain whose flops lie nearest
set sorted [lsort -command [list apply {{a b} {
  expr {[lindex [center $a] 1] - [lindex [center $b] 1]}
}}] $new_flops]
set size [expr {int(ceil([llength $sorted] / 3.0))}]
set free_chains $group_chains
set inserted {}
for {set part 0} {$part < 3} {incr part} {
  set flops [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  if {[llength $flops] == 0} {
    continue
  }
  set part_center [mean_center $flops]
  set best_chain -1
  foreach chain $free_chains {
    set gap [distance [mean_center [chain_flops [dict get $chains $chain]]] $part_center]
    if {$best_chain < 0 || $gap < $best_gap} {
      set best_chain $chain
      set best_gap $gap
    }
  }
  set free_chains [lsearch -all -inline -not -exact $free_chains $best_chain]

  # splice point: the member nearest to the part
  set entries [dict get $chains $best_chain]
  set members [chain_flops $entries]
  set before [lindex [nearest $members $part_center] 0]
  set best_position [lsearch -exact $members $before]
  if {$best_position + 1 < [llength $entries]} {
    set next [[$block findInst [odb_name [lindex $entries [expr {$best_position + 1}] 1]]] findITerm SCD]
  } else {
    set next [[$block findInst scan_out_buffer_$best_chain] findITerm A]
  }

  # nearest-neighbour order from the splice point
  set here [center $before]
  set ordered {}
  set left $flops
  while {[llength $left] > 0} {
    set inst [lindex [nearest $left $here] 0]
    lappend ordered $inst
    set here [center $inst]
    set left [lsearch -all -inline -not -exact $left $inst]
  }

  set previous [$next getNet]
  $next disconnect
  foreach inst $ordered {
    connect_load [$inst findITerm SCD] $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $next connect $previous
  dict set inserted $best_chain [list $best_position [lmap inst $ordered {plain [$inst getName]}]]
  say [format "Chain %d: %d new flops after position %d (%s)" $best_chain [llength $ordered] $best_position \
    [plain [$before getName]]]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [dict exists $start_cells [$inst getName]]} {
    lappend scan_flops $inst
  }
}
foreach inst $new_flops {
  set best [lindex [nearest $scan_flops [center $inst]] 0]
  connect_load [$inst findITerm SCE] [[$best findITerm SCE] getNet]
}
make_taps

# Chain report, written again with the new flops in their places
set file [open $reports/6_scan_chains.tsv w]
puts $file $header
foreach chain $chain_numbers {
  set names {}
  foreach entry [dict get $chains $chain] {
    lassign $entry position name clock
    lappend names $name
    if {[dict exists $inserted $chain] && $position == [lindex [dict get $inserted $chain] 0]} {
      lappend names {*}[lindex [dict get $inserted $chain] 1]
    }
  }
  set clock [lindex [dict get $chains $chain] 0 2]
  set position 0
  foreach name $names {
    puts $file "$chain\t$position\t$name\t$clock"
    incr position
  }
  if {[dict exists $inserted $chain]} {
    say "Chain $chain: $position flops"
  }
}
close $file

# REPAIR
# Only nets that new cells drive may be buffered. Start nets are held with
# dont_touch, so repair cannot reach past the taps. Setup keeps 0.2 ns on
# placement parasitics for the long new nets, hold the ECO stage's margin.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    dict set new_cells [$inst getName] 1
  }
}
set frozen_nets {}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]} {
      set driven 1
    }
  }
  if {$driven} {
    incr touched
  } else {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}
say "Repair may change $touched nets that new cells drive"

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {400 400}
# The legalizer moves repair's buffers to free sites, up to 400 um in the
# crowded column; slew and timing are repaired again on the legal places
# (trial 12's sign-off: 44 pins over the slew limit, up to 3.9 ns, behind
# cells far from their loads).
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {400 400}
say "After placement repair: worst setup slack [format %.3f [sta::worst_slack -max]] ns (placement parasitics, margin 0.2 ns)"
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
# The incremental global route took every routed net's wires as used
# tracks when it started, and frees a net's tracks only when it destroys the
# wire of a net that it finds changed. Wires destroyed here before its end
# stay counted: in trial 6 the old wires of about 3,900 rerouted nets were
# counted beside their new routes, the column overflowed, and the guides
# that congestion allowed led nets across partition 1, whose obstructions
# cover Metal1 to TopMetal1; the detailed router was left with shorts on
# Metal4 and Metal5 there. The router destroys the changed nets' wires
# itself; the nets are counted here, and any that it left with a wire are
# listed and stop the stage.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![dict exists $signatures $name] || [net_signature $net] ne [dict get $signatures $name]} {
    lappend rerouted $net
  }
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr new_cells
  }
}
write_db $build_dir/11_eco_placed.odb

global_route -end_incremental -congestion_iterations 50 -allow_congestion -verbose
# The incremental route writes no congestion report file; it keeps its
# congested places as markers in the database. A place where a guide runs
# with no track at all (over a partition or an SRAM) is one that the
# detailed router cannot mend, as in trials 5 and 8, and stops the stage.
# Elsewhere the detailed router may move other wires to make room; its
# count of violations shows whether it did.
proc markers_of {category} {
  set markers [$category getMarkers]
  foreach sub [$category getMarkerCategories] {
    lappend markers {*}[markers_of $sub]
  }
  return $markers
}
set overflow 0
set blocked 0
set found 0
foreach category [$block getMarkerCategories] {
  say "Marker category [$category getName]: [$category getMarkerCount] markers"
  if {[$category getName] eq "Global route"} {
    set found 1
    $category writeTR $reports/11_functional_eco_congestion.rpt
    foreach marker [markers_of $category] {
      incr overflow
      if {![regexp {capacity:(\d+) usage:(\d+)} [$marker getComment] -> capacity usage]} {
        error "unread congestion marker: [$marker getComment]"
      }
      if {$capacity == 0} {
        incr blocked
      }
    }
    if {$overflow != [$category getMarkerCount]} {
      error "read $overflow of [$category getMarkerCount] congestion markers"
    }
  }
}
if {!$found && [file exists $reports/11_functional_eco_congestion.rpt]} {
  file delete $reports/11_functional_eco_congestion.rpt
}
say "Incremental global route: [llength $rerouted] nets with changed pins, $overflow congested places, $blocked of them without a track"
set stale {}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    lappend stale [$net getName]
  }
}
if {[llength $stale] > 0} {
  error "the global router kept the old wires of [llength $stale] changed nets: [lrange $stale 0 9]"
}
set unguided {}
foreach net $rerouted {
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "the global router left [llength $unguided] changed nets without guides: [lrange $unguided 0 9]"
}
write_db $build_dir/11_eco_global_route.odb
# ECO_STOP_AT_GLOBAL_ROUTE ends the stage here, to judge a change at global
# route before a detailed route is started.
if {[info exists ::env(ECO_STOP_AT_GLOBAL_ROUTE)]} {
  close $report
  exit
}
if {$blocked > 0} {
  error "incremental global route led $blocked guides where there is no track ($reports/11_functional_eco_congestion.rpt)"
}
detailed_route -output_drc $reports/11_functional_eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
set rerouted [llength $rerouted]
say "Patch and repair added $new_cells cells, cut loose [dict size $swept] and rerouted $rerouted nets"

# ANTENNAS
# The diodes' nets are routed again by the global router, whose guides in
# the crowded column are marked congested unless congestion is allowed, and
# the detailed router then refuses them (DRT-0352 in a trial).
for {set round 0} {$round < 5 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
  detailed_route -output_drc $reports/11_functional_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
say "Antenna nets after $round rounds of repair: [check_antennas -report_file $reports/11_antennas.rpt]"

# HAND-OVER
# The dead cells are taken out, and the fill placed, in a session of its own
# (functional_eco_finish.tcl). Destroyed in this one, they left the
# legalizer's grid stale: filler placement left their sites empty, which the
# kit's deck read as NWell notches (NW.b), and one crashed the antenna
# repair in a trial.
set file [open $reports/11_functional_eco_swept.txt w]
dict for {name line} $swept {
  puts $file $line
}
close $file
set file [open $reports/11_functional_eco_swept_nets.txt w]
foreach name [dict keys $swept_nets] {
  puts $file $name
}
close $file

# New cells and their places, for the run record's picture
set file [open $reports/11_functional_eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    puts $file [format "%s %.2f %.2f %.2f %.2f" [plain [$inst getName]] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
}
close $file
close $report
write_db $build_dir/11_eco_routed.odb
