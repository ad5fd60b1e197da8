# Global routing of tpe, first session: the tree sized again on the router's
# wires (flow/tree.tcl), each pass legalized and routed incrementally. The
# sizing edits the database after its parasitics were estimated, and the
# resizer then refuses to repair in the same session (EST-0104, trials g17b
# and g17c), so every net is routed again, and repaired, in a session of its
# own (flow/grt.tcl).
source flow/common.tcl
source flow/tree.tcl
open_stage $build_dir/cts.odb
set ::clock_tree_built 1
read_flow_sdc
source flow/grt_setup.tcl
route_globally congestion_first.rpt

set block [ord::get_db_block]
set clock_roots [list [[[$block findBTerm clk] getNet] getName] [[[$block findBTerm reg_clk] getNet] getName]]
estimate_parasitics -global_routing
puts "tree ahead of sizing on global-route wires:"
tree_report
rebalance_on_global_route $clock_roots 8 6
check_placement -verbose
save_stage grt_tree
