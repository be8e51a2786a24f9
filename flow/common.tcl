source flow/settings.tcl
set_thread_count $threads

proc read_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::liberty($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  read_lef $::stdcell_lef
  foreach master $::sram_masters {
    read_lef $::sram_dir/lef/$master.lef
  }
}

proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
}

# a copy of a nominal SPEF whose capacitance unit carries a corner's scale, as sign-off reads it,
# times an optional factor
proc write_corner_spef {nominal corner scaled {factor 1.0}} {
  set file [open $nominal]
  set text [read $file]
  close $file
  set scale [expr {[dict get $::corner_cap_scale $corner] * $factor}]
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "no nominal capacitance unit in $nominal"
  }
  set file [open $scaled w]
  puts -nonewline $file $text
  close $file
}

# extracted parasitics of a stage, one scaled copy a corner (written by flow/extract.tcl)
proc read_extraction {stage} {
  foreach {corner scale} $::corner_cap_scale {
    read_spef -corner $corner $::build_dir/${stage}_$corner.spef
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_sdc $::flow_sdc
  set_wire_parasitics
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

# every instance of a kit macro, by master
proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      lappend found $inst
    }
  }
  return $found
}

proc sram_named {pattern} {
  set found {}
  foreach inst [sram_instances] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value pitch} {
  return [expr {round(floor($value / $pitch + 1e-6)) * $pitch}]
}

proc report_stage {name} {
  set file $::build_dir/$name.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $file
  foreach corner {slow fast} {
    puts "$name $corner: setup wns [format %.3f [sta::worst_slack -max -corner $corner]] tns [format %.2f [sta::total_negative_slack -max -corner $corner]]\
          hold wns [format %.3f [sta::worst_slack -min -corner $corner]] tns [format %.2f [sta::total_negative_slack -min -corner $corner]]"
  }
  puts "$name: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_design_area
}

# buffers that repair_timing chained one after another, each driving only the next
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set loads [llength [$output getITerms]]
    set driver ""
    foreach term [$input getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$loads == 2 && $driver ne "" && [string match rebuffer* [$driver getName]]} {
      lappend names [$inst getName]
    }
  }
  puts "removing [llength $names] chained rebuffer cells"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

# master and location of every cell and the pins of every net, so that an ECO can tell new,
# resized, moved and reconnected objects apart
proc layout_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [dict create cells $cells nets [net_pins]]
}

