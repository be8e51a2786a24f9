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

# Port budgets count from the mean clock arrival, which the SDC takes when it is read, so it is
# read again over the extraction. Read only before it, the SDC gave pix_data[56] +0.061 ns of hold
# at fast in run r14's second round and -0.056 ns when read again; sign-off read -0.063 ns on r13b.
read_sdc $flow_sdc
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

# A delay cell goes in front of each endpoint that hold repair leaves short (RSZ-0064), where
# setup has room for it
set leftovers {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    lappend leftovers [get_full_name [$path_end pin]]
  }
}
set inserted 0
foreach name [lsort -unique $leftovers] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin slack_max] < $leftover_setup_room} {
    puts "hold leftover $name kept: no pin or no setup room"
    continue
  }
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  lassign [[$inst findITerm [string range $name [expr {$split + 1}] end]] getAvgXY] found x y
  insert_buffer -buffer_cell $leftover_hold_cell -load_pins $pin -location [list [to_um $x] [to_um $y]] \
    -buffer_name ${stage}_hold_$inserted -net_name ${stage}_hold_net_$inserted
  incr inserted
}
puts "hold leftovers: [llength [lsort -unique $leftovers]] endpoints, $inserted delay cells"

set changed [legalize_changes $before]
report_stage ${stage}_repaired
save_stage ${stage}_repaired
global_route -start_incremental
reroute_changes $before $changed $stage
save_stage $stage
