source flow/common.tcl
set ::clock_tree_built 1
set stage $::env(REPORT_STAGE)
load_stage $stage
set_propagated_clock [all_clocks]

# the extraction is read back as a SPEF, since extract_parasitics alone does not annotate the timer
read_extraction $stage
read_sdc $flow_sdc
report_stage ${stage}_extracted
