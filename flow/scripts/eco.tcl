source [file dirname [info script]]/load.tcl

set clock_tree_built 1
load_stage 10_fill

# FINAL VIEWS
# The DEF is written beside the database, since the stream's technology file
# finds its LEFs relative to the DEF. Both go out before the extraction, which
# drops the router's patches.
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef
