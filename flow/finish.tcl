# Fill and final database of tpe
source flow/common.tcl
open_stage $build_dir/closed.odb
set ::clock_tree_built 1
read_flow_sdc

# Every row is filled, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and the DEF are written before any extraction, which would
# drop the router's patches
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Timing on the extracted wires, for the stage report only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
stage_report final
