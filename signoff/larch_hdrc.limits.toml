kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
# 2% per rail at 1.25 times peak power, stated at the workload's peak power
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# scan shift
[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

# axi clock, divided from the core clock at the chip level
[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

# pixel bus from the sensor receiver
[[timing.port]]
name = ["pix_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.1, 4.0]
driver = "sg13g2_buf_4"

# coded bus to the frame writer
[[timing.port]]
name = ["cod_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.1, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# axi4-lite
[[timing.port]]
name = ["axi_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# clocks, resets and test pins
[[timing.port]]
name = ["*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.1, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained line rate of the peak workload
[[goal]]
figure = "bench_line_cycles"
max = 1056

# outline fixed at RTL freeze: 53% utilization at about 2:1, die 4087.68 x 2056.32 um
[[goal]]
figure = "die_area_um2"
max = 8405600
