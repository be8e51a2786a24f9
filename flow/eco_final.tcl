source flow/common.tcl
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
load_stage $input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The extraction alone times this stage. With placement estimates in force, a moved or resized
# cell's nets are timed on their estimates, which for the ratio unit's carry chain read 1.9 ns of
# slack where the extraction reads -0.20 ns (run r20b).
read_extraction $input
read_sdc $flow_sdc
report_stage ${stage}_before
set before [layout_snapshot]

# Everything below is measured on the extraction before the first edit.

# TopMetal1 landing pads over a macro, merged where they overlap across, since there only
# TopMetal1 crosses the macro and a pad closes it
set macro_boxes {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pad_boxes {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDX] < [um [expr {2 * $topmetal1_pitch}]] || [$box getDY] > [um [expr {$pad_height + 1.0}]]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach macro $macro_boxes {
        lassign $macro x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          lappend pad_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          break
        }
      }
    }
  }
}
set closed {}
foreach box [lsort -integer -index 0 $pad_boxes] {
  lassign $box x1 y1 x2 y2
  set last [lindex $closed end]
  if {$last ne "" && $x1 <= [lindex $last 2] && abs($y1 - [lindex $last 1]) < [um 100.0]} {
    lassign $last lx1 ly1 lx2 ly2
    lset closed end [list [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}] [expr {max($x2, $lx2)}] [expr {max($y2, $ly2)}]]
  } else {
    lappend closed $box
  }
}
puts "$stage: [llength $pad_boxes] landing pads over macros, [llength $closed] closed spans"

# the closed span that a vertical wire at x between ya and yb passes under
proc closed_span {x ya yb} {
  set clearance [um $::steer_clearance]
  foreach box $::closed {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $clearance && $x < $x2 + $clearance && $y1 > min($ya, $yb) && $y2 < max($ya, $yb)} {
      return $box
    }
  }
  return ""
}

# a point at x off the macros, moved from y out of any macro and its halo towards the other end
proc channel_y {x y toward} {
  set halo [um $::macro_halo_y]
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 - $halo && $y <= $y2 + $halo} {
      return [expr {$toward < $y ? $y1 - $halo - [um 4.0] : $y2 + $halo + [um 4.0]}]
    }
  }
  return $y
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Nets that the router left with violations, and pins over the slew or load limit. A repair round
# routes the nets that it makes after a full global route, which in run r20b sent two line-store
# nets under a mid-height pad onto Metal4 over line macro 1 and the BIST enable of line macros
# 1 and 2 along 5.4 mm of wire.
set violated [dict create]
set file [open $build_dir/${input}_drc.rpt]
while {[gets $file line] >= 0} {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set violated $name $net
    }
  }
}
close $file
set over_limit {}
set report $build_dir/${stage}_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set file [open $report]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  lappend over_limit $term
}
close $file
# in name order, because the order of the edits names the new cells and nets, and the handles
# sort by memory address, which differs from run to run (run r27 against its rebuild)
set by_name [dict create]
foreach term $over_limit {
  dict set by_name [[$term getInst] getName]/[[$term getMTerm] getName] $term
}
set over_limit {}
foreach name [lsort [dict keys $by_name]] {
  lappend over_limit [dict get $by_name $name]
}

# In the second pass, the drivers of pins within about ECO_ELECTRICAL_MARGIN percent of their
# limit, found on a copy of the slow extraction with that much more wire capacitance, are sized
# up a step: sign-off read 300.2 fF against 300 at a flop that the flow's extraction put under its
# limit (run r21d). A buffer there took hold paths to -0.129 and -0.165 ns (runs r21e and r21f),
# while a resized driver keeps its wires, so the timer sees its hold exactly.
set near_drivers [dict create]
if {[info exists ::env(ECO_ELECTRICAL_MARGIN)]} {
  set margin_spef $build_dir/${stage}_margin_slow.spef
  write_corner_spef $build_dir/$input.spef slow $margin_spef [expr {1.0 + $::env(ECO_ELECTRICAL_MARGIN) / 100.0}]
  read_spef -corner slow $margin_spef
  report_check_types -max_slew -max_capacitance -violators > $build_dir/${stage}_electrical_margin.rpt
  read_spef -corner slow $build_dir/${input}_slow.spef
  file delete $margin_spef
  set file [open $build_dir/${stage}_electrical_margin.rpt]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [net_driver $net]
    if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]} {
      dict set near_drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  close $file
}
puts "$stage: [dict size $violated] nets with router violations, [llength $over_limit] pins over the slew or load limit"

