source [file dirname [info script]]/load.tcl

# One corner a session: with several loaded, the fast model would carry the
# slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set views $build_dir/views
file mkdir $views

read_libraries $corner
read_db $build_dir/final.odb
set_dont_use $::env(DONT_USE_CELLS)

# The model must not include the SDC's driving cells, which write_timing_model
# would count into every arc, the clock's included.
set ::env(PORT_DRIVERS) 0
set clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The extraction reaches the timer only through the SPEF. Capacitance is
# scaled to the corner, by 1.12 at slow and 0.88 at fast.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set capacitance_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $capacitance_factor -gndc_factor $capacitance_factor
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
report_clock_latency

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# INPUT CHECKS
# write_timing_model measures without the derates and with an ideal edge at
# every input. The top derates the model's arcs but not its setup and hold
# values, and drives each input with a real edge, which the model limits to
# 0.5 ns by a max_transition on the pin. So every input's setup value is
# raised by what the derates and a 0.5 ns edge cost the paths behind it, and
# its hold value by what the derates cost. An ideal edge is the worst case for
# hold.
set edge_budget 0.5
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}

proc input_slacks {inputs kind} {
  set slacks {}
  foreach port $inputs {
    set paths [find_timing_paths -from $port -path_delay $kind -group_path_count 1]
    if {[llength $paths] > 0} {
      dict set slacks [get_full_name $port] [get_property [lindex $paths 0] slack]
    }
  }
  return $slacks
}

proc set_derates {early late} {
  set_timing_derate -early $early -cell_delay
  set_timing_derate -late $late -cell_delay
  set_timing_derate -early $early -net_delay
  set_timing_derate -late $late -net_delay
}

set_input_transition $edge_budget $inputs
set setup_derated [input_slacks $inputs max]
set_input_transition 0.0 $inputs
set hold_derated [input_slacks $inputs min]
set_derates 1.0 1.0
set setup_plain [input_slacks $inputs max]
set hold_plain [input_slacks $inputs min]
set_derates 0.95 1.05

set added {}
dict for {name slack} $setup_plain {
  dict set added $name setup [expr {[dict exists $setup_derated $name] ? \
    max(0.0, $slack - [dict get $setup_derated $name]) : 0.0}]
}
dict for {name slack} $hold_plain {
  dict set added $name hold [expr {[dict exists $hold_derated $name] ? \
    max(0.0, $slack - [dict get $hold_derated $name]) : 0.0}]
}

set input_names [lmap port $inputs {get_full_name $port}]
set liberty $views/${design}_$corner.lib
set file [open $liberty]
set lines [split [read $file] "\n"]
close $file
set patched {}
set pin ""
set check ""
set count 0
foreach line $lines {
  if {[regexp {^(\s*)pin\("?([^")]+)"?\)} $line -> indent pin]} {
    set check ""
    if {$pin in $input_names} {
      lappend patched $line "$indent  max_transition : $edge_budget;"
      continue
    }
  } elseif {[regexp {timing_type : (setup|recovery)_rising;} $line]} {
    set check setup
  } elseif {[regexp {timing_type : (hold|removal)_rising;} $line]} {
    set check hold
  } elseif {[regexp {timing_type :} $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
    if {![dict exists $added $pin $check]} {
      error "no $check path behind partition input $pin"
    }
    set line [format "%s%.5f%s" $head [expr {$value + [dict get $added $pin $check]}] $tail]
    incr count
  }
  lappend patched $line
}
set file [open $liberty w]
puts -nonewline $file [join $patched "\n"]
close $file
set most {setup 0.0 hold 0.0}
dict for {name figures} $added {
  dict for {check value} $figures {
    dict set most $check [expr {max([dict get $most $check], $value)}]
  }
}
puts [format "Raised %d setup and hold values, setup by up to %.3f ns, hold by up to %.3f ns" \
  $count [dict get $most setup] [dict get $most hold]]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # PIN ANTENNA AREAS
  # The abstract carries no antenna values, so the top could not see the gates
  # behind the partition's inputs, nor the diodes and drivers that protect them.
  # Each pin gets the gate and diffusion areas of the cells on its net, from the
  # cell library's LEF.
  set cell_areas {}
  set file [open $::env(SC_LEF)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      continue
    }
    if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind area]} {
      dict set cell_areas $macro $pin $kind [expr {[dict exists $cell_areas $macro $pin $kind] ? \
        [dict get $cell_areas $macro $pin $kind] + $area : $area}]
    }
  }
  close $file

  set pin_areas {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set macro [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $cell_areas $macro $pin GATE]} {
        set gate [expr {$gate + [dict get $cell_areas $macro $pin GATE]}]
      }
      if {[dict exists $cell_areas $macro $pin DIFF]} {
        set diff [expr {$diff + [dict get $cell_areas $macro $pin DIFF]}]
      }
    }
    dict set pin_areas [$bterm getName] [list $gate $diff]
  }

  set file [open $views/$design.lef]
  set lines [split [read $file] "\n"]
  close $file
  set annotated {}
  set unprotected {}
  set pin ""
  foreach line $lines {
    lappend annotated $line
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^    USE (SIGNAL|CLOCK) ;} $line]} {
      if {![dict exists $pin_areas $pin]} {
        error "no net behind partition pin $pin"
      }
      lassign [dict get $pin_areas $pin] gate diff
      if {$gate > 0} {
        lappend annotated [format "    ANTENNAGATEAREA %.4f ;" $gate]
      }
      if {$diff > 0} {
        lappend annotated [format "    ANTENNADIFFAREA %.4f ;" $diff]
      } else {
        lappend unprotected $pin
      }
      set pin ""
    }
  }
  set file [open $views/$design.lef w]
  puts -nonewline $file [join $annotated "\n"]
  close $file
  puts "Antenna areas written for [dict size $pin_areas] pins, [llength $unprotected] without diffusion: $unprotected"
}
