source flow/common.tcl
source flow/checks.tcl
load_stage 3_1_global_place

# timing repair at the slow and fast corners
estimate_parasitics -placement
buffer_ports -inputs -outputs
# a slew margin makes repair drive long wires with strong buffers from the start
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
set_placement_padding -global -left 1 -right 1
# the diodes fixed under the macro pins stand side by side
set_placement_padding -masters $antenna_cell -left 0 -right 0
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# repair strings rebuffer cells along side paths and then fails on them, so the chains
# go and sizing alone finishes the job
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
check_placed_design
