# a macro turned upside down, a south pin moved north and a cell dropped into a channel
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *gain_ram_lg* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    set box [$inst getBBox]
  }
}
set term [$block findBTerm {pix_data[5]}]
set pin [lindex [$term getBPins] 0]
foreach shape [$pin getBoxes] {
  set layer [$shape getTechLayer]
}
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer 100000 [expr {$top - 1000}] 100300 $top
$pin setPlacementStatus PLACED
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [$box xMin] [expr {[$box yMin] + 2000}]
    break
  }
}
