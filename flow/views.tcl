# Hand-off views of tpe, one corner per session. With several corners
# loaded, every view would get the slow corner's clock-to-output.
source flow/common.tcl
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
open_stage $build_dir/final.odb [list $corner $kit_corner]
set ::clock_tree_built 1
set ::block_timing_model 1
read_sdc constraints/func.sdc
set views $build_dir/views
file mkdir $views

# Parasitics from the routed wires, with the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/tpe_$corner.spef
read_spef $views/tpe_$corner.spef

write_timing_model -library_name tpe_$corner -cell_name tpe $views/tpe_$corner.lib

# Abstract, netlist and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tpe.lef
  write_verilog $views/tpe.v
  set ::block_timing_model 0
  read_sdc constraints/func.sdc
  write_sdc $views/tpe.sdc
}
