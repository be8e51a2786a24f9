source flow/common.tcl
source flow/clock_checks.tcl
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the clock as routed, with sign-off's corner scaling
read_extraction 5_route
report_stage 5_3_clock_before
set before [layout_snapshot]

# Everything below is measured on the extraction before the first edit, because an edited net
# loses its extracted parasitics until the next extraction.

# Clock gates whose output wire is too long for their drive. In run r9 the offset filter's write
# gate (sg13g2_slgcp_1) drove 0.27 pF to its tree root 900 um away, with 1.7 ns of slew and
# 1.3 ns of delay, so every register on that tree came 0.1 to 1.2 ns after the mean arrival.
set weak_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
  set slew [get_property [get_pins [$inst getName]/GCLK] slew_max]
  if {$slew > $clock_gate_slew} {
    lappend weak_gates $inst
    puts [format "clock eco: gate %s output slew %.3f ns at slow" [$inst getName] $slew]
  }
}

# root buffers over the Liberty fanout limit, which the tree builder leaves where it keeps its
# buffers off the macros (the gated trees of coder lane 3 and the configuration registers in run r9)
set crowded {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  if {[llength [clock_loads [[$inst findITerm X] getNet]]] > $clock_fanout_limit} {
    lappend crowded $inst
  }
}

# Leaf nets whose wires stretch too far for a clean edge at their registers (up to 0.45 ns of
# slew at slow in run r9, against sign-off's 150 ps at typical) are split in two by location.
set clk_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_full_name [get_property $pin clocks]] eq "clk"} {
    lappend clk_pins $pin
  }
}
set slow_leaves [dict create]
foreach pin $clk_pins {
  if {[get_property $pin slew_max] <= $clock_sink_slew} continue
  set driver [clock_driver $pin]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    dict set slow_leaves [$driver getName] $driver
  }
}

# Port registers (those on a path from an input port or to an output port) must see the clock
# within 0.5 ns of the mean register arrival (sign-off's port-skew bar), in every mode. Leaves that
# bring their port registers too early get repeaters in front of them, as many as the gap takes.
# Reset pins count: in capture mode the test-mode bypass takes rst_n straight to 3,821 registers,
# and 115 of them were over the bar in run r12b.
# scan_en is left out. Its registers and clock gates are held to the shift mode's bar of 1.2 ns,
# wider than the whole tree's spread, and a clock gate sees the clock ahead of its registers: in
# run r23b lifting the fusion and offset-filter gates to the mean delayed their trees by 3 ns.
set port_registers [dict create]
set port_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend port_inputs $port
  }
}
foreach path_end [find_timing_paths -from $port_inputs -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [[$path_end path] pin]
  if {[get_property $pin lib_pin_name] ni $port_pins} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [get_cells -of_objects [lindex [[$path_end path] pins] 0]]] 1
}
set total 0.0
foreach pin $clk_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $clk_pins]}]
set leaf_early [dict create]
set leaf_late [dict create]
set leaf_inst [dict create]
foreach pin $clk_pins {
  set driver [clock_driver $pin]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set name [$driver getName]
  set arrival [expr {[get_property $pin arrival_max_rise] - $mean}]
  dict set leaf_inst $name $driver
  if {![dict exists $leaf_late $name] || $arrival > [dict get $leaf_late $name]} {
    dict set leaf_late $name $arrival
  }
  if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
    if {![dict exists $leaf_early $name] || $arrival < [dict get $leaf_early $name]} {
      dict set leaf_early $name $arrival
    }
  }
}
set lifts [dict create]
dict for {name early} $leaf_early {
  if {$early >= -$port_skew_trigger} continue
  set steps [expr {int(ceil((-$port_skew_target - $early) / $port_lift_step))}]
  set room [expr {int(floor(($port_skew_target - [dict get $leaf_late $name]) / $port_lift_step))}]
  set steps [expr {min($steps, $room)}]
  if {$steps > 0} {
    dict set lifts $name $steps
  }
}
puts [format "clock eco: mean clk arrival %.3f ns at slow, %d port registers, %d leaves lifted" \
  $mean [dict size $port_registers] [dict size $lifts]]

