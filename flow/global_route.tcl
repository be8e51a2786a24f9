source flow/common.tcl
set ::clock_tree_built 1
load_stage 4_cts

# global route with room left on the crowded lower layers
set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal3-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -congestion_iterations 15 -allow_congestion -verbose
save_stage 5_1_global_route

estimate_parasitics -global_routing
report_stage 5_1_global_route
