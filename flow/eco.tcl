source flow/common.tcl
load_stage 6_final
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# parasitics from the sign-off run when there is one
foreach corner {slow fast} {
  set spef build/signoff/larch_hdrc/parasitics/$corner.spef
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
  }
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal3-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the round: edits or repair between the incremental route's start and end
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
} else {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/7_eco_drc.rpt
repair_antennas -iterations 3 -ratio_margin 30
detailed_route -output_drc $build_dir/7_eco_drc.rpt
filler_placement $fill_cells
global_connect
check_placement

save_stage 7_eco
write_def $build_dir/7_eco.def
