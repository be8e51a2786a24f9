# the flow times the functional clocks with the test inputs left free, so that one
# session covers the paths of every mode and shift paths get hold repair
set mode flow
set clk_period 10.0
set axi_clk_period 20.0

source constraints/clocks.sdc
source constraints/margins.sdc

source /opt/signoff/sdc.tcl
source constraints/pixel.sdc
source constraints/coded.sdc
source constraints/axi.sdc
source constraints/test.sdc

# test_mode is static, set before the clocks start, and every mode holds it by case analysis. Left
# free here after the tree together with scan_en, it gave repair about 4,000 scan-enable and reset
# pins to chase at 100 MHz (run r6). The placement keeps its constraints as they were, so that it
# stays run r5's.
if {[info exists ::clock_tree_built]} {
  set_false_path -from [get_ports test_mode]

  # The tester changes scan_en only between shift pulses, one shift period (40 ns) ahead of the
  # next edge, and sign-off's shift mode times these paths at that period with no exception. The
  # flow times the functional clocks only, so it gives these paths the shift period for setup,
  # four clk or two axi_clk periods, and keeps their hold check at the launch edge.
  set_multicycle_path 4 -setup -end -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path 3 -hold -end -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path 2 -setup -end -from [get_ports scan_en] -to [get_clocks axi_clk]
  set_multicycle_path 1 -hold -end -from [get_ports scan_en] -to [get_clocks axi_clk]
}
