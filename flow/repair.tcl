source flow/common.tcl
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires, extracted in a session of its own because extraction drops
# the router's patches from the database
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_stage 5_3_repair_before

set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal3-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# cells as routed, so that the nets of new, resized and moved cells can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# the round: slew and load first, then setup and hold, between the incremental route's start and end
global_route -start_incremental

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# wires of every net that touches a changed cell are rebuilt
set changed 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: $changed cells new, resized or moved, [dict size $dirty] nets to route again"
global_route -end_incremental

detailed_route -output_drc $build_dir/5_3_repair_drc.rpt -droute_end_iter $route_passes -verbose 1

# Diodes, then the router on the nets they touch. The route after the first round's diodes
# still broke the ratio on 18 nets in run r5, so a second round follows when needed.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas -ratio_margin 30
  global_connect
  detailed_route -output_drc $build_dir/5_3_repair_drc.rpt -droute_end_iter $antenna_route_passes -verbose 1
}
check_antennas -report_file $build_dir/5_3_repair_antenna.rpt

global_connect
check_placement
save_stage 5_3_repair

# Slack with the wires as routed. Extraction alone leaves the timer on the parasitics read at
# the start of the stage (run r6 reported the repair's own -3.147 ns), so they go through a SPEF.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_repair.spef
}
report_stage 5_3_repair