# Connections from a driver to a load that pass under a closed span. Each gets two repeaters on
# the nearer side of the span, one at each end, so that the wire between them crosses the macro
# on open TopMetal1.
set steered {}
set detours {}
proc add_detours {net} {
  set driver [net_driver $net]
  if {$driver eq ""} return
  lassign [$driver getAvgXY] found xd yd
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[[$term getInst] getMaster] getName] eq $::antenna_cell} continue
    if {[lsearch -exact $::steered $term] >= 0} continue
    lassign [$term getAvgXY] found xl yl
    set span [closed_span $xl $yd $yl]
    if {$span eq ""} {
      set span [closed_span $xd $yd $yl]
    }
    if {$span eq ""} continue
    lassign $span x1 y1 x2 y2
    set step [um [expr {$::steer_clearance + 4.0}]]
    set west [expr {$x1 - $step}]
    set east [expr {$x2 + $step}]
    set x [expr {abs($xl - $west) + abs($xd - $west) <= abs($xl - $east) + abs($xd - $east) ? $west : $east}]
    lappend ::detours [list $term $x [channel_y $x $yd $yl] [channel_y $x $yl $yd]]
    lappend ::steered $term
  }
}
dict for {name net} $violated {
  add_detours $net
}
foreach term $over_limit {
  add_detours [$term getNet]
}

# Pins over the limit that no detour takes: a macro input gets a buffer beside it, any other
# net a strong buffer at its driver
set near_load {}
set at_driver [dict create]
foreach term $over_limit {
  if {[lsearch -exact $steered $term] >= 0} continue
  set net [$term getNet]
  if {[$term isInputSignal] && [[[$term getInst] getMaster] isBlock]} {
    lappend near_load $term
  } else {
    set driver [net_driver $net]
    if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]} {
      dict set at_driver [$net getName] $driver
    }
  }
}

# Clock pins over the leaf slew trigger: the far half of the leaf's loads moves to a copy of
# the leaf buffer on the same input, which keeps the number of stages and the arrival
set slow_leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin clocks] eq ""} continue
  if {[get_property $pin slew_max] <= $clock_sink_slew} continue
  set driver [clock_driver $pin]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    dict set slow_leaves [$driver getName] $driver
  }
}
puts "$stage: [llength $detours] detours, [llength $near_load] macro pins buffered, [dict size $at_driver] drivers buffered, [dict size $slow_leaves] clock leaves"

