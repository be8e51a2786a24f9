source flow/common.tcl
source flow/scan_chains.tcl
source flow/checks.tcl
load_stage 2_3_pdn
set block [ord::get_db_block]

# A macro's read data must be captured within about 300 um of its pins, so the capture flops
# of each macro are held at its output pins during global placement, in the channel or band row
# under it. Address and write registers are left free: holding them in the channels pulled the
# offset filter's arithmetic across the field twice in one cycle (run r3).
set macro_of [dict create]
set pin_x [dict create]
foreach macro [sram_instances] {
  foreach term [$macro getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$term getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ![is_flop $inst] || [[$other getMTerm] getName] ne "D"} {
        continue
      }
      dict set macro_of $inst [$macro getName] $macro
      dict lappend pin_x $inst $x
    }
  }
}
set held {}
dict for {inst macros} $macro_of {
  if {[dict size $macros] != 1} {
    continue
  }
  set macro [lindex [dict values $macros] 0]
  set xs [dict get $pin_x $inst]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {[[$macro getBBox] yMin] - [um [expr {$macro_halo_y + 4.0}]]}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts "global place: [llength $held] flops held at the pins of their macro"

# The placer filled the channels of the macro field with pipeline logic (run r2), whose nets
# then crossed the field over the macros. Partial blockages over the field and the north strip
# keep the pipeline in the south band, and leave the channels to the held flops. The channel
# under the upper offset macros is left more room, for the offset filter of lanes 2 and 3: it
# adds each read word to a pixel sample and writes it back in one cycle, and placed in the band
# it missed by 2.8 ns (runs r3 and r4).
set field_bottom [to_um [[$block getCoreArea] yMax]]
set field_top 0.0
foreach macro [sram_instances] {
  set box [$macro getBBox]
  set field_bottom [expr {min($field_bottom, [to_um [$box yMin]])}]
  set field_top [expr {max($field_top, [to_um [$box yMax]])}]
}
set core [$block getCoreArea]
set lower_offsets [list [[sram_named *offset_ram_0*] getBBox] [[sram_named *offset_ram_1*] getBBox]]
set upper_offsets [list [[sram_named *offset_ram_2*] getBBox] [[sram_named *offset_ram_3*] getBBox]]
set filter_x1 [tcl::mathfunc::min {*}[lmap box $upper_offsets {$box xMin}]]
set filter_x2 [tcl::mathfunc::max {*}[lmap box $upper_offsets {$box xMax}]]
set filter_y1 [tcl::mathfunc::max {*}[lmap box $lower_offsets {$box yMax}]]
set filter_y2 [tcl::mathfunc::min {*}[lmap box $upper_offsets {$box yMin}]]

proc add_blockage {x1 y1 x2 y2 density} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  $blockage setMaxDensity $density
  lappend ::blockages $blockage
}
set blockages {}
add_blockage [$core xMin] [um $field_bottom] [$core xMax] $filter_y1 $field_density
add_blockage [$core xMin] $filter_y2 [$core xMax] [um $field_top] $field_density
add_blockage [$core xMin] $filter_y1 $filter_x1 $filter_y2 $field_density
add_blockage $filter_x2 $filter_y1 [$core xMax] $filter_y2 $field_density
add_blockage $filter_x1 $filter_y1 $filter_x2 $filter_y2 $filter_channel_density
add_blockage [$core xMin] [um $field_top] [$core xMax] [$core yMax] $north_density

# The initial placement by wire length alone puts much of the logic in the field, from where the
# blockages pushed it out to either side: in run r4 the offset filter of lanes 2 and 3 sat partly in
# the north strip. So the initial placement is squeezed into the band before the density-driven one.
global_placement -skip_io -skip_nesterov_place -pad_left 1 -pad_right 1
set core_bottom [$core yMin]
set band_height [expr {[um $field_bottom] - [um $macro_halo_y] - $core_bottom}]
set scale [expr {double($band_height) / [$core dy]}]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$core_bottom + round(($y - $core_bottom) * $scale)}]
  $inst setPlacementStatus PLACED
}
global_placement -density $place_density -routability_driven -skip_io -skip_initial_place -pad_left 1 -pad_right 1

# the blockage only guides global placement, legalization would take it as a hard one
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The macro inputs' diodes are fixed after global placement, so that the placer has the band's
# full rows, and legalization moves the cells that stand in their places aside.
reserve_macro_diodes

# The placer split the ratio unit between the band and the north strip, with the upper halves of
# the divider's registers and its subtract and select logic in the north. In run r17b one wire of
# the remainder update crossed the field twice and took 1.65 ns. The unit's registers and the
# combinational cells that feed them, where they lie above the band, are brought back to the mean
# place of the cells that they connect to, and legalization puts them on rows nearby.

set band_top [expr {$core_bottom + $band_height}]
foreach unit $band_units {
  set flops [lmap inst [$block getInsts] {expr {[string match "$unit.*" [$inst getName]] && [is_flop $inst] ? $inst : [continue]}}]
  set strays [lmap inst [concat $flops [fanin_cone $flops]] {expr {[lindex [$inst getLocation] 1] >= $band_top ? $inst : [continue]}}]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$y >= $band_top} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set start [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  set neighbours [dict create]
  foreach inst $strays {
    set others {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend others [$other getInst]
        }
      }
    }
    dict set neighbours $inst $others
    $inst setLocation {*}$start
  }
  for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $strays {
      set others [dict get $neighbours $inst]
      if {[llength $others] == 0} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach other $others {
        lassign [$other getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set y [expr {min(round($sum_y / [llength $others]), $band_top - [um 10.0])}]
      $inst setLocation [expr {round($sum_x / [llength $others])}] $y
    }
  }
  puts "global place: [llength $strays] registers of $unit and cells in their fan-in brought back into the band"
}

# cell area by region
set area [dict create band 0.0 field 0.0 north 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set y [to_um [lindex [$inst getLocation] 1]]
  set region [expr {$y < $field_bottom - $macro_halo_y ? "band" : ($y < $field_top ? "field" : "north")}]
  dict set area $region [expr {[dict get $area $region] + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
dict for {region value} $area {
  puts [format "global place: %s %.0f um2" $region $value]
}

stitch_scan_chains $build_dir/scan_chains.txt
estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
check_placed_design 0
