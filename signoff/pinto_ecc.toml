include = "signoff/pinto_ecc.limits.toml"
design = "designs/pinto_ecc.json"
patience = 4

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pinto_ecc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pinto_ecc.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "ecc_lane"
lef = "build/ecc_lane/views/ecc_lane.lef"
gds = "build/ecc_lane/final.gds"
lib = { slow = "build/ecc_lane/views/ecc_lane_SS.lib", typical = "build/ecc_lane/views/ecc_lane_TT.lib", fast = "build/ecc_lane/views/ecc_lane_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_mode = 0, scan_en = 0, scan_cap_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis, so the RTL ties scan_out low and leaves scan_in unread"

# PORT BUDGETS THAT THE LOCKED LIMITS LEAVE OPEN
[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.98]

[[timing.port]]
name = "scan_clk"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 2.0]
output_ns = [0.0, 2.0]
