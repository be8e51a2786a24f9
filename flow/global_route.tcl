source flow/common.tcl
set ::clock_tree_built 1
load_stage 4_cts

# global route with room left on the crowded lower layers
set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal3-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The macros' Metal4 is supply stripes and obstructions with 0.26 um slits between them, which
# global routing counts as free tracks. The wires put there shorted the stripes and the grid's
# Via4 arrays, so Metal4 is closed over every macro.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [sram_instances] {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -congestion_iterations 15 -allow_congestion -verbose
save_stage 5_1_global_route

# port budgets count from the tree's arrivals with wire delays, so the SDC is read again.
# Repair here is left out: with the routes' parasitics, repair_design and repair_timing made no
# pass in 25 minutes under incremental routing, and without it a second global route put the
# same detours back (run r2).
estimate_parasitics -global_routing
read_sdc $flow_sdc
report_stage 5_1_global_route
