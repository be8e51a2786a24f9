# chains are stitched by placement: seven on clk and one on axi_clk, each clock's flops cut
# into equal slices west to east and walked north to south in bands, alternating direction

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc net_driver {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [list port [$term getName]]
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list cell $term]
    }
  }
  return {}
}

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {![llength $driver]} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# a synchronizer's first stage drives one flop's D input and nothing else
proc feeds_only_a_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]}]
}

proc placement_order {flops chains band} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst [to_um $x] [to_um $y]]
  }
  set located [lsort -real -index 1 $located]
  set total [llength $located]
  set slices {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set slice {}
    foreach item [lrange $located $first $last] {
      lassign $item inst x y
      set row [expr {int(-$y / $band)}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend slice [list $inst $row $key]
    }
    set slice [lsort -integer -index 1 [lsort -real -index 2 $slice]]
    set ordered {}
    foreach item $slice {
      lappend ordered [lindex $item 0]
    }
    lappend slices $ordered
  }
  return $slices
}

proc q_net {inst name} {
  set term [$inst findITerm Q]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

proc stitch_scan_chains {report} {
  set block [ord::get_db_block]
  set domains [dict create clk {} axi_clk {}]
  foreach inst [scan_flops] {
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
      error "scan flop [$inst getName] is clocked from '$port', not from clk or axi_clk"
    }
    dict lappend domains $port $inst
  }

  set chains [concat \
    [placement_order [dict get $domains clk] $::scan_chains_clk $::scan_band] \
    [placement_order [dict get $domains axi_clk] $::scan_chains_axi $::scan_band]]

  set enable [[$block findBTerm scan_en] getNet]
  foreach inst [scan_flops] {
    [$inst findITerm SCE] connect $enable
  }

  set out [open $report w]
  set index 0
  foreach chain $chains {
    # no chain may end on a synchronizer's first stage
    set tail [expr {[llength $chain] - 1}]
    while {$tail >= 0 && [feeds_only_a_flop [lindex $chain $tail]]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "chain $index has no flop that may end it"
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set position 0
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set previous [q_net $inst "scan_chain_${index}_$position"]
      incr position
    }

    # the port was tied low in the RTL
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }

    set clock [expr {$index < $::scan_chains_clk ? "clk" : "axi_clk"}]
    puts $out "chain $index clock $clock length [llength $chain] in scan_in\[$index\] out scan_out\[$index\]"
    foreach inst $chain {
      puts $out "  [$inst getName]"
    }
    puts "scan chain $index: [llength $chain] flops on $clock"
    incr index
  }
  close $out
}
