# Global routing of tpe
source flow/common.tcl
open_stage $build_dir/cts.odb
set ::clock_tree_built 1
read_flow_sdc

# The tree's non-default rules are taken off. With overflow left, the router
# drops them one clock net at a time and repeats all its congestion
# iterations after each, which did not end at this size.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules taken off $ndr_nets clock nets"

# Layers and capacity. The NIC bands are routing obstructions on M7, so the
# router sees two thirds of that layer.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $grt_congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Repair on global-route parasitics
if {$grt_repair} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $repair_slew_margin_pct -max_utilization $repair_max_utilization
  if {$grt_repair_setup} {
    repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
  set_dont_use $hold_cells
  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_incremental.rpt
}

estimate_parasitics -global_routing
stage_report grt
save_stage grt
