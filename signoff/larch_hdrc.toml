include = "signoff/larch_hdrc.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# reset ports enter two-flop synchronizers in their own domains
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "outside reset pins, synchronized before use in each domain"

# test mode bypasses the synchronizers so the tester drives reset directly
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "reset synchronizers are bypassed by test_mode, so the tester owns the reset timing"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[power]
workload = "test=workload"
mode = "func"
