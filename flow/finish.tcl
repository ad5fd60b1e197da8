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

# Timing on the extracted wires, for the stage report only. The extraction
# is read back at both corners: timed straight after extract_parasitics, r8
# read +90.3 ps setup and -109.7 ps hold, where sign-off found -89.7 and -2.0.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
stage_report final
