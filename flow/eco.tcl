source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires from the sign-off run, one file a corner
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff/full"}]
foreach corner {slow fast} {
  set spef $signoff_out/parasitics/[string map {stdcell_ {}} [lindex $corner_suffix($corner) 0]].spef
  if {![file exists $spef]} {
    error "no parasitics $spef: the ECO needs a sign-off run of the routed database"
  }
  read_spef -corner $corner $spef
}
report_stage 7_eco_before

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
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
} else {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin 0.0 -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
}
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
puts "eco: $changed cells new, resized or moved, [dict size $dirty] nets to route again"
global_route -end_incremental

detailed_route -output_drc $build_dir/7_eco_drc.rpt -droute_end_iter $route_passes -verbose 1
repair_antennas -iterations 3 -ratio_margin 30
global_connect
detailed_route -output_drc $build_dir/7_eco_drc.rpt -droute_end_iter $antenna_route_passes -verbose 1
check_antennas -report_file $build_dir/7_eco_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement

# wires as routed: on run r5 the estimate from the incremental global route read -8.07 ns of setup
# slack where extraction read -1.08 ns
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 7_eco
save_stage 7_eco
write_def $build_dir/7_eco.def
write_verilog $build_dir/7_eco.v
