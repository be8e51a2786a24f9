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

# Register trunk. Rooted at the north pin, the register tree's upper branches crossed the macro
# field, where their buffers were legalized into the channels and routed round the macros, so the
# routed tree spread the register arrivals over 3.2 ns (run r6). The trunk instead runs down the
# gap under the pin to a root at the top of the band, and the registers above the band get a root
# of their own on the trunk's first net, where the tree builder balances the two.
proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $output
}

# macro columns and the top of the band
set band_top 1e9
set spans {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set band_top [expr {min($band_top, [to_um [$box yMin]])}]
  lappend spans [list [to_um [$box xMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
set band_top [expr {$band_top - $macro_halo_y}]
set columns {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span x1 x2 top
  if {[llength $columns] && $x1 <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], $x2)}]
    lset columns end 2 [expr {max([lindex $columns end 2], $top)}]
  } else {
    lappend columns $span
  }
}

# the gap nearest the pin
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [to_um [$port_box xMin]]
set gap {}
for {set i 1} {$i < [llength $columns]} {incr i} {
  lassign [lindex $columns [expr {$i - 1}]] west_start west_edge west_top
  lassign [lindex $columns $i] east_edge east_end east_top
  set middle [expr {($west_edge + $east_edge) / 2}]
  if {![llength $gap] || abs($middle - $port_x) < abs([lindex $gap 0] - $port_x)} {
    set gap [list $middle $west_edge $east_edge $west_top $east_top]
  }
}
lassign $gap gap_x west_edge east_edge west_top east_top
puts [format "register trunk: gap %.1f to %.1f um, band top %.1f um" $west_edge $east_edge $band_top]

# sinks split at the top of the band
set band_net [odb::dbNet_create $block clk_band]
$band_net setSigType CLOCK
set upper_net [odb::dbNet_create $block clk_upper]
$upper_net setSigType CLOCK
set band_sinks 0
set upper_sinks 0
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  set y [to_um [lindex [$inst getLocation] 1]]
  $term disconnect
  if {$y > $band_top} {
    $term connect $upper_net
    incr upper_sinks
  } else {
    $term connect $band_net
    incr band_sinks
  }
}
puts "register trunk: $band_sinks sinks in the band, $upper_sinks above"

# Repeaters down to the top of the lower column beside the gap, where the halos leave no site.
# From there one wire runs down the gap to the band root.
set strip_y [expr {[to_um [[$block getCoreArea] yMax]] - 20.0}]
if {$west_top < $east_top} {
  set low_x [expr {$west_edge - 12.0}]
  set low_y [expr {$west_top + $macro_halo_y + 4.0}]
} else {
  set low_x [expr {$east_edge + 2.0}]
  set low_y [expr {$east_top + $macro_halo_y + 4.0}]
}
set net [add_buffer clk_trunk_0 sg13g2_buf_16 $clock_net $port_x $strip_y]
set first_net $net
set y $strip_y
set index 1
while {$y - $low_y > $trunk_step} {
  set y [expr {$y - $trunk_step}]
  set net [add_buffer clk_trunk_$index sg13g2_buf_16 $net $low_x $y]
  incr index
}
set net [add_buffer clk_trunk_$index sg13g2_buf_16 $net $low_x $low_y]

set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_band_root]
[$root findITerm A] connect $net
[$root findITerm X] connect $band_net
$root setLocation [um [expr {$gap_x - 5.0}]] [um [expr {$band_top - 15.0}]]
$root setPlacementStatus PLACED
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_upper_root]
[$root findITerm A] connect $first_net
[$root findITerm X] connect $upper_net
$root setLocation [um [expr {$port_x - 20.0}]] [um [expr {$strip_y - 15.0}]]
$root setPlacementStatus PLACED
detailed_placement

# register trees, eight sinks a leaf at most for the library's fanout limit
set_wire_parasitics
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buf_distance -apply_ndr none -obstruction_aware
set_propagated_clock [all_clocks]

