# platform
set design larch_hdrc
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads 8

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
}
set corner_suffix(slow) {stdcell_slow_1p08V_125C slow_1p08V_125C}
set corner_suffix(fast) {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
set corner_suffix(typ) {stdcell_typ_1p20V_25C typ_1p20V_25C}
foreach corner {slow fast typ} {
  lassign $corner_suffix($corner) cells memories
  set liberty($corner) [list $platform_dir/lib/sg13g2_$cells.lib]
  foreach master $sram_masters {
    lappend liberty($corner) $sram_dir/lib/${master}_$memories.lib
  }
}

# synthesis
set synth_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
}
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set lcu_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set synth_period_ps 10000

# floorplan
set flow_sdc constraints/flow.sdc
set site CoreSite
set target_utilization 0.53
set utilization_tolerance 5.0
set die_margin 10.0
set macro_channel 60.0
set macro_edge_gap 40.0
set south_band_height 500.0
set north_strip_min 200.0
# the gaps between macro columns carry wires only, channels under a macro hold its own logic
set macro_halo_x 30.0
set macro_halo_y 10.0
set row_min_width 20.0
set pin_layer Metal2
set north_pin_pitch 6.0
# clock tree, taps, ties and repair grew the cell area after scan from 878,129 to 1,125,566 um2
# in run r2, so the frozen outline allows 1.28
set tree_repair_growth 1.28
set frozen_core {4067.52 2033.64}

# power grid
set rail_width 0.44
set metal5_width 4.0
set metal5_pitch 40.0
set metal5_offset 5.0
set topmetal1_width 12.0
set topmetal1_pitch 120.0
# stacks from the rails to TopMetal1, cuts across the strap
set rail_stack_columns 14
# Metal5 straps in the rows outside the macros, one per net every band_strap_rows rows
set band_strap_width 2.0
set band_strap_spacing 1.0
set band_strap_rows 8
# landing pads span three straps of their net; the other net's pad is in the row below
set pad_straps 3
set pad_height 30.0
set pad_gap 10.0
set pad_clearance 4.0

# placement
set place_density 0.62
# channels keep room for the flops held at their macro's pins and little else, and the
# north strip for the control units
set field_density 10
# units whose registers all sit in the band, kept there with their logic
set band_units {u_ratio}
set north_density 20
set filter_channel_density 60
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_antennanp}
set setup_margin 0.05
set slew_margin 50
set cap_margin 20
set hold_margin 0.03

# scan
set scan_chains_clk 7
set scan_chains_axi 1
set scan_band 40.0

# clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_buf_distance 200
set cts_cluster_diameter 60
# register trunk repeaters from the pin down the gap
set trunk_step 400.0
set macro_clock_lead 0.8
# the macro branch is delayed down to this lead; routed, r6's lead came out 0.25 ns above the tree's
set macro_lead_target 1.2
# leaves more than a step ahead of the 90th percentile of register arrivals get repeaters
set skew_quantile 0.9
set skew_step 0.08
set skew_rounds 10
set skew_buffer sg13g2_buf_2
set clock_balance_step 0.08

# routing
set min_route_layer Metal2
set max_route_layer TopMetal1
# Metal4 in the gaps and TopMetal1 over the macros carry every vertical wire across the macro field,
# so they keep nearly all their capacity: at 0.15 both overflowed over the gain and line store columns.
# Metal5 over the macros loses tracks to the grid's Via4 arrays, and detailed routing left 3,500
# Metal5 shorts there at 0.1. TopMetal1's tracks already stand at its width plus spacing.
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.05 Metal5 0.3 TopMetal1 0.05}
# detailed routing passes, first route and after antenna repair; the router stops sooner once clean.
# After the diodes the router starts again from its first pass (22,752 violations in run r5),
# so it gets as many passes as the first route.
set route_passes 10
set antenna_route_passes 10
set antenna_rounds 2

# extraction: sign-off scales the extracted capacitance by 1.12 at slow and 0.88 at fast
set corner_cap_scale {slow 1.12 fast 0.88}

# Clock edits on the routed database. A gate output slew above clock_gate_slew gets a drive
# buffer: the offset filter's write gate had 1.69 ns in run r9, the fusion lane gates 0.97 to
# 1.23 ns with their trees at the mean arrival. Port registers more than port_skew_trigger
# from the mean are brought within port_skew_target, at an assumed port_lift_step a repeater.
set antenna_cell sg13g2_antennanp
# A diode counts for a macro pin, or for a cell input that a macro drives, up to this far from it
# (Manhattan).
set macro_diode_reach 120.0
# rows under a macro's halo in which its input pins' diodes are fixed after global placement
set macro_diode_rows 3
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_gate_slew 1.5
set clock_gate_buffer sg13g2_buf_16
set clock_gate_delay sg13g2_dlygate4sd3_1
# the kit's Liberty fanout limit, which binds clock nets too
set clock_fanout_limit 8
set clock_split_buffer sg13g2_buf_8
# clock slew at a register at slow above which its leaf net is split; sign-off's limit is 150 ps at
# typical, and 0.18 ns left one pin at 150.5 ps in run r12b, 0.17 ns one at 151.2 ps in run r17b
set clock_sink_slew 0.16
set port_pins {D SCD SCE RESET_B}
set port_skew_trigger 0.4
set port_skew_target 0.3
set port_lift_step 0.12
# macro lead after routing, with room for the repair rounds' wires and the step's error
set macro_lead_floor 1.0
# Capture leaves lifted for the macro lead stay this far after the mean arrival, inside the
# port registers' 0.5 ns, so that the register tree keeps within the clock report's 1.0 ns.
set capture_lift_bar 0.45

# repair on the routed database, and hold with room for the difference between global routes and
# their detailed wires. A net that a round makes is timed on its placement estimate and routes
# longer: with margins of 10% the third round left 87 slew and 39 load misses (run r17b).
set eco_slew_margin 25
set eco_cap_margin 25
set eco_repair_tns 100
set eco_hold_margin 0.05
# a delay cell of about 0.1 ns at fast and 0.3 ns at slow for hold endpoints that repair leaves short
set leftover_hold_cell sg13g2_dlygate4sd1_1
set leftover_setup_room 1.0
set leftover_slew_cell sg13g2_buf_8
# repeaters that take a connection round a landing pad over a macro, this far from its edge
set steer_buffer sg13g2_buf_4
set steer_clearance 20.0
# registers whose fan-in the last round draws together, and its sizing: setup slack at slow that
# a path must reach on the extraction, leaving room for the nets that are routed again
set compact_registers {u_ratio.lg_high* u_ratio.lg_full* u_ratio.hg_high* u_ratio.hg_full* u_ratio.overflow*}
set size_target 0.25
set size_steps 3000
# useful skew for endpoints that sizing leaves short: setup slack to reach, and the most repeaters
# in front of one register's clock pin
set useful_skew_target 0.05
set useful_skew_steps 3
# register tree spread that the last pass keeps, the clock report's bars, less a margin
set tree_spread_bar {clk 1.00 axi_clk 0.40}
set tree_spread_margin 0.03

# finishing
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
