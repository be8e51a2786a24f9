# routing obstructions on every routing layer over the nand2 cell nearest the core's centre in
# the last pass's database, with a router violation listed over it
source flow/common.tcl
read_db $build_dir/5_9_eco.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set nearest ""
set nearest_distance ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_nand2_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
set box [$nearest getBBox]
set x1 [expr {[$box xMin] - [um 2.0]}]
set y1 [expr {[$box yMin] - [um 2.0]}]
set x2 [expr {[$box xMax] + [um 2.0]}]
set y2 [expr {[$box yMax] + [um 2.0]}]
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
write_db $build_dir/5_9_eco_blocked.odb

set report [open $build_dir/5_9_eco_blocked_drc.rpt w]
puts $report "violation type: Short"
puts $report "\tsrcs: net:[[[$nearest findITerm Y] getNet] getName]"
puts $report [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer Metal2" [to_um $x1] [to_um $y1] [to_um $x2] [to_um $y2]]
close $report
puts "obstructions over [$nearest getName] from ([to_um $x1], [to_um $y1]) to ([to_um $x2], [to_um $y2]) um"