# A tree buffer whose driver and loads are all in the band can still be put over the macro field,
# where it is legalized into a channel and routed round the macros. In run r25 a first-level
# buffer went 520 um north into the channel between line macros 0 and 1, its net was routed over
# 2.9 mm with 0.8 ns of slew, and its registers came up to 0.73 ns after the mean arrival at
# sign-off, past the port-skew bar. Such buffers go back to the mean place of their pins.
set returned 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  if {[to_um [lindex [$inst getLocation] 1]] <= $band_top} continue
  set points {}
  foreach term [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]] {
    if {[$term getInst] ne $inst} {
      lappend points [[$term getInst] getLocation]
    }
  }
  set ys [lmap point $points {to_um [lindex $point 1]}]
  if {[tcl::mathfunc::max {*}$ys] > $band_top} continue
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  puts [format "band tree: %s from y %.1f to %.1f %.1f um" [$inst getName] [to_um [lindex [$inst getLocation] 1]] \
    [to_um $x] [to_um $y]]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  incr returned
}
if {$returned > 0} {
  detailed_placement
}

# The tree left up to 1 ns of wire delay on single long leaf wires, which clocked the pixel input
# flops at the south edge 0.65 ns after the mean (run r3), so long clock wires get repeaters.
estimate_parasitics -placement
repair_clock_nets

# early macro branch: a buffer at the port, repeaters along the control strip to each macro column,
# and down each column a repeater in the channel under every macro, which also drives that macro's leaf.
# The clock wires are too resistive to cross the die unbuffered (about 3 ns over 2 mm at slow).
set core [$block getCoreArea]
set strip_y [expr {[to_um [$core yMax]] - 20.0}]
set root_x [to_um [$port_box xMin]]
set root [add_buffer clk_macro_root sg13g2_buf_16 $clock_net $root_x $strip_y]

set columns [dict create]
foreach term $macro_clock_pins {
  set inst [$term getInst]
  set box [$inst getBBox]
  dict lappend columns [[$inst getMaster] getName]:[$box xMin] $term
}

# trunk repeaters: west and east of the port, nearest column first
set repeater_step 450.0
set trunk_index 0
foreach side {west east} {
  set sorted {}
  dict for {column terms} $columns {
    set box [[[lindex $terms 0] getInst] getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {($side eq "west") == ($x < $root_x)} {
      lappend sorted [list [expr {abs($x - $root_x)}] $x $column]
    }
  }
  set net $root
  set here $root_x
  foreach entry [lsort -real -index 0 $sorted] {
    lassign $entry distance x column
    while {abs($x - $here) > $repeater_step} {
      set here [expr {$x < $here ? $here - $repeater_step : $here + $repeater_step}]
      set net [add_buffer clk_macro_trunk_$trunk_index sg13g2_buf_16 $net $here $strip_y]
      incr trunk_index
    }
    dict set column_feed $column [list $net $x]
  }
}

# column chains, top macro first
set column_index 0
dict for {column terms} $columns {
  lassign [dict get $column_feed $column] net x
  set by_macro [dict create]
  foreach term $terms {
    dict lappend by_macro [[$term getInst] getName] $term
  }
  set order {}
  dict for {name macro_terms} $by_macro {
    lappend order [list [to_um [[[[lindex $macro_terms 0] getInst] getBBox] yMin]] $name]
  }
  set net [add_buffer clk_macro_column_$column_index sg13g2_buf_16 $net $x $strip_y]
  set macro_index 0
  foreach entry [lsort -real -decreasing -index 0 $order] {
    lassign $entry bottom name
    set repeater [add_buffer clk_macro_${column_index}_$macro_index sg13g2_buf_8 $net $x [expr {$bottom - 20.0}]]
    set leaf [add_buffer clk_macro_leaf_${column_index}_$macro_index sg13g2_buf_4 $repeater $x [expr {$bottom - 12.0}]]
    foreach term [dict get $by_macro $name] {
      $term connect $leaf
    }
    set net $repeater
    incr macro_index
  }
  incr column_index
}
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# leaf buffers that clock their registers early against the tree's late arrivals get repeaters
# ahead of them, round by round, until each leaf is within a step of the target quantile
proc balance_leaves {clock} {
  set block [ord::get_db_block]
  set inserted 0
  for {set round 0} {$round < $::skew_rounds} {incr round} {
    estimate_parasitics -placement
    set times {}
    set leaves [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies $::sram_masters] $clock] {
      set time [sta::time_sta_ui [dict get $corners slow]]
      lappend times $time
      set term [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
      if {$term ne "NULL"} {
        dict lappend leaves [[$term getNet] getName] $time
      }
    }
    if {$round == 0} {
      set times [lsort -real $times]
      set target [lindex $times [expr {int($::skew_quantile * ([llength $times] - 1))}]]
    }
    set count 0
    dict for {name leaf_times} $leaves {
      set net [$block findNet $name]
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} continue
      set mean [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}]
      if {$target - $mean < $::skew_step} continue
      lassign [$driver getLocation] x y
      set output [add_buffer clk_skew_${clock}_$inserted $::skew_buffer [[$driver findITerm A] getNet] [to_um $x] [to_um $y]]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $output
      incr inserted
      incr count
    }
    puts [format "skew balance: %s round %d, target %.3f ns at slow, %d repeaters" $clock $round $target $count]
    if {$count == 0} break
  }
  detailed_placement
  estimate_parasitics -placement
}
balance_leaves clk

