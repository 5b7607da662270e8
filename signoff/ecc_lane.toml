include = "signoff/ecc_lane.limits.toml"
design = "designs/ecc_lane.json"

[files]
synth = "build/ecc_lane/synth.v"
def = "build/ecc_lane/final.def"
gds = "build/ecc_lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ecc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecc_lane.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_mode = 0, scan_en = 0, scan_cap_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis, so the RTL ties scan_out low and leaves scan_in unread"

# SOUTH-EDGE PORT BUDGETS
# The top registers both sides of every lane port next to the lane, so each side gets half the core period.
[[timing.port]]
name = ["req_*", "rsp_*", "cmd_*", "scan_*"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = ["cfg_*", "rst_*"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name = ["sts_*", "evt_*"]
output_ns = [0.0, 0.4444]

# SHIFT MODE
[[timing.port]]
name = "dfi_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "clk_dfi"
modes = ["shift"]
input_ns = [0.0, 0.45]
