# Final database, DEF and netlist of the clock-raise ECO from its last round
source flow/common.tcl
open_stage $build_dir/eco$::env(ECO_ROUND).odb
check_placement -verbose

save_stage eco_final
write_def $build_dir/eco_final.def
write_verilog $build_dir/eco_final.v
