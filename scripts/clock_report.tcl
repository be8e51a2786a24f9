source flow/common.tcl
source flow/clock_checks.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/6_final.odb"}]
set checks_dir [expr {[info exists ::env(CHECKS_BUILD)] ? $::env(CHECKS_BUILD) : "build/checks"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$checks_dir/clock_report.txt"}]
file mkdir [file dirname $report_file]
file delete $report_file

proc fail {reason} {
  puts "CLOCK-REPORT FAIL: $reason"
  exit 1
}

# design and functional constraints
if {![file exists $database]} {
  fail "no database $database"
}
if {[catch {
  read_libraries
  read_db $database
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
} message]} {
  fail "can't load $database: $message"
}

if {[info exists ::env(CLOCK_CASE)]} {
  if {[catch {source $::env(CLOCK_CASE)} message]} {
    fail "case $::env(CLOCK_CASE) did not apply: $message"
  }
}

# parasitics
if {[info exists ::env(CLOCK_SPEF)]} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    fail "no parasitics file $::env(CLOCK_SPEF)"
  }
  if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
    fail "can't read $::env(CLOCK_SPEF): $message"
  }
  set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
  set_wire_parasitics
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set lines [list "database $database" "constraints func, propagated clocks, parasitics $parasitics" ""]
set failures {}

# utilization: cells, taps and macros over the core, fill left out
set block [ord::get_db_block]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set group [expr {[$master isBlock] ? "macros" : ($type eq "CORE_WELLTAP" ? "taps" : "cells")}]
  dict set area $group [expr {[dict get $area $group] + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set utilization [expr {100.0 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]
set target [expr {100 * $target_utilization}]
lappend lines [format "utilization %.1f%%, target %.0f%% within %.0f points" $utilization $target $utilization_tolerance]
dict for {group value} $area {
  lappend lines [format "  %-8s %12.0f um2" $group $value]
}
lappend lines [format "  %-8s %12.0f um2" core $core_area] ""
if {abs($utilization - $target) > $utilization_tolerance} {
  lappend failures [format "utilization %.1f%% is more than %.0f points from %.0f%%" $utilization $utilization_tolerance $target]
}

# register sinks of each clock, each arrival midway between early and late so that the derates cancel.
# Macros and clock gates are left out because the macros take an early branch on purpose,
# and report_clock_skew, which counts them, overstates the skew of the register trees.
# Limits: port registers must stay within 0.5 ns of their clock's mean, so no tree may spread
# over 1.0 ns. axi_clk keeps the 0.40 ns that its tree has met since run r1.
set skew_limit {clk 1.00 axi_clk 0.40}
set arrivals [::clock_arrival::latencies $sram_masters]
set registers 0
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ni $sram_masters} {
    incr registers
  }
}
set clocked 0
set skews [dict create]
lappend lines "clock     corner  sinks   min    mean   max    skew   limit  (ns)"
foreach clock {clk axi_clk} {
  if {![dict exists $arrivals $clock] || ![dict size [dict get $arrivals $clock]]} {
    fail "no register clock arrivals for $clock"
  }
  set pins [dict get $arrivals $clock]
  incr clocked [dict size $pins]
  foreach corner {slow fast} {
    set times {}
    set earliest ""
    set latest ""
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        fail "[sta::get_full_name $pin] has no $clock arrival at $corner"
      }
      set time [sta::time_sta_ui [dict get $corners $corner]]
      if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time [sta::get_full_name $pin]]
      }
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [sta::get_full_name $pin]]
      }
      lappend times $time
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set limit [dict get $skew_limit $clock]
    dict set skews $clock,$corner $skew
    lappend lines [format "%-9s %-6s %6d  %.3f  %.3f  %.3f  %.3f  %.2f" $clock $corner [llength $times] \
      [lindex $earliest 0] $mean [lindex $latest 0] $skew $limit]
    lappend lines "  earliest [lindex $earliest 1]" "  latest   [lindex $latest 1]"
    if {$skew > $limit} {
      lappend failures [format "%s register skew %.3f ns at %s is over %.2f ns" $clock $skew $corner $limit]
    }
  }
}
lappend lines "$clocked of $registers register clock pins reached by clk or axi_clk" ""
if {$clocked != $registers} {
  lappend failures "[expr {$registers - $clocked}] of $registers registers have no clock arrival"
}

# macro clock lead at slow with derates
set macros [sram_instances]
if {![llength $macros]} {
  fail "no SRAM macros in $database"
}
set lead_file [file rootname $report_file]_macro_lead.txt
if {[catch {report_macro_lead $lead_file} message]} {
  fail "macro clock lead not measured: $message"
}
set stream [open $lead_file]
set measured {}
set worst ""
while {[gets $stream line] >= 0} {
  lappend lines $line
  if {[regexp {^(\S+) +macro late [-0-9.]+ +capture early [-0-9.]+ +lead ([-0-9.]+) +flops [0-9]+$} $line -> name lead]} {
    lappend measured $name
    if {$worst eq "" || $lead < [lindex $worst 0]} {
      set worst [list $lead $name]
    }
  } elseif {[regexp {^(\S+): no clock arrival$} $line -> name]} {
    lappend failures "$name has no clock arrival at the macro or at any capture flop"
  } elseif {![string match "worst lead *" $line]} {
    fail "unparsed line in $lead_file: $line"
  }
}
close $stream
if {[llength $measured] != [llength $macros]} {
  lappend failures "macro clock lead measured at [llength $measured] of [llength $macros] macros"
}
if {$worst ne "" && [lindex $worst 0] < $macro_clock_lead} {
  lappend failures [format "macro clock lead %.3f ns at %s is short of %.2f ns" {*}$worst $macro_clock_lead]
}

set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream

if {[llength $failures]} {
  foreach reason $failures {
    puts "CLOCK-REPORT FAIL: $reason"
  }
  exit 1
}
puts [format "CLOCK-REPORT PASS utilization %.1f%%, register skew %.3f ns (clk) and %.3f ns (axi_clk) at slow,\
  macro clock lead %.3f ns at %s" $utilization [dict get $skews clk,slow] [dict get $skews axi_clk,slow] {*}$worst]