# the two clocks rise together at the block's pins, so the smaller axi_clk tree is delayed at its root
# until its registers see the clock when the clk registers do
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
for {set step 0} {$step < 24} {incr step} {
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  puts [format "clock balance: clk registers %.3f ns, axi_clk registers %.3f ns at slow" \
    [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]
  if {$gap < $clock_balance_step} break
  set cell [expr {$gap > 4 * $clock_balance_step ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
  insert_buffer -buffer_cell $cell -net [[[$block findBTerm axi_clk] getNet] getName] -buffer_name axi_clk_balance_$step \
    -location [list [expr {[to_um [$port_box xMin]] + 5.0 * $step}] [expr {[to_um [$port_box yMin]] - 20.0}]]
  estimate_parasitics -placement
}
detailed_placement

# The macro branch is short against the register tree, so the macros led their capture flops by
# 2.7 ns (run r8) and their address and write paths lost that time. Delay cells at the branch's
# root bring the lead down to its target.
set macro_root [$block findInst clk_macro_root]
for {set step 0} {$step < 24} {incr step} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set excess [expr {[report_macro_lead $build_dir/4_cts_macro_lead.rpt 1] - $macro_lead_target}]
  puts [format "macro branch: lead %.3f ns over its target at slow" $excess]
  if {$excess < $clock_balance_step} break
  set cell [expr {$excess > 4 * $clock_balance_step ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
  lassign [$macro_root getLocation] x y
  set output [add_buffer clk_macro_delay_$step $cell [[$macro_root findITerm A] getNet] [expr {[to_um $x] - 5.0 * ($step + 1)}] [to_um $y]]
  [$macro_root findITerm A] disconnect
  [$macro_root findITerm A] connect $output
}
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_macro_lead $build_dir/4_cts_macro_lead.rpt
save_stage 4_1_cts_tree

# diodes at the macro pins go in ahead of repair, which then counts their load and fanout
add_macro_diodes 4_cts
estimate_parasitics -placement

# the tree step moves clock gates, up to 1.5 mm from the logic that drives their enables,
# so slew and load are repaired again
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# as after placement, the rebuffer chains go and sizing finishes: in run r5 a chain of 35
# rebuffer cells on rate control's bucket path was the worst path at sign-off (-4.347 ns)
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
report_macro_diodes 4_cts

estimate_parasitics -placement
report_stage 4_cts
set lead [report_macro_lead $build_dir/4_cts_macro_lead.rpt]
save_stage 4_cts

# a short lead stops the flow here, and make then removes the database
if {$lead < $macro_clock_lead} {
  error "macro clock lead [format %.3f $lead] ns is short of $macro_clock_lead ns"
}
