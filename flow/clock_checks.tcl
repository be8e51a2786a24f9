# clock arrival at a pin: early (min) or late (max) rising edge at one corner, in ns
proc pin_arrival {pin side corner} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key clock key_corner edge
    if {$key_corner ne $corner || $edge ne "rise"} continue
    set time [sta::time_sta_ui $time]
    if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
      set found $time
    }
  }
  return $found
}

# flops that capture a macro's read data, straight or through a repair buffer
proc capture_flops {macro} {
  set flops {}
  foreach term [$macro getITerms] {
    if {![string match *DOUT* [[$term getMTerm] getName]]} continue
    set nets [list [$term getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master]} {
          lappend flops $inst
        } elseif {[string match sg13g2_buf* $master]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
  set by_name [dict create]
  foreach flop $flops {
    dict set by_name [$flop getName] $flop
  }
  return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

# the macro clock must lead its capture flops by the set margin with derates applied
proc report_macro_lead {file {quiet 0}} {
  set out [open $file w]
  set worst ""
  foreach macro [sram_instances] {
    set macro_late ""
    foreach term [$macro getITerms] {
      if {![string match *CLK [[$term getMTerm] getName]] || [string match *BIST* [[$term getMTerm] getName]]} continue
      set pin [sta::find_pin "[$macro getName]/[[$term getMTerm] getName]"]
      set time [pin_arrival $pin max slow]
      if {$time ne "" && ($macro_late eq "" || $time > $macro_late)} {
        set macro_late $time
      }
    }
    set flop_early ""
    set flops [capture_flops $macro]
    foreach flop $flops {
      set time [pin_arrival [sta::find_pin "[$flop getName]/CLK"] min slow]
      if {$time ne "" && ($flop_early eq "" || $time < $flop_early)} {
        set flop_early $time
      }
    }
    if {$macro_late eq "" || $flop_early eq ""} {
      puts $out "[$macro getName]: no clock arrival"
      continue
    }
    set lead [expr {$flop_early - $macro_late}]
    if {$worst eq "" || $lead < $worst} {
      set worst $lead
    }
    puts $out [format "%-40s macro late %.3f  capture early %.3f  lead %.3f  flops %d" [$macro getName] $macro_late $flop_early $lead [llength $flops]]
  }
  puts $out [format "worst lead %.3f ns, wanted %.2f ns" $worst $::macro_clock_lead]
  close $out
  set verdict [expr {$worst ne "" && $worst >= $::macro_clock_lead ? "clean" : "SHORT"}]
  if {!$quiet} {
    puts [format "FLOW-CHECK macro clock lead: %s, worst %.3f ns at slow with derates, wanted %.2f ns" $verdict $worst $::macro_clock_lead]
  }
  return $worst
}
