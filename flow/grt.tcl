# Global routing of tpe, second session: every net routed on the tree that
# the first session (flow/grt_tree.tcl) sized, then repair
source flow/common.tcl
source flow/tree.tcl
open_stage $build_dir/grt_tree.odb
set ::clock_tree_built 1
read_flow_sdc
source flow/grt_setup.tcl
route_globally congestion.rpt
estimate_parasitics -global_routing
puts "tree after sizing on global-route wires:"
tree_report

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
