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

# Hold endpoints as the extraction times them, before any repair. Repair times a net that it
# changes on placement estimates: in run r16's second round hold repair counted
# u_ratio.sample_lg[53] as mended and left its net as it was, and the extraction after the round
# still read -0.040 ns at fast.
set hold_short {}
if {[info exists ::env(ECO_HOLD_LEFTOVERS)]} {
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $eco_hold_margin] {
      lappend hold_short [get_full_name [$path_end pin]]
    }
  }
  set hold_short [lsort -unique $hold_short]
}

# Nets over the slew or load limit on the extraction, before any repair. Repair judges the nets
# that it would split on placement estimates, by which these are within the limits: run r20's
# last round found 196 slew and 129 load violations and inserted one buffer.
set electrical_short {}
if {[info exists ::env(ECO_HOLD_LEFTOVERS)]} {
  set report $build_dir/${stage}_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    dict set electrical_short [$net getName] [list $net [get_nets -of_objects $pin]]
  }
  close $file
}

set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal3-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Slew and load first, then setup and hold. The incremental route starts after them: repair
# inside it stopped with GRT-0703 on the database of the clock edits (run r12).
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin 0.0 -repair_tns $eco_repair_tns
repair_timing -hold -hold_margin $eco_hold_margin

# In the last round, each of those endpoints whose net the repairs left alone gets a delay cell
# in front of it, where setup has room for it
set inserted 0
set old_nets [dict get $before nets]
foreach name $hold_short {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "hold endpoint $name kept: not a cell pin"
    continue
  }
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  set pins [lsort [lmap other [$net getITerms] {string cat [[$other getInst] getName]/[[$other getMTerm] getName]}]]
  if {![dict exists $old_nets [$net getName]] || [dict get $old_nets [$net getName]] ne $pins} continue
  if {[get_property $pin slack_max] < $leftover_setup_room} {
    puts "hold endpoint $name kept: no setup room"
    continue
  }
  lassign [$term getAvgXY] found x y
  insert_buffer -buffer_cell $leftover_hold_cell -load_pins $pin -location [list [to_um $x] [to_um $y]] \
    -buffer_name hold_${stage}_$inserted -net_name hold_net_${stage}_$inserted
  incr inserted
}
puts "hold endpoints short on the extraction: [llength $hold_short], $inserted delay cells"

# Each of those nets that the repairs left alone gets a strong buffer at its driver, which then
# drives only the stub to it
set buffered 0
dict for {name nets} $electrical_short {
  lassign $nets net sta_net
  set pins [lsort [lmap other [$net getITerms] {string cat [[$other getInst] getName]/[[$other getMTerm] getName]}]]
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell $leftover_slew_cell -net $sta_net -location [list [to_um $x] [to_um $y]] \
    -buffer_name slew_${stage}_$buffered -net_name slew_net_${stage}_$buffered
  incr buffered
}
puts "nets over the slew or load limit on the extraction: [dict size $electrical_short], $buffered buffered at their driver"

add_macro_diodes $stage
set changed [legalize_changes $before]
report_macro_diodes $stage
report_stage ${stage}_repaired
save_stage ${stage}_repaired
global_route -start_incremental
reroute_changes $before $changed $stage
save_stage $stage
