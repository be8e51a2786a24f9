source flow/common.tcl
load_stage 5_10_repair

# plain fill cells; decap cells break M1.b here
filler_placement $fill_cells
global_connect
check_placement

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
