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
