source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route

set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal3-$max_route_layer

# The passes are capped, so that a route that does not converge still ends in a database:
# in run r2 every violation left after the fourth pass lay over a macro.
detailed_route -output_drc $build_dir/5_2_detail_route_drc.rpt -droute_end_iter $route_passes -verbose 1
save_stage 5_2_detail_route

# diodes where the routed wires break the ratio, then the router again on the nets they touch.
# At global routing the same repair rerouted 1,474 nets for over ten minutes a round, single-threaded.
repair_antennas -iterations 3 -ratio_margin 30
global_connect
check_placement
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter $antenna_route_passes -verbose 1
check_antennas -report_file $build_dir/5_route_antenna.rpt
save_stage 5_route