set hold_before [sta::worst_slack -min -corner fast]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal3-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# In the first of these rounds, the carry chains of the ratio unit's frame sums and the divider's
# overflow comparison, spread along the band by the placement step, are drawn together: each cell
# of the fan-in of the named registers goes to the mean place of the cells that it connects to,
# with the registers where they are. In run r25 the comparison ran over 550 um and stayed at
# -0.615 ns. Drawing the remainder's fan-in in as well (r25b) left the router at 340 violations.
set flops {}
foreach inst [expr {[info exists ::env(ECO_COMPACT)] ? [$block getInsts] : {}}] {
  foreach pattern $compact_registers {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
}
set cone [fanin_cone $flops]
set neighbours [dict create]
foreach inst $cone {
  set others {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[[$other getInst] getMaster] getName] ne $antenna_cell} {
        lappend others [$other getInst]
      }
    }
  }
  dict set neighbours $inst $others
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $cone {
    set others [dict get $neighbours $inst]
    if {[llength $others] == 0} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach other $others {
      lassign [$other getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $inst setLocation [expr {round($sum_x / [llength $others])}] [expr {round($sum_y / [llength $others])}]
  }
}
puts "$stage: [llength $cone] cells in the fan-in of [llength $flops] registers drawn together"

set stepped 0
dict for {name inst} $near_drivers {
  set smaller [[$inst getMaster] getName]
  set bigger [larger_drive $smaller]
  if {$bigger eq ""} continue
  replace_cell $name $bigger
  if {[sta::worst_slack -min -corner fast] < $eco_hold_margin && [sta::worst_slack -min -corner fast] < $hold_before} {
    replace_cell $name $smaller
  } else {
    incr stepped
  }
}
puts "$stage: [dict size $near_drivers] drivers of pins near a limit, $stepped sized up"

# Cells on paths that miss the setup target on the extraction are sized up one drive step at a
# time, the largest stage delay first, and a step that does not gain or that takes hold below
# its margin is undone. The resizer's own repair times the nets that it touches on placement
# estimates, and its third round ended at +0.003 ns where the extraction then read -0.201 ns.
set tried [dict create]
set settled [dict create]
set resized 0
# The third pass also takes the recovery checks of rst_n, which the test-mode bypass takes
# straight to the reset pins in scan capture: in run r26 they came to -0.001 ns through a
# sg13g2_buf_1 that drove 55 fF at 1.1 ns.
set size_groups {clk axi_clk}
if {[info exists ::env(ECO_RECOVERY)]} {
  lappend size_groups asynchronous
}
for {set step 0} {$step < $size_steps} {incr step} {
  # a path end lasts only until the next search, so the worst endpoint is kept by its pin
  set endpoint_pin ""
  set slack 0.0
  foreach group $size_groups {
    foreach candidate [find_timing_paths -path_delay max -corner slow -path_group $group -group_path_count 100 \
                         -endpoint_path_count 1 -slack_max $size_target] {
      if {[dict exists $settled [get_full_name [$candidate pin]]]} continue
      if {$endpoint_pin eq "" || [$candidate slack] * 1e9 < $slack} {
        set endpoint_pin [$candidate pin]
        set slack [expr {[$candidate slack] * 1e9}]
      }
      break
    }
  }
  if {$endpoint_pin eq ""} break
  set endpoint [get_full_name $endpoint_pin]
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint_pin] 0]
  # the path's pins run from the endpoint back to the clock source, and the data path ends at
  # the launching register's clock pin
  set best ""
  set best_delay 0.0
  set pins [[$path_end path] pins]
  for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    set input [lindex $pins [expr {$index + 1}]]
    set term [sta::sta_to_db_pin $pin]
    if {$term ne "NULL" && [$term isOutputSignal]} {
      set inst [$term getInst]
      set delay [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) -
                       max([get_property $input arrival_max_rise], [get_property $input arrival_max_fall])}]
      set bigger [larger_drive [[$inst getMaster] getName]]
      if {$bigger ne "" && ![dict exists $tried [$inst getName]/$bigger] && $delay > $best_delay} {
        set best [list $inst $bigger]
        set best_delay $delay
      }
    }
    if {[get_property $input is_register_clock]} break
  }
  if {$best eq ""} {
    puts [format "$stage: %s left at %.3f ns, nothing more to size" $endpoint $slack]
    dict set settled $endpoint 1
    continue
  }
  lassign $best inst bigger
  set smaller [[$inst getMaster] getName]
  dict set tried [$inst getName]/$bigger 1
  replace_cell [$inst getName] $bigger
  set gained [expr {[get_property $endpoint_pin slack_max] - $slack}]
  if {$gained < 0.001 || [sta::worst_slack -min -corner fast] < $eco_hold_margin && [sta::worst_slack -min -corner fast] < $hold_before} {
    replace_cell [$inst getName] $smaller
  } else {
    incr resized
  }
}
puts "$stage: $resized cells sized up, setup wns [format %.3f [sta::worst_slack -max -corner slow]] ns on the extraction"

