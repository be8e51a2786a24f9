source flow/common.tcl
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
load_stage $input
set_propagated_clock [all_clocks]

# Slack, slew and load of the wires as routed, with sign-off's corner scaling. The placement
# estimate before it times the nets that a repair makes or changes: without it they had no
# wires at all, and in run r11 a hold buffer and a sg13g2_buf_1 on 0.6 pF went onto a path
# that then missed setup by 3.6 ns.
estimate_parasitics -placement
read_extraction $input
report_stage ${stage}_before
set before [layout_snapshot]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal3-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Slew and load first, then setup and hold. The incremental route starts after them: repair
# inside it stopped with GRT-0703 on the database of the clock edits (run r12).
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin 0.0 -repair_tns $eco_repair_tns
repair_timing -hold -hold_margin $eco_hold_margin

set changed [legalize_changes $before]
report_stage ${stage}_repaired
save_stage ${stage}_repaired
global_route -start_incremental
reroute_changes $before $changed $stage
save_stage $stage
