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
