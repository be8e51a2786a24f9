set mode mbist
set clk_period 10.0
set axi_clk_period 20.0

source constraints/clocks.sdc
source constraints/modes.sdc
source constraints/margins.sdc

source /opt/signoff/sdc.tcl
source constraints/pixel.sdc
source constraints/coded.sdc
source constraints/axi.sdc
source constraints/test.sdc
