# holds a placed database and the flow's settings to the floorplan and scan targets
source flow/settings.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc verdict {item ok detail} {
  if {$ok} {
    puts "FLOORPLAN PASS $item: $detail"
  } else {
    puts "FLOORPLAN FAIL $item: $detail"
    incr ::failures
  }
}

# utilization: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict utilization [expr {abs($utilization - 100 * $target_utilization) <= $utilization_tolerance}] \
  "[format %.1f $utilization]% (target [expr {100 * $target_utilization}]% within $utilization_tolerance points)"
verdict aspect [expr {$ratio >= 1.9 && $ratio <= 2.15}] "core [format %.1f [um [$core dx]]] x [format %.1f [um [$core dy]]] um, [format %.2f $ratio]:1"

# macros: fifteen, R0 or MY with their pins on the south edge, in four columns above the band
verdict macro_count [expr {[llength $macros] == 15}] "[llength $macros] macros"
set band_top [expr {[$core yMin] + round(($south_band_height - 4.0) * $units)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set south 1
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    if {![$term isConnected]} continue
    if {[[$term getBBox] yMin] > [$box yMin] + round(2 * $units)} {
      set south 0
    }
  }
  verdict macro/$name [expr {$orient in {R0 MY} && $south && [$box yMin] >= $band_top && [$inst isFixed]}] \
    "$orient at [format %.1f [um [$box xMin]]] [format %.1f [um [$box yMin]]], pins [expr {$south ? "south" : "not south"}]"
}

proc column_of {name} {
  foreach {pattern column} {*offset_ram* 0 *stats_ram* 0 *gain_ram* 1 *line_ram* 2 *fifo_ram* 3} {
    if {[string match $pattern $name]} {
      return $column
    }
  }
  return -1
}
set order_ok 1
foreach inst $macros {
  foreach other $macros {
    if {[column_of [$inst getName]] < [column_of [$other getName]] && [[$inst getBBox] xMax] > [[$other getBBox] xMin]} {
      set order_ok 0
    }
  }
}
verdict macro_columns $order_ok "offsets, gains, line stores and fifo stand west to east"

# keep-outs: channels between macros and no cell within a halo of one
set channel_ok 1
foreach inst $macros {
  foreach other $macros {
    if {$inst eq $other} continue
    set a [$inst getBBox]
    set b [$other getBBox]
    set apart [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax], [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    if {$apart < round(($macro_channel - 0.5) * $units)} {
      set channel_ok 0
      puts "  [$inst getName] and [$other getName] are [format %.1f [um $apart]] um apart"
    }
  }
}
verdict channels $channel_ok "every macro at least $macro_channel um from the next"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - round($macro_halo_x * $units) + 1 && [$box xMin] < [$keep xMax] + round($macro_halo_x * $units) - 1 &&
        [$box yMax] > [$keep yMin] - round($macro_halo_y * $units) + 1 && [$box yMin] < [$keep yMax] + round($macro_halo_y * $units) - 1} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells inside a macro's halo ($macro_halo_x x $macro_halo_y um)"

# pins: sides and order
proc bus {name high {low 0}} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set south_pins [concat [bus pix_data 95] pix_fv pix_lv pix_ob [bus cod_data 127] cod_valid cod_ready cod_eol cod_eof]
set north_pins [concat \
  [bus axi_awaddr 15] axi_awvalid axi_awready [bus axi_wdata 31] [bus axi_wstrb 3] axi_wvalid axi_wready \
  [bus axi_bresp 1] axi_bvalid axi_bready [bus axi_araddr 15] axi_arvalid axi_arready [bus axi_rdata 31] \
  [bus axi_rresp 1] axi_rvalid axi_rready axi_irq clk axi_clk rst_n axi_rst_n scan_en test_mode \
  [bus scan_in 7] [bus scan_out 7] mbist_en mbist_done mbist_fail]

proc pin_side {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
foreach {side names} [list south $south_pins north $north_pins] {
  set ok 1
  set last -1
  foreach name $names {
    set term [$block findBTerm $name]
    if {$term eq "NULL" || ![llength [$term getBPins]]} {
      puts "  $name has no pin"
      set ok 0
      continue
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    if {[pin_side $term] ne $side || [$box xMin] <= $last} {
      puts "  $name is [pin_side $term] at [format %.2f [um [$box xMin]]]"
      set ok 0
    }
    set last [$box xMin]
  }
  verdict pins_$side $ok "[llength $names] pins on the $side edge in order, west to east"
}
set signal_ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  incr signal_ports
}
verdict port_count [expr {$signal_ports == [llength $south_pins] + [llength $north_pins]}] "$signal_ports signal ports"

# scan: trace each chain from its input port along SCD and Q
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} {
    lappend flops $inst
    if {![string match sg13g2_sdf* $master]} {
      verdict scan_flop/[$inst getName] 0 "$master is not a scan flop"
    }
  }
}
# what a net reaches through buffers and delay cells: scan inputs and ports
proc reached {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getBTerms] {
      lappend ports [$term getName]
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$term getMTerm] getName] eq "SCD"} {
        lappend inputs $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend nets [$output getNet]
      }
    }
  }
  return [list $inputs $ports]
}

set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains_clk + $scan_chains_axi} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set reaches 0
  set broken ""
  while {$net ne "NULL"} {
    lassign [reached $net] inputs ports
    if {"scan_out\[$chain\]" in $ports} {
      set reaches 1
    }
    if {[llength $inputs] == 0} break
    if {[llength $inputs] > 1} {
      set broken "fans out to [llength $inputs] scan inputs"
      break
    }
    set next [lindex $inputs 0]
    if {[dict exists $visited [$next getName]]} {
      set broken "meets [$next getName] twice"
      break
    }
    dict set visited [$next getName] $chain
    incr length
    set net [[$next findITerm Q] getNet]
  }
  verdict scan_chain/$chain [expr {$length > 0 && $reaches && $broken eq ""}] \
    "$length flops from scan_in\[$chain\] to [expr {$reaches ? "scan_out\[$chain\]" : "no output"}] $broken"
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 [expr {$scan_chains_clk - 1}]]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
verdict scan_balance [expr {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest}] "core chains $shortest to $longest flops"
verdict scan_coverage [expr {[dict size $visited] == [llength $flops]}] "[dict size $visited] of [llength $flops] flops on a chain"

# routing layers: Metal1 to TopMetal1, nothing of the block on TopMetal2
set top_used 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_used
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_used
      }
    }
  }
}
verdict routing_layers [expr {$min_route_layer in {Metal1 Metal2} && $max_route_layer eq "TopMetal1" && $top_used == 0}] \
  "signals $min_route_layer to $max_route_layer, $top_used shapes on TopMetal2"

if {$failures} {
  puts "FLOORPLAN FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN PASS"
