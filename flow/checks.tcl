# checks that stop the flow once the design is placed

# read an SDC in which every object query must match something
proc read_sdc_strict {file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::strict_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "COMMAND [lindex $args end] matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command $commands {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$failed} {
    error "$file: $message"
  }
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set text [sta::redirect_string_end]
  set errors {}
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      lappend errors [string trim $line]
    }
  }
  return $errors
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set errors {}
  set boxes {}
  foreach inst [sram_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend errors "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend errors "$name is [$inst getOrient], so its pins do not face south"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % [um 0.005] || $y % [um 0.005]} {
      lappend errors "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      set apart_x [expr {max([$box xMin] - [$other_box xMax], [$other_box xMin] - [$box xMax])}]
      set apart_y [expr {max([$box yMin] - [$other_box yMax], [$other_box yMin] - [$box yMax])}]
      if {$apart_x < [um $::macro_channel] && $apart_y < [um $::macro_channel] && max($apart_x, $apart_y) < [um $::macro_channel] - 1} {
        lappend errors "$name is closer than $::macro_channel um to $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  return $errors
}

proc check_supplies {legal} {
  set errors {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$term getNet]
      set wanted [expr {[[$term getMTerm] getSigType] eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend errors "[$inst getName]/[[$term getMTerm] getName] is not on $wanted"
      }
    }
  }
  # cells meet the rails only once they stand in rows
  foreach net [expr {$legal ? {VDD VSS} : {}}] {
    if {[catch {check_power_grid -net $net -error_file $::build_dir/grid_$net.rpt} message]} {
      lappend errors "$net: $message"
    }
  }
  return $errors
}

proc stop_on_errors {what errors} {
  if {[llength $errors]} {
    foreach error [lrange $errors 0 19] {
      puts "FLOW-CHECK $what: $error"
    }
    error "$what: [llength $errors] errors"
  }
  puts "FLOW-CHECK $what: clean"
}

proc check_placed_design {{legal 1}} {
  stop_on_errors endpoints [check_constrained]
  foreach mode {func shift capture mbist} {
    read_sdc_strict constraints/$mode.sdc
  }
  unset_case_analysis [get_ports {scan_en test_mode mbist_en}]
  read_sdc_strict $::flow_sdc
  puts "FLOW-CHECK constraints: every query matches"
  stop_on_errors macros [check_macros]
  stop_on_errors supplies [check_supplies $legal]
}
