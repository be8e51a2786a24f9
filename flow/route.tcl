source flow/common.tcl
load_stage 4_cts
set ::clock_tree_built 1
read_sdc $flow_sdc

# global route with room left on the crowded lower layers
set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal3-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route

repair_antennas -iterations 5 -ratio_margin 30
check_antennas

detailed_route -output_drc $build_dir/5_route_drc.rpt -output_maze $build_dir/5_route_maze.log -verbose 1
check_antennas -report_file $build_dir/5_route_antenna.rpt
save_stage 5_route
