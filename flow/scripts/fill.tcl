source [file dirname [info script]]/load.tcl

set clock_tree_built 1
load_stage 9_route

set reports $build_dir/reports
file mkdir $reports

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage 10_fill

# PARASITICS
# The extraction reaches the timer only through the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/10_fill.spef
read_spef $build_dir/10_fill.spef

# REPORTS
set report $reports/10_final_timing.rpt
report_clock_skew > $report
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 3 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 3 >> $report
}
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew
report_design_area