proc net_pins {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach term [$net getITerms] {
      lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Only new and resized cells are legalized. In run r7 three hold buffers legalized without
# this moved 3,340 routed cells, and each of their nets had to be routed again.
proc legalize_changes {before} {
  set cells [dict get $before cells]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  return $changed
}

# The kit macros' LEF abstracts give only part of the wire and gate area behind each pin, so a net
# into a macro input, or from a macro output to a small gate, can break the antenna ratio in the
# GDS while check_antennas passes. Every macro input, and every cell input that a macro drives,
# gets a diode beside it unless a diode on the same net is already within reach. The macro inputs'
# diodes are fixed under their pins after global placement, the others go in at the tree stage,
# and each edit stage adds those that its new nets lack.
proc macro_diode_pins {} {
  set pins {}
  foreach inst [sram_instances] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$term isInputSignal]} {
        lappend pins $term
      } elseif {[$term isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $::antenna_cell} {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

# Pins without a diode of their own within reach. Each diode on a net counts for the nearest
# pin that has none yet, so that two gates side by side still get one each.
proc bare_macro_pins {} {
  set reach [um $::macro_diode_reach]
  set used [dict create]
  set bare {}
  set ::macro_diode_worst 0
  foreach pin [macro_diode_pins] {
    lassign [$pin getAvgXY] found x y
    set nearest ""
    foreach other [[$pin getNet] getITerms] {
      set diode [$other getInst]
      if {[[$diode getMaster] getName] ne $::antenna_cell || [dict exists $used [$diode getName]]} continue
      lassign [$other getAvgXY] other_found other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance <= $reach && ($nearest eq "" || $distance < [lindex $nearest 1])} {
        set nearest [list [$diode getName] $distance]
      }
    }
    if {$nearest eq ""} {
      lappend bare $pin
    } else {
      dict set used [lindex $nearest 0] 1
      set ::macro_diode_worst [expr {max($::macro_diode_worst, [lindex $nearest 1])}]
    }
  }
  return $bare
}

# Each macro input gets a diode fixed under its pin after global placement: in the first of the
# rows below the halo with a free place straight under the pin, else in the nearest free place to
# either side, so that the router can join the two on the pin's own Metal2 before the net climbs
# to a higher layer. The diodes stay unconnected until the clock tree stands, since the tree
# builder takes a diode on a clock net for a sink, and the tie repair and the buffering at
# placement would leave a diode on a net of its own. Each keeps its pin's name in the property
# macro_pin, and each edit stage joins it to that pin's net as it is then.
proc reserve_macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set width [$master getWidth]
  set pin_offset [expr {([[[$master findMTerm A] getBBox] xMin] + [[[$master findMTerm A] getBBox] xMax]) / 2}]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set reserved 0
  set farthest 0
  foreach macro [sram_instances] {
    set top [expr {[[$macro getBBox] yMin] - [um $::macro_halo_y]}]
    set under {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] <= $top && [$box yMax] > $top - $::macro_diode_rows * [$box dy]} {
        lappend under [list [$box yMax] $row]
      }
    }
    set under [lmap entry [lsort -integer -decreasing -index 0 $under] {lindex $entry 1}]
    foreach term [$macro getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || ![$term isInputSignal]} continue
      lassign [$term getAvgXY] found pin_x pin_y
      set spot ""
      for {set step 0} {$step <= 40 && $spot eq ""} {incr step} {
        foreach row $under {
          set box [$row getBBox]
          set site [[$row getSite] getWidth]
          set start [expr {[$box xMin] + round(double($pin_x - $pin_offset - [$box xMin]) / $site) * $site}]
          set intervals [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
          foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
            set free 1
            foreach interval $intervals {
              if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
                set free 0
                break
              }
            }
            if {$free} {
              set spot [list $x [$box yMin] [$row getOrient] $step]
              break
            }
          }
          if {$spot ne ""} break
        }
      }
      if {$spot eq ""} {
        error "no free place for a diode under [$macro getName]/[[$term getMTerm] getName]"
      }
      lassign $spot x y orient step
      set diode [odb::dbInst_create $block $master diode_pin_$reserved]
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus FIRM
      odb::dbStringProperty_create $diode macro_pin "[$macro getName]/[[$term getMTerm] getName]"
      dict lappend taken $y [list $x [expr {$x + $width}]]
      set farthest [expr {max($farthest, $step)}]
      incr reserved
    }
  }
  global_connect
  puts "global place: $reserved diodes fixed under their macro pins, farthest $farthest sites to the side"
}

# each reserved diode on its pin's net, as the pin's net is now
proc home_macro_diodes {stage} {
  set block [ord::get_db_block]
  set moved 0
  foreach diode [$block getInsts] {
    set property [odb::dbStringProperty_find $diode macro_pin]
    if {$property eq "NULL"} continue
    set value [$property getValue]
    set macro_name [string range $value 0 [expr {[string last / $value] - 1}]]
    set pin_name [string range $value [expr {[string last / $value] + 1}] end]
    set term [[$block findInst $macro_name] findITerm $pin_name]
    set net [$term getNet]
    set input [$diode findITerm A]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "$stage: macro pin [$property getValue] of [$diode getName] has no signal net"
    }
    if {[$input getNet] ne $net} {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      incr moved
    }
  }
  puts "$stage: $moved diodes under macro pins joined to their pins' nets"
}

proc add_macro_diodes {stage} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  home_macro_diodes $stage
  set added 0
  foreach pin [bare_macro_pins] {
    lassign [$pin getAvgXY] found x y

    # a macro pin's diode goes outside the macro's halo, on the pin's edge
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - [um $::macro_halo_y] - [$master getHeight]}]
      } else {
        set y [expr {[$box yMax] + [um $::macro_halo_y]}]
      }
    }
    set diode [odb::dbInst_create $block $master diode_${stage}_$added]
    [$diode findITerm A] connect [$pin getNet]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] $y
    $diode setPlacementStatus PLACED
    incr added
  }
  puts "$stage: $added diodes added at macro pins and at the cells that macros drive"
  return $added
}

proc report_macro_diodes {stage} {
  set pins [llength [macro_diode_pins]]
  set bare [llength [bare_macro_pins]]
  puts [format "%s: %d macro pins and cells that macros drive, %d without a diode within %.0f um, farthest diode %.1f um" \
    $stage $pins $bare $::macro_diode_reach [to_um $::macro_diode_worst]]
}

