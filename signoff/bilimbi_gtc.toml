include = "signoff/bilimbi_gtc.limits.toml"
design = "design.json"

# Placed layout until the routed database exists
[files]
synth = "build/synth/bilimbi_gtc.v"
def = "build/flow/5_scan_stitch.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps the flops and stitches the chains after placement"

# Functional ports in shift
# Data pins are held quiet by the tester while it shifts, and only get a budget so that
# every input and output keeps a bounded path in that mode.
[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "e_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[allow]]
names = ["sg13g2_dllrq_1"]
what = "cell"
reason = "lockup latches between clock trees on the scan chains"
