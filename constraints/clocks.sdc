# axi_clk is divided from clk at the chip level and rises with every second clk edge,
# so both start at zero and paths between them are timed as synchronous paths
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