# The wires of every net on a changed cell, and of every net whose pins changed, are routed
# again, then diodes go in one round at a time, each followed by the router on the nets that they touch. Called inside an incremental
# global route. A pin of each such net is connected again, so that the global router counts
# the net as changed also where the edit came before the incremental route started.
# Nets whose pins changed count too: a pin swap leaves its cell where it was, and in run r12
# the wires it left on the swapped nets stopped the router with DRT-0206.
proc reroute_changes {before changed stage} {
  set dirty [dict create]
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] $net
      }
    }
  }
  set old_nets [dict get $before nets]
  dict for {name pins} [net_pins] {
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
      dict set dirty $name [[ord::get_db_block] findNet $name]
    }
  }
  dict for {name net} $dirty {
    set term [lindex [$net getITerms] 0]
    if {$term ne ""} {
      $term disconnect
      $term connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: [llength $changed] cells new, resized or moved, [dict size $dirty] nets to route again"
  global_route -end_incremental
  set report $::build_dir/${stage}_drc.rpt
  detailed_route -output_drc $report -droute_end_iter $::route_passes -verbose 1
  for {set round 0} {$round < $::antenna_rounds} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas $::antenna_cell -iterations 1 -ratio_margin 30 -allow_congestion
    global_connect
    detailed_route -output_drc $report -droute_end_iter $::antenna_route_passes -verbose 1
  }

  # Nets that the repair made before the incremental route started are new to the global
  # router, which leaves them without a route (1,214 nets in run r12). A full global route gives
  # them guides, and the router then routes them beside the wires that stand.
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "$stage: $unrouted nets without wires after the router"
  if {$unrouted > 0} {
    global_route -congestion_iterations 15 -allow_congestion
    detailed_route -output_drc $report -droute_end_iter $::route_passes -verbose 1
    for {set round 0} {$round < $::antenna_rounds} {incr round} {
      if {[check_antennas] == 0} break
      repair_antennas $::antenna_cell -iterations 1 -ratio_margin 30 -allow_congestion
      global_connect
      detailed_route -output_drc $report -droute_end_iter $::antenna_route_passes -verbose 1
    }
  }
  check_antennas -report_file $::build_dir/${stage}_antenna.rpt
  global_connect
  check_placement
}

# input pins on a net, without the route's antenna diodes
proc clock_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne $::antenna_cell} {
      lappend loads $term
    }
  }
  return $loads
}

# loads of one net in groups of at most limit, halved along the longer side of their box
proc group_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [group_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [group_loads [lrange $sorted $half end] $limit]]
}

proc new_buffer {name master input x y type} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType $type
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# the loads of a clock buffer in groups of at most limit, each behind a new buffer at its centre
proc split_clock_loads {driver limit} {
  set net [[$driver findITerm X] getNet]
  set loads {}
  foreach term [clock_loads $net] {
    lassign [[$term getInst] getLocation] x y
    lappend loads [list $term $x $y]
  }
  set index 0
  foreach group [group_loads $loads $limit] {
    set x [expr {([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / [llength $group]}]
    set y [expr {([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]) / [llength $group]}]
    set output [new_buffer [$driver getName]_split_$index $::clock_split_buffer $net $x $y CLOCK]
    foreach load $group {
      set term [lindex $load 0]
      $term disconnect
      $term connect $output
    }
    incr index
  }
  puts "clock eco: [$driver getName] drives [llength $loads] loads through $index new buffers"
}

# the buffer or gate that drives a register's clock pin
proc clock_driver {pin} {
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# the combinational cells that feed the D pins of the given registers
proc fanin_cone {flops} {
  set cone [dict create]
  set front {}
  foreach flop $flops {
    foreach term [$flop getITerms] {
      if {[[$term getMTerm] getName] eq "D"} {
        lappend front $term
      }
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach term $front {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[dict exists $cone $inst] || [is_flop $inst] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        dict set cone $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $cone]
}

# the next drive strength of a cell's function, or nothing
proc larger_drive {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${base}_*] {
    set name [get_name $cell]
    if {![regexp {_([0-9]+)$} $name -> other] || $other <= $drive || $name in $::dont_use} continue
    if {$best eq "" || $other < [lindex $best 1]} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}