# In the second and third passes, a register whose endpoint sizing leaves below the skew target
# sees its clock later, through repeaters in front of its clock pin alone. In run r26 the divider's
# subtraction from divisor bit 1 to remainder bit 37 ran 650 um east along the unit and back and
# stayed at -0.084 ns with no cell left to size, while that register had 0.37 ns of hold slack at
# fast and 5.5 ns of setup slack on its own paths. A repeater is undone when it gains nothing,
# takes hold below its margin, leaves the register's own paths below the target or brings the
# register more than port_skew_target after the mean clock arrival.
set skewed 0
if {[info exists ::env(ECO_USEFUL_SKEW)]} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_full_name [get_property $pin clocks]] eq "clk"} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  dict for {endpoint unused} $settled {
    set endpoint_pin [get_pins $endpoint]
    set flop [[sta::sta_to_db_pin $endpoint_pin] getInst]
    set clock_term [$flop findITerm CLK]
    if {$clock_term eq "NULL"} continue
    set clock_pin [get_pins [$flop getName]/CLK]
    for {set step 0} {$step < $useful_skew_steps} {incr step} {
      set slack [get_property $endpoint_pin slack_max]
      if {$slack >= $useful_skew_target} break
      set net [$clock_term getNet]
      lassign [$flop getLocation] x y
      set name skew_${stage}_$skewed
      set output [new_buffer $name $skew_buffer $net [expr {$x - [um 2.0] * ($step + 1)}] $y CLOCK]
      $clock_term disconnect
      $clock_term connect $output
      set launch [lindex [find_timing_paths -path_delay max -corner slow -from $clock_pin] 0]
      set launch_slack [expr {$launch eq "" ? 1e9 : [$launch slack] * 1e9}]
      set hold [sta::worst_slack -min -corner fast]
      if {[get_property $endpoint_pin slack_max] - $slack < 0.001 || $launch_slack < $useful_skew_target ||
          $hold < $eco_hold_margin && $hold < $hold_before ||
          [get_property $clock_pin arrival_max_rise] - $mean > $port_skew_target} {
        $clock_term disconnect
        $clock_term connect $net
        set inst [$block findInst $name]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        break
      }
      incr skewed
    }
    puts [format "$stage: %s at %.3f ns after %d clock repeaters" $endpoint [get_property $endpoint_pin slack_max] $step]
  }
}
puts "$stage: $skewed clock repeaters for useful skew"

