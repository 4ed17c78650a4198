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

# The extraction reaches the timer only through the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
report_clock_latency

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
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
