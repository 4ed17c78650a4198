proc fail {message} {
  puts "model_timing: FAIL: $message"
  exit 1
}

foreach name {VIEW MODE CORNER TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF PARTITION_LIB} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set view $::env(VIEW)
if {$view ni {flat model}} {
  fail "VIEW is $view, not flat or model"
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  fail "CORNER is $corner, not slow or fast"
}
set reports [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks/model_timing"}]
file mkdir $reports
set sdc constraints/cdr_top.$mode.sdc
if {![file exists $sdc]} {
  fail "no constraints $sdc"
}

# INPUTS
# The flat session writes what it read into its slack file, and the model
# session refuses a file of other inputs.
set names [list "{corner}" $corner "{corner_name}" [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]]
set inputs [list $mode $corner]
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
  set path [string map $names $::env($name)]
  if {![file exists $path]} {
    fail "no file $path"
  }
  lappend inputs [file normalize $path] [file mtime $path] [file size $path]
}
set partition_lib [string map $names $::env(PARTITION_LIB)]
set slack_file $reports/${view}_${mode}_$corner.tsv
set flat_file $reports/flat_${mode}_$corner.tsv

# FLAT SLACKS
if {$view eq "model"} {
  if {![file exists $flat_file]} {
    fail "no flat slacks $flat_file, run the flat view first"
  }
  set file [open $flat_file]
  set flat_lines [split [string trim [read $file]] "\n"]
  close $file
  set flat_inputs ""
  set flat_means {}
  set flat_references {}
  set flat {}
  foreach line $flat_lines {
    if {[regexp {^# (inputs|means|references) (.*)$} $line -> field value]} {
      set flat_$field $value
      continue
    }
    if {[string match "#*" $line] || [string match "instance\t*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 7 || [lindex $fields 2] ni {input output}} {
      fail "unreadable line in $flat_file: $line"
    }
    foreach slack [list [lindex $fields 3] [lindex $fields 5]] {
      if {![string is double -strict $slack] && $slack ni {INF CLOCK}} {
        fail "unreadable slack in $flat_file: $line"
      }
    }
    dict set flat [lindex $fields 0]/[lindex $fields 1] [lrange $fields 2 end]
  }
  if {$flat_inputs ne $inputs} {
    fail "$flat_file was written from other inputs, run the flat view first"
  }
  if {![dict size $flat]} {
    fail "no partition pin in $flat_file"
  }
}

if {$view eq "flat"} {

  # FLAT
  source [file join [file dirname [info script]] read_flat.tcl]

} else {

  # MODEL
  if {![file exists $partition_lib]} {
    fail "no file $partition_lib"
  }

  # A model of another corner would pass its own arcs off as this one's.
  set file [open $partition_lib]
  set text [read $file 4000]
  close $file
  if {![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature] ||
      ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
    fail "no nominal conditions in $partition_lib"
  }
  lassign [dict get {slow {125 1.08} fast {-40 1.32}} $corner] corner_temperature corner_voltage
  if {$temperature != $corner_temperature || $voltage != $corner_voltage} {
    fail "$partition_lib is for $voltage V and $temperature C, not the $corner corner"
  }

  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/ihp-sg13g2"}]
  set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  lassign [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner] \
    cell_condition sram_condition
  set libraries [list $platform/lib/sg13g2_stdcell_$cell_condition.lib \
    $sram_libs/RM_IHPSG13_2P_256x16_c2_bm_bist_$sram_condition.lib \
    $sram_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_condition.lib $partition_lib]
  foreach library $libraries {
    if {![file exists $library]} {
      fail "no file $library"
    }
    read_liberty $library
  }
  if {[get_lib_cells -quiet */cdr_partition] eq ""} {
    fail "no cell cdr_partition in $partition_lib"
  }

  read_verilog $::env(TOP_NETLIST)
  if {![link_design cdr_top]} {
    fail "cdr_top did not link"
  }
  set partitions [get_cells -quiet -filter "ref_name == cdr_partition" *]
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] instances of cdr_partition in $::env(TOP_NETLIST), expected 4"
  }
  read_spef [string map $names $::env(TOP_SPEF)]

  # As in read_flat.tcl, a driver without parasitics is allowed only where
  # nothing loads it.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no parasitic annotation report"
  }
  set loaded {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0} {
    fail "[llength $loaded] loaded drivers have no parasitics: [lrange $loaded 0 4]"
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk_core] period]
set limit [expr {0.02 * $period}]

# Port budgets count from the register nearest the mean clock arrival. The
# model view finds it among the top's registers and the partitions' clock
# pins, the flat view among all registers, so each view keeps its own and
# the difference is part of the gap.
set means {}
foreach clock [all_clocks] {
  dict set means [get_full_name $clock] [mean_clock_arrival $clock]
}
set references {}
foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock pin
  dict set references $clock $pin
}

