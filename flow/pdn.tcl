source flow/common.tcl
read_libraries
read_db $build_dir/2_2_scan.odb

# supplies: cell pins, and the macros' array and periphery pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails join the TopMetal1 straps through stacked vias; Metal5 straps over each macro
# take its Metal4 supply pins up to TopMetal1. pdngen wants rails to meet the first grid layer
# above them, so Metal5 straps over the band, parallel to the rails, fail with PDN-0179.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}] -offset [expr {$topmetal1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -macro -name sram -cells $sram_masters -halo [list $macro_halo_x $macro_halo_y] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -offset $metal5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# TopMetal1 landing pads for the chip's taps: three along the north edge, two at mid-height, none in the south third.
# Each pad spans several straps of its net, so a tap feeds more than one strap. The other net's straps
# stop short of the pad, and its pad sits in a row of its own beside it.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [to_um [$die dx]]
set die_height [to_um [$die dy]]
set core [$block getCoreArea]
set north_row [expr {[to_um [$core yMax]] - $pad_height / 2}]
set mid_row [expr {$die_height / 2}]
set row_offset(VDD) 0.0
set row_offset(VSS) [expr {-($pad_height + $pad_gap)}]
set tap_sites [list \
  [list [expr {$die_width / 6}] $north_row] \
  [list [expr {$die_width / 2}] $north_row] \
  [list [expr {5 * $die_width / 6}] $north_row] \
  [list [expr {$die_width / 3}] $mid_row] \
  [list [expr {2 * $die_width / 3}] $mid_row]]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set pad_width [expr {($pad_straps - 1) * $topmetal1_pitch + $topmetal1_width}]

# centre of the TopMetal1 strap of a net nearest to x
proc nearest_strap {net x} {
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::topmetal1 || [$box getDX] > [$box getDY]} continue
      set centre [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
        set best $centre
      }
    }
  }
  return $best
}

# cut a net's TopMetal1 straps and the vias onto them out of a box, keeping the strap ends on either side
proc clear_box {net x1 y1 x2 y2} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[$via getTopLayer] ne $::topmetal1} continue
      } else {
        if {[$box getTechLayer] ne $::topmetal1} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_x1 box_y1 box_x2 box_y2
        if {$box_y1 < $y1} {
          odb::dbSBox_create $swire $::topmetal1 $box_x1 $box_y1 $box_x2 $y1 STRIPE
        }
        if {$box_y2 > $y2} {
          odb::dbSBox_create $swire $::topmetal1 $box_x1 $y2 $box_x2 $box_y2 STRIPE
        }
      }
      odb::dbSBox_destroy $box
    }
  }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  $net setSpecial
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setIoType INOUT
  $term setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
}
foreach name {VDD VSS} other {VSS VDD} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  set swire [lindex [$net getSWires] 0]
  foreach site $tap_sites {
    lassign $site x y
    set x [nearest_strap $net $x]
    set y [expr {$y + $row_offset($name)}]
    set x1 [um [expr {$x - $pad_width / 2}]]
    set y1 [um [expr {$y - $pad_height / 2}]]
    set x2 [um [expr {$x + $pad_width / 2}]]
    set y2 [um [expr {$y + $pad_height / 2}]]
    set clearance [um $pad_clearance]
    clear_box [$block findNet $other] [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] \
      [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]
    odb::dbSBox_create $swire $topmetal1 $x1 $y1 $x2 $y2 STRIPE
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $topmetal1 $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    puts "tap $name at [format %.1f $x] [format %.1f $y], pad [format %.1f $pad_width] x [format %.1f $pad_height] um"
  }
}

save_stage 2_3_pdn