# The third pass brings each register tree within its spread bar, measured as the clock report
# measures it, by repeaters in front of the clock pins of its earliest registers. In run r27 the
# tree builder had left gain_wdata[3] on a second-level buffer of the axi_clk tree, 0.12 ns ahead
# of every other register, and the repair rounds' routing added 0.04 ns to the configuration
# registers' branch, so the tree spread over 0.404 ns against 0.40. A repeater is undone on the
# same terms as above.
set spread_lifts 0
if {[info exists ::env(ECO_TREE_SPREAD)]} {
  set arrivals [::clock_arrival::latencies $::sram_masters]
  dict for {clock bar} $tree_spread_bar {
    set times [dict create]
    dict for {pin corners} [dict get $arrivals $clock] {
      dict set times $pin [sta::time_sta_ui [dict get $corners slow]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set floor [expr {$latest - $bar + $tree_spread_margin}]
    dict for {clock_pin time} $times {
      if {$time >= $floor} continue
      set name [get_full_name $clock_pin]
      set flop [[sta::sta_to_db_pin $clock_pin] getInst]
      set clock_term [$flop findITerm CLK]
      set start $time
      for {set step 0} {$step < $useful_skew_steps && $time < $floor} {incr step} {
        set arrival_before [get_property $clock_pin arrival_max_rise]
        set net [$clock_term getNet]
        lassign [$flop getLocation] x y
        set buffer_name spread_${stage}_$spread_lifts
        set output [new_buffer $buffer_name $skew_buffer $net [expr {$x - [um 2.0] * ($step + 1)}] $y CLOCK]
        $clock_term disconnect
        $clock_term connect $output
        set gained [expr {[get_property $clock_pin arrival_max_rise] - $arrival_before}]
        set launch [lindex [find_timing_paths -path_delay max -corner slow -from $clock_pin] 0]
        set launch_slack [expr {$launch eq "" ? 1e9 : [$launch slack] * 1e9}]
        set hold [sta::worst_slack -min -corner fast]
        if {$gained < 0.001 || $time + $gained > $latest || $launch_slack < $useful_skew_target ||
            $hold < $eco_hold_margin && $hold < $hold_before} {
          $clock_term disconnect
          $clock_term connect $net
          odb::dbInst_destroy [$block findInst $buffer_name]
          odb::dbNet_destroy $output
          break
        }
        set time [expr {$time + $gained}]
        incr spread_lifts
      }
      puts [format "$stage: %s register %s from %.3f to %.3f ns, floor %.3f ns" $clock $name $start $time $floor]
    }
  }
}
puts "$stage: $spread_lifts clock repeaters for the register trees' spread"

# the edits, inside the incremental route, so that it routes the nets they make
set index 0
foreach detour $detours {
  lassign $detour term x ya yb
  set net [$term getNet]
  set middle [new_buffer steer_${stage}_${index}_a $steer_buffer $net $x $ya SIGNAL]
  set output [new_buffer steer_${stage}_${index}_b $steer_buffer $middle $x $yb SIGNAL]
  $term disconnect
  $term connect $output
  puts [format "$stage: detour for %s/%s at x %.1f um, y %.1f to %.1f um" [[$term getInst] getName] \
    [[$term getMTerm] getName] [to_um $x] [to_um $ya] [to_um $yb]]
  incr index
}
foreach term $near_load {
  set net [$term getNet]
  set driver [net_driver $net]
  lassign [$driver getAvgXY] found xd yd
  lassign [$term getAvgXY] found x y
  set output [new_buffer load_${stage}_$index $leftover_slew_cell $net $x [channel_y $x $y $yd] SIGNAL]
  $term disconnect
  $term connect $output
  incr index
}
dict for {name driver} $at_driver {
  set net [$driver getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  lassign [$driver getAvgXY] found x y
  set output [new_buffer drive_${stage}_$index $leftover_slew_cell $net $x $y SIGNAL]
  foreach term $loads {
    $term disconnect
    $term connect $output
  }
  incr index
}
dict for {name leaf} $slow_leaves {
  set net [[$leaf findITerm X] getNet]
  set loads {}
  foreach term [clock_loads $net] {
    lassign [[$term getInst] getLocation] x y
    lappend loads [list $term $x $y]
  }
  lassign [$leaf getLocation] lx ly
  set far {}
  set distance -1
  foreach group [group_loads $loads [expr {([llength $loads] + 1) / 2}]] {
    set gx [expr {([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / [llength $group]}]
    set gy [expr {([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]) / [llength $group]}]
    if {abs($gx - $lx) + abs($gy - $ly) > $distance} {
      set distance [expr {abs($gx - $lx) + abs($gy - $ly)}]
      set far [list $group $gx $gy]
    }
  }
  lassign $far group gx gy
  set output [new_buffer ${name}_copy_${stage} [[$leaf getMaster] getName] [[$leaf findITerm A] getNet] $gx $gy CLOCK]
  foreach load $group {
    set term [lindex $load 0]
    $term disconnect
    $term connect $output
  }
  puts "$stage: leaf $name, [llength $group] of [llength $loads] loads to a copy"
}

add_macro_diodes $stage
set changed [legalize_changes $before]
report_macro_diodes $stage
report_stage ${stage}_edited
save_stage ${stage}_edited
reroute_changes $before $changed $stage
save_stage $stage