# Macros that lead their capture flops by less than macro_lead_floor on the routed extraction
# get those flops moved to a copy of their leaf buffer on the same input, with repeaters in front
# of the copy. Placement estimates put the FIFO column's chain of repeaters at half its extracted
# delay, so in run r26b the lowest FIFO macro led by 0.437 ns. The copy keeps the output registers
# that share the leaf at their port bar. A lift stays within capture_lift_bar after the mean and
# within the setup slack of the capture flops' paths. Hold into them is left to the repair rounds.
set capture_lifts [dict create]
foreach macro [sram_instances] {
  set macro_late ""
  foreach term [$macro getITerms] {
    set pin_name [[$term getMTerm] getName]
    if {![string match *CLK $pin_name] || [string match *BIST* $pin_name]} continue
    set time [pin_arrival [sta::find_pin "[$macro getName]/$pin_name"] max slow]
    if {$time ne "" && ($macro_late eq "" || $time > $macro_late)} {
      set macro_late $time
    }
  }
  if {$macro_late eq ""} continue
  set by_leaf [dict create]
  foreach flop [capture_flops $macro] {
    set pin [sta::find_pin "[$flop getName]/CLK"]
    set driver [clock_driver $pin]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    dict lappend by_leaf [$driver getName] $flop
  }
  dict for {name flops} $by_leaf {
    set early ""
    set late ""
    set cells {}
    foreach flop $flops {
      set pin [sta::find_pin "[$flop getName]/CLK"]
      set time [pin_arrival $pin min slow]
      if {$early eq "" || $time < $early} {
        set early $time
      }
      set time [expr {[get_property $pin arrival_max_rise] - $mean}]
      if {$late eq "" || $time > $late} {
        set late $time
      }
      lappend cells [get_cells [$flop getName]]
    }
    set gap [expr {$macro_late + $macro_lead_floor - $early}]
    if {$gap <= 0} continue
    set steps [expr {int(ceil($gap / $port_lift_step))}]
    set room [expr {int(floor(($capture_lift_bar - $late) / $port_lift_step))}]
    set launched [find_timing_paths -from $cells -path_delay max -corner slow -group_path_count 1]
    if {[llength $launched]} {
      set slack [get_property [lindex $launched 0] slack]
      set room [expr {min($room, int(floor(($slack - $setup_margin) / $port_lift_step)))}]
    }
    set steps [expr {min($steps, $room)}]
    if {$steps <= 0} {
      puts [format "clock eco: %s capture flops of %s kept, lead %.3f ns" $name [$macro getName] [expr {$early - $macro_late}]]
      continue
    }
    set leaf [dict get $leaf_inst $name]
    dict set capture_lifts [$macro getName]:$name [list $leaf [[$leaf findITerm A] getNet] $flops $steps]
    puts [format "clock eco: %d capture flops of %s on %s to be lifted by %d repeaters, lead %.3f ns" \
      [llength $flops] [$macro getName] $name $steps [expr {$early - $macro_late}]]
  }
}

# the edits, between the incremental route's start and end
set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal3-$max_route_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# A strong buffer beside the gate drives the long wire, after a delay cell that keeps part of
# the tree's lateness: by the Liberty tables the buffer alone takes about 1.2 ns off the write
# gate's tree, twice its lateness, and the delay cell gives back about 0.6 ns.
foreach inst $weak_gates {
  set output [[$inst findITerm GCLK] getNet]
  set loads [clock_loads $output]
  lassign [$inst getLocation] x y
  set delayed [new_buffer [$inst getName]_delay $clock_gate_delay $output $x $y CLOCK]
  set drive [new_buffer [$inst getName]_drive $clock_gate_buffer $delayed [expr {$x + [um 4.0]}] $y CLOCK]
  foreach term $loads {
    $term disconnect
    $term connect $drive
  }
}
foreach inst $crowded {
  split_clock_loads $inst $clock_fanout_limit
}
dict for {name inst} $slow_leaves {
  split_clock_loads $inst [expr {([llength [clock_loads [[$inst findITerm X] getNet]]] + 1) / 2}]
}
dict for {name steps} $lifts {
  set leaf [dict get $leaf_inst $name]
  lassign [$leaf getLocation] x y
  set net [[$leaf findITerm A] getNet]
  for {set step 0} {$step < $steps} {incr step} {
    set net [new_buffer ${name}_lift_$step $skew_buffer $net [expr {$x - [um 2.0] * ($step + 1)}] $y CLOCK]
  }
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $net
  puts [format "clock eco: %s lifted by %d repeaters, its latest register %.3f ns from the mean" \
    $name $steps [dict get $leaf_late $name]]
}

set copy_index 0
dict for {key entry} $capture_lifts {
  lassign $entry leaf net flops steps
  lassign [$leaf getLocation] x y
  for {set step 0} {$step < $steps} {incr step} {
    set net [new_buffer clk_capture_lift_${copy_index}_$step $skew_buffer $net [expr {$x + [um 2.0] * ($step + 1)}] $y CLOCK]
  }
  set copy [new_buffer clk_capture_leaf_$copy_index [[$leaf getMaster] getName] $net $x $y CLOCK]
  foreach flop $flops {
    set term [$flop findITerm CLK]
    $term disconnect
    $term connect $copy
  }
  puts "clock eco: [llength $flops] capture flops of [lindex [split $key :] 0] on clk_capture_leaf_$copy_index behind $steps repeaters"
  incr copy_index
}

add_macro_diodes 5_3_clock
set changed [legalize_changes $before]
report_macro_diodes 5_3_clock
reroute_changes $before $changed 5_3_clock
save_stage 5_3_clock
