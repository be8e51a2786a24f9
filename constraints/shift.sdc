set mode shift
set clk_period 40.0
set axi_clk_period 40.0

source constraints/clocks.sdc
source constraints/modes.sdc
source constraints/margins.sdc

source /opt/signoff/sdc.tcl
source constraints/shift_ports.sdc
