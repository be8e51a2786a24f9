source flow/common.tcl
source flow/scan_chains.tcl
source flow/checks.tcl
load_stage 2_3_pdn

global_placement -density $place_density -routability_driven -skip_io -pad_left 1 -pad_right 1

stitch_scan_chains $build_dir/scan_chains.txt
estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
check_placed_design 0
