# Detailed routing of tpe
source flow/common.tcl
source flow/router.tcl
open_stage $build_dir/grt.odb
set ::clock_tree_built 1
read_flow_sdc

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
with_router_gcells {
  detailed_route -droute_end_iter $drt_iterations -output_drc $build_dir/reports/route_drc.rpt -verbose 1
}

save_stage routed
