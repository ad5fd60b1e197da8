# Global-route settings of tpe, read by both global-route sessions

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
proc route_globally {report} {
  global grt_congestion_iterations build_dir
  global_route -congestion_iterations $grt_congestion_iterations -allow_congestion \
    -congestion_report_file $build_dir/reports/$report -verbose
}