# PIN SLACKS
# The model is timed at its own pins. Flat, a partition input is timed at its
# leaf loads inside the partition, and an output at its leaf loads outside,
# since every path through those loads crosses the pin.
proc leaf_pins {pin instance where} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[get_property $other is_hierarchical]} {
      continue
    }
    if {[string match "$instance/*" [get_full_name $other]] == ($where eq "inside")} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

# The worst path's pins run back from the pin to the clock source. Its start
# is the first register clock pin on the way, or else the input port.
proc startpoint {pin side} {
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL"} {
    return "-"
  }
  set pins [$path pins]
  foreach other $pins {
    if {[get_property $other is_register_clock]} {
      return [get_full_name $other]
    }
  }
  return [get_full_name [lindex $pins end]]
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return [list INF -]
  }
  return [list $slack [startpoint $pin $side]]
}

proc crossing_slack {pin instance direction side} {
  set worst [list INF -]
  foreach other [leaf_pins $pin $instance [expr {$direction eq "input" ? "inside" : "outside"}]] {
    if {[get_property $other direction] ne "input"} {
      continue
    }
    set slack [pin_slack $other $side]
    if {[lindex $slack 0] ne "INF" && ([lindex $worst 0] eq "INF" || [lindex $slack 0] < [lindex $worst 0])} {
      set worst $slack
    }
  }
  return $worst
}

set rows {}
foreach partition $partitions {
  set instance [get_full_name $partition]
  foreach pin [get_pins -of_objects $partition] {
    set outside [leaf_pins $pin $instance outside]
    if {![llength $outside]} {
      continue
    }
    set direction [get_property $pin direction]
    set row [list $instance [string range [get_full_name $pin] [string length $instance/] end] $direction]

    # A clock pin carries the slack of every path its registers launch,
    # inside ones too, so it is listed and left out.
    set clocked 0
    foreach other $outside {
      if {[llength [get_property $other clocks]]} {
        set clocked 1
      }
    }
    if {$clocked} {
      lappend rows [concat $row CLOCK - CLOCK -]
      continue
    }
    foreach side {max min} {
      if {$view eq "model"} {
        lappend row {*}[pin_slack $pin $side]
      } else {
        lappend row {*}[crossing_slack $pin $instance $direction $side]
      }
    }
    lappend rows $row
  }
}

set file [open $slack_file w]
puts $file "# view $view"
puts $file "# inputs $inputs"
puts $file "# means $means"
puts $file "# references $references"
puts $file "instance\tpin\tdirection\tsetup_ns\tsetup_from\thold_ns\thold_from"
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file
puts "model_timing: $view $mode $corner  [llength $rows] partition pins in $slack_file"
if {$view eq "flat"} {
  exit 0
}

# MATCH
set model {}
foreach row $rows {
  dict set model [lindex $row 0]/[lindex $row 1] [lrange $row 2 end]
}
set missing {}
foreach key [dict keys $flat] {
  if {![dict exists $model $key]} {
    lappend missing $key
  }
}
set extra {}
foreach key [dict keys $model] {
  if {![dict exists $flat $key]} {
    lappend extra $key
  }
}
if {[llength $missing] || [llength $extra]} {
  fail "pins differ, flat only: [lrange $missing 0 4] ([llength $missing]), model only: [lrange $extra 0 4] ([llength $extra])"
}

# GAPS
# The gap is the model's slack less the flat slack, so a positive gap is
# optimism. A check the model drops where the flat view has one is infinite
# optimism.
set table {}
set counts {setup,compared 0 hold,compared 0 setup,unconstrained 0 hold,unconstrained 0 setup,model_only 0 hold,model_only 0}
set worst {}
set failures {}
set clock_pins {}
foreach key [lsort -dictionary [dict keys $model]] {
  lassign [dict get $model $key] direction model_setup model_setup_from model_hold model_hold_from
  lassign [dict get $flat $key] flat_direction flat_setup flat_setup_from flat_hold flat_hold_from
  if {$direction ne $flat_direction} {
    fail "$key is an $direction in the model and an $flat_direction flat"
  }
  if {"CLOCK" in [list $model_setup $flat_setup]} {
    if {$model_setup ne $flat_setup} {
      fail "$key carries a clock in one view only"
    }
    lappend clock_pins $key
    continue
  }
  set row [list $key $direction]
  set largest -1e30
  foreach check {setup hold} {
    set model_slack [set model_$check]
    set flat_slack [set flat_$check]
    if {$model_slack eq "INF" && $flat_slack eq "INF"} {
      dict incr counts $check,unconstrained
      lappend row INF INF -
      continue
    }
    if {$flat_slack eq "INF"} {
      dict incr counts $check,model_only
      lappend row $model_slack INF -
      continue
    }
    dict incr counts $check,compared
    if {$model_slack eq "INF"} {
      lappend failures [list 1e30 "$check at $key: the model does not time it, flat slack $flat_slack ns"]
      lappend row INF $flat_slack INF
      set largest 1e30
      continue
    }
    set gap [expr {$model_slack - $flat_slack}]
    lappend row $model_slack $flat_slack $gap
    set largest [expr {max($largest, $gap)}]
    set entry [list $gap $key $model_slack $flat_slack [set model_${check}_from] [set flat_${check}_from]]
    if {![dict exists $worst $check,optimistic] || $gap > [lindex [dict get $worst $check,optimistic] 0]} {
      dict set worst $check,optimistic $entry
    }
    if {![dict exists $worst $check,pessimistic] || $gap < [lindex [dict get $worst $check,pessimistic] 0]} {
      dict set worst $check,pessimistic $entry
    }
    if {$gap > $limit} {
      lappend failures [list $gap [format "%s at %s: model %.3f ns, flat %.3f ns, %.3f ns optimistic" \
        $check $key $model_slack $flat_slack $gap]]
    }
  }
  lappend table [concat $row $largest]
}
foreach check {setup hold} {
  if {[dict get $counts $check,compared] == 0} {
    fail "no $check check to compare at any partition pin"
  }
}

