source flow/common.tcl
read_libraries
read_db $build_dir/2_1_floorplan.odb

# scan_replace crashes once the grid is built, so flops become scan flops here
scan_replace

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr count
  }
}
puts "scan flops: $count"
save_stage 2_2_scan
