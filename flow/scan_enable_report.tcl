# scan-enable network in the shift mode at one corner: REPORT_DB, REPORT_SPEF, CORNER and
# REPORT_OUT from the environment, one corner a session as sign-off times them
source flow/common.tcl
set corner $::env(CORNER)
set out $::env(REPORT_OUT)
define_corners $corner
foreach lib $liberty($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# port budgets count from the tree's arrivals, so the parasitics are read before the constraints
# and again after them
set ::clock_tree_built 1
read_spef $::env(REPORT_SPEF)
read_sdc constraints/shift.sdc
read_spef $::env(REPORT_SPEF)

# the network from the pin through buffers and inverters to the scan flops and clock gates
set port_net [[$block findBTerm scan_en] getNet]
set front [list $port_net]
set repeaters {}
set loads {}
set depth 0
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $antenna_cell} continue
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lappend repeaters $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        lappend loads [list "[$inst getName]/[[$term getMTerm] getName]" $master]
      }
    }
  }
  if {[llength $next] > 0} {
    incr depth
  }
  set front $next
}
if {[llength $loads] == 0} {
  error "scan_en reaches no load"
}

# Insertion delay, slew and slack at every load. The insertion delay counts from the input delay,
# so it holds the chip's driver as the budgets do.
proc source_arrival {source delay} {
  foreach point [get_property [lindex [find_timing_paths -from $source -path_delay $delay] 0] points] {
    if {[get_full_name [get_property $point pin]] eq "scan_en"} {
      return [get_property $point arrival]
    }
  }
  error "no $delay path from scan_en"
}
set source [get_ports scan_en]
set source_late [source_arrival $source max]
set source_early [source_arrival $source min]

set pin_kinds [dict create]
set worst_setup {}
set worst_hold {}
set late {}
set early {}
set worst_slew {}
set hold_misses 0
foreach load $loads {
  lassign $load name master
  set pin [get_pins $name]
  dict incr pin_kinds [expr {[lsearch -exact $clock_gate_cells $master] >= 0 ? "clock gates" : "flops"}]
  set arrival_max [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set arrival_min [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  set slew [get_property $pin slew_max]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$hold < 0} {
    incr hold_misses
  }
  if {$late eq "" || $arrival_max > [lindex $late 0]} {
    set late [list $arrival_max $name]
  }
  if {$early eq "" || $arrival_min < [lindex $early 0]} {
    set early [list $arrival_min $name]
  }
  if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew $name]
  }
  if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
    set worst_setup [list $setup $name]
  }
  if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
    set worst_hold [list $hold $name]
  }
}

# the worst slew anywhere in the network, repeater pins included
foreach inst $repeaters {
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] && ![$term isOutputSignal]} continue
    set name "[$inst getName]/[[$term getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew $name]
    }
  }
}

set kinds [join [lmap {kind count} $pin_kinds {format "%d %s" $count $kind}] ", "]
puts [format "SCAN-ENABLE %s: %d loads (%s) behind %d repeaters in %d levels" $corner [llength $loads] $kinds [llength $repeaters] $depth]
puts [format "SCAN-ENABLE %s: insertion delay %.3f ns earliest, %.3f ns latest after the input delay (latest at %s)" $corner \
  [expr {[lindex $early 0] - $source_early}] [expr {[lindex $late 0] - $source_late}] [lindex $late 1]]
puts [format "SCAN-ENABLE %s: worst slew %.3f ns at %s" $corner {*}$worst_slew]
puts [format "SCAN-ENABLE %s: setup wns %.3f ns at %s" $corner {*}$worst_setup]
puts [format "SCAN-ENABLE %s: hold wns %.3f ns at %s, %d loads below zero" $corner {*}$worst_hold $hold_misses]

file mkdir [file dirname $out]
report_checks -from $source -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out
report_checks -from $source -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out