# REPORT
set report $reports/${mode}_$corner.rpt
set file [open $report w]
puts $file "Partition model against flat timing, $mode mode, $corner corner"
puts $file "Model: $partition_lib"
puts $file [format "Limit: %.3f ns of optimism, 2%% of the %.2f ns period of clk_core" $limit $period]
puts $file ""
puts $file "Mean clock arrival at the registers and the reference register of the port budgets:"
puts $file [format "  %-9s %9s %9s %9s  %s" clock "model ns" "flat ns" "difference" "reference pins, model and flat"]
dict for {clock mean} $means {
  if {[dict exists $flat_means $clock]} {
    set flat_mean [dict get $flat_means $clock]
    set pins {}
    foreach source [list $references $flat_references] {
      lappend pins [expr {[dict exists $source $clock] ? [dict get $source $clock] : "-"}]
    }
    puts $file [format "  %-9s %9.3f %9.3f %9.3f  %s" $clock $mean $flat_mean [expr {$mean - $flat_mean}] [join $pins ", "]]
  }
}
puts $file ""
puts $file [format "%-6s %8s %13s %10s  %-44s %s" check compared unconstrained "model only" "worst optimistic gap (ns)" "worst pessimistic gap (ns)"]
foreach check {setup hold} {
  set text {}
  foreach bound {optimistic pessimistic} {
    if {[dict exists $worst $check,$bound]} {
      lassign [dict get $worst $check,$bound] gap key
      lappend text [format "%7.3f %s" $gap $key]
    } else {
      lappend text "-"
    }
  }
  puts $file [format "%-6s %8d %13d %10d  %-44s %s" $check [dict get $counts $check,compared] \
    [dict get $counts $check,unconstrained] [dict get $counts $check,model_only] {*}$text]
}
puts $file ""
puts $file "Clock pins, left out: [join $clock_pins {, }]"
puts $file ""
puts $file "Start of the worst path through each pin above, in the model and flat:"
foreach check {setup hold} {
  foreach bound {optimistic pessimistic} {
    if {[dict exists $worst $check,$bound]} {
      lassign [dict get $worst $check,$bound] gap key model_slack flat_slack model_from flat_from
      puts $file [format "  %-5s %-11s %s: model %.3f ns from %s, flat %.3f ns from %s" \
        $check $bound $key $model_slack $model_from $flat_slack $flat_from]
    }
  }
}
puts $file ""
puts $file "Slacks in ns, the most optimistic pin first:"
puts $file [format "%-40s %-6s %9s %9s %9s %9s %9s %9s" pin dir "setup mdl" flat gap "hold mdl" flat gap]
foreach row [lsort -real -decreasing -index end $table] {
  set cells {}
  foreach value [lrange $row 2 7] {
    if {[string is double -strict $value]} {
      set value [format "%.3f" $value]
    }
    lappend cells $value
  }
  puts $file [format "%-40s %-6s %9s %9s %9s %9s %9s %9s" [lindex $row 0] [lindex $row 1] {*}$cells]
}
set failures [lmap failure [lsort -real -decreasing -index 0 $failures] { lindex $failure 1 }]
foreach failure $failures {
  puts $file "FAIL: $failure"
}
close $file

# VERDICT
foreach check {setup hold} {
  foreach bound {optimistic pessimistic} {
    if {[dict exists $worst $check,$bound]} {
      lassign [dict get $worst $check,$bound] gap key model_slack flat_slack
      puts [format "model_timing: %s %s %-5s worst %-11s gap %7.3f ns at %s (model %.3f, flat %.3f)" \
        $mode $corner $check $bound $gap $key $model_slack $flat_slack]
    }
  }
  puts [format "model_timing: %s %s %-5s %d pins compared, %d unconstrained in both views, %d timed by the model alone" \
    $mode $corner $check [dict get $counts $check,compared] [dict get $counts $check,unconstrained] \
    [dict get $counts $check,model_only]]
}
puts "model_timing: table in $report"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] {
    puts "model_timing: FAIL: $failure"
  }
  if {[llength $failures] > 10} {
    puts "model_timing: FAIL: [expr {[llength $failures] - 10}] more in $report"
  }
  exit 1
}
puts "model_timing: PASS"
