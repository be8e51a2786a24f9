source flow/common.tcl
source flow/scan_chains.tcl
source flow/clock_checks.tcl
load_stage 3_place
set block [ord::get_db_block]

# macros take their clock from an early branch of their own, so they leave the register tree here
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [sram_instances] {
  foreach term [$inst getITerms] {
    if {[string match *CLK [[$term getMTerm] getName]] && [$term getNet] eq $clock_net} {
      lappend macro_clock_pins $term
      $term disconnect
    }
  }
}

# register trees, eight sinks a leaf at most for the library's fanout limit
set_wire_parasitics
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buf_distance -apply_ndr none
set_propagated_clock [all_clocks]

# early macro branch: one buffer at the port, one a column, one a macro
proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $output
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [add_buffer clk_macro_root sg13g2_buf_16 $clock_net [to_um [$port_box xMin]] [to_um [$port_box yMin]]]
set columns [dict create]
foreach term $macro_clock_pins {
  set inst [$term getInst]
  dict lappend columns [[$inst getMaster] getName]:[expr {[lindex [$inst getLocation] 0]}] $term
}
set index 0
dict for {column terms} $columns {
  set first [[lindex $terms 0] getInst]
  set box [$first getBBox]
  set column_net [add_buffer clk_macro_column_$index sg13g2_buf_8 $root [to_um [$box xMin]] [to_um [$box yMax]]]
  set by_macro [dict create]
  foreach term $terms {
    dict lappend by_macro [[$term getInst] getName] $term
  }
  set macro_index 0
  dict for {name macro_terms} $by_macro {
    set box [[[lindex $macro_terms 0] getInst] getBBox]
    set macro_net [add_buffer clk_macro_${index}_$macro_index sg13g2_buf_4 $column_net \
      [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[to_um [$box yMin]] - 12.0}]]
    foreach term $macro_terms {
      $term connect $macro_net
    }
    incr macro_index
  }
  incr index
}
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the two clocks rise together at the block's pins, so the smaller axi_clk tree is delayed at its root
# until its registers see the clock when the clk registers do
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
for {set step 0} {$step < 24} {incr step} {
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  puts [format "clock balance: clk registers %.3f ns, axi_clk registers %.3f ns at slow" \
    [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]
  if {$gap < $clock_balance_step} break
  set cell [expr {$gap > 4 * $clock_balance_step ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
  insert_buffer -buffer_cell $cell -net [[$block findBTerm axi_clk] getNet] -buffer_name axi_clk_balance_$step \
    -location [list [expr {[to_um [$port_box xMin]] + 5.0 * $step}] [expr {[to_um [$port_box yMin]] - 20.0}]]
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_macro_lead $build_dir/4_cts_macro_lead.rpt

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage 4_cts
report_macro_lead $build_dir/4_cts_macro_lead.rpt
save_stage 4_cts
