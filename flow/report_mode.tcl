# timing of one stage's database in one sign-off mode: MODE and STAGE from the environment
source flow/common.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
read_libraries
read_db $build_dir/$stage.odb
set_wire_parasitics
if {[string match 4_* $stage] || [string match 5_* $stage] || [string match 6_* $stage]} {
  set ::clock_tree_built 1
}

# port budgets count from the tree's arrivals with wire delays, so parasitics come first
if {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_sdc constraints/$mode.sdc

set file $build_dir/${stage}_$mode.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 > $file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $file
report_checks -path_delay max -from [get_pins -hierarchical *u_macro/A_CLK] -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 3 >> $file
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $file
foreach corner {slow fast} {
  puts [format "MODE %s %s %s: setup wns %.3f tns %.2f  hold wns %.3f tns %.2f" $stage $mode $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
