# the last pass's database with the wires of one signal net taken off and no router violation
# listed, so the stage routes nothing and must find the net without wires
source flow/common.tcl
read_db $build_dir/5_9_eco.odb
set block [ord::get_db_block]
set unrouted ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set unrouted $net
    break
  }
}
odb::dbWire_destroy [$unrouted getWire]
write_db $build_dir/5_9_eco_unrouted.odb
close [open $build_dir/5_9_eco_unrouted_drc.rpt w]
puts "wires of [$unrouted getName] taken off"
