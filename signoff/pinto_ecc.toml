include = "signoff/pinto_ecc.limits.toml"
design = "designs/pinto_ecc.json"
# The constraint audit times each of the top's 7,671 ports in turn, and one mode's audit needs about 95 minutes
# (run K51), so the three modes, taken one after another, would take nearly 5 hours. The top's database
# is large enough that the run takes its sessions one at a time; the longest tool besides the audit, LVS, took
# about 55 minutes in run S4, so every time-out is lengthened by a quarter, which leaves the whole run near five hours.
patience = 1.25

# The top's build folder; -D top=FOLDER judges a trial layout built with make TOP=FOLDER.
[vars]
top = "build/top"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pinto_ecc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pinto_ecc.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pinto_ecc.capture.sdc"]

# CAPTURE CLOCK
# The locked limits give scan_clk its 10 ns period and uncertainty in shift alone. Capture runs on the same test
# clock, so it gets the same figures here, which keeps it from falling back to the core's target period.
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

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
modes = ["shift", "capture"]
input_ns = [1.0, 2.0]
output_ns = [0.0, 2.0]

# STRUCTURE
# Addresses are byte addresses of whole 32-byte lines: the interface gives address outputs with bits 4 to 0 at
# zero and ignores those bits on address inputs.
[[allow]]
what = "constant_output"
names = ["ctl0_cmd_addr[0]", "ctl0_cmd_addr[1]", "ctl0_cmd_addr[2]", "ctl0_cmd_addr[3]", "ctl0_cmd_addr[4]",
         "ctl0_rsp_addr[0]", "ctl0_rsp_addr[1]", "ctl0_rsp_addr[2]", "ctl0_rsp_addr[3]", "ctl0_rsp_addr[4]",
         "ctl1_cmd_addr[0]", "ctl1_cmd_addr[1]", "ctl1_cmd_addr[2]", "ctl1_cmd_addr[3]", "ctl1_cmd_addr[4]",
         "ctl1_rsp_addr[0]", "ctl1_rsp_addr[1]", "ctl1_rsp_addr[2]", "ctl1_rsp_addr[3]", "ctl1_rsp_addr[4]",
         "ctl2_cmd_addr[0]", "ctl2_cmd_addr[1]", "ctl2_cmd_addr[2]", "ctl2_cmd_addr[3]", "ctl2_cmd_addr[4]",
         "ctl2_rsp_addr[0]", "ctl2_rsp_addr[1]", "ctl2_rsp_addr[2]", "ctl2_rsp_addr[3]", "ctl2_rsp_addr[4]",
         "ctl3_cmd_addr[0]", "ctl3_cmd_addr[1]", "ctl3_cmd_addr[2]", "ctl3_cmd_addr[3]", "ctl3_cmd_addr[4]",
         "ctl3_rsp_addr[0]", "ctl3_rsp_addr[1]", "ctl3_rsp_addr[2]", "ctl3_rsp_addr[3]", "ctl3_rsp_addr[4]",
         "ctl4_cmd_addr[0]", "ctl4_cmd_addr[1]", "ctl4_cmd_addr[2]", "ctl4_cmd_addr[3]", "ctl4_cmd_addr[4]",
         "ctl4_rsp_addr[0]", "ctl4_rsp_addr[1]", "ctl4_rsp_addr[2]", "ctl4_rsp_addr[3]", "ctl4_rsp_addr[4]",
         "ctl5_cmd_addr[0]", "ctl5_cmd_addr[1]", "ctl5_cmd_addr[2]", "ctl5_cmd_addr[3]", "ctl5_cmd_addr[4]",
         "ctl5_rsp_addr[0]", "ctl5_rsp_addr[1]", "ctl5_rsp_addr[2]", "ctl5_rsp_addr[3]", "ctl5_rsp_addr[4]",
         "ctl6_cmd_addr[0]", "ctl6_cmd_addr[1]", "ctl6_cmd_addr[2]", "ctl6_cmd_addr[3]", "ctl6_cmd_addr[4]",
         "ctl6_rsp_addr[0]", "ctl6_rsp_addr[1]", "ctl6_rsp_addr[2]", "ctl6_rsp_addr[3]", "ctl6_rsp_addr[4]",
         "ctl7_cmd_addr[0]", "ctl7_cmd_addr[1]", "ctl7_cmd_addr[2]", "ctl7_cmd_addr[3]", "ctl7_cmd_addr[4]",
         "ctl7_rsp_addr[0]", "ctl7_rsp_addr[1]", "ctl7_rsp_addr[2]", "ctl7_rsp_addr[3]", "ctl7_rsp_addr[4]"]
reason = "line addresses: bits 4 to 0 of every address output are zero"

[[allow]]
what = "unread_input"
names = ["ctl0_req_addr[0]", "ctl0_req_addr[1]", "ctl0_req_addr[2]", "ctl0_req_addr[3]", "ctl0_req_addr[4]",
         "ctl1_req_addr[0]", "ctl1_req_addr[1]", "ctl1_req_addr[2]", "ctl1_req_addr[3]", "ctl1_req_addr[4]",
         "ctl2_req_addr[0]", "ctl2_req_addr[1]", "ctl2_req_addr[2]", "ctl2_req_addr[3]", "ctl2_req_addr[4]",
         "ctl3_req_addr[0]", "ctl3_req_addr[1]", "ctl3_req_addr[2]", "ctl3_req_addr[3]", "ctl3_req_addr[4]",
         "ctl4_req_addr[0]", "ctl4_req_addr[1]", "ctl4_req_addr[2]", "ctl4_req_addr[3]", "ctl4_req_addr[4]",
         "ctl5_req_addr[0]", "ctl5_req_addr[1]", "ctl5_req_addr[2]", "ctl5_req_addr[3]", "ctl5_req_addr[4]",
         "ctl6_req_addr[0]", "ctl6_req_addr[1]", "ctl6_req_addr[2]", "ctl6_req_addr[3]", "ctl6_req_addr[4]",
         "ctl7_req_addr[0]", "ctl7_req_addr[1]", "ctl7_req_addr[2]", "ctl7_req_addr[3]", "ctl7_req_addr[4]",
         "scr_req_addr[0]", "scr_req_addr[1]", "scr_req_addr[2]", "scr_req_addr[3]", "scr_req_addr[4]"]
reason = "line addresses: bits 4 to 0 of every address input are ignored"

# The configuration port answers every access with OKAY, takes whole words and ignores the byte offset.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "AXI4-Lite responses are always OKAY"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb[0]", "axi_wstrb[1]",
         "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "AXI4-Lite: registers are whole 32-bit words, so address bits 1 and 0 and the write strobes are ignored"

# CROSSINGS
# The searched modes are func and capture. The lanes synchronize their own resets and crossings inside, which
# the search does not enter, so the paths into their pins are listed by what the lane does with them. In
# capture every register and lane pin is on scan_clk and the scan ports are timed against it, so only the
# asynchronous resets cross there.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage"]
reason = "the core reset is synchronized into clk_core and used synchronously"

[[crossing]]
scheme = "other"
from = ["rst_dfi*_n"]
to = ["u_lane*.rst_dfi_n"]
reason = "each DFI reset goes straight to its lane, which synchronizes it into both of its domains"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.stage[1]"]
to = ["u_lane*.rst_core_n"]
modes = ["func"]
reason = "the synchronized core reset enters each lane, which synchronizes it again into its DFI domain"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.stage[1]"]
to = ["u_lane*.rst_core_n"]
modes = ["capture"]
reason = "in capture each lane's DFI tree runs on scan_clk through its root mux, so the synchronized core reset into the lane's DFI reset synchronizer is a path within scan_clk, timed for setup and hold by the capture constraints; the clk_dfi clocks on the PHY clock ports clock nothing in this mode"

# The lanes' views carry the test arcs, so the lanes' capture enables are endpoints of the top, and the lanes'
# scan outputs are launched by clk_core and timed to the scan_out ports, which leaves no crossing there.
[[crossing]]
scheme = "static"
from = ["scan_in", "scan_cap_en"]
to = ["u_lane*.scan_in", "u_lane*.scan_cap_en", "u_cfg_clock_gate.u_icg.ENA"]
modes = ["func"]
reason = "scan inputs and capture enables carry nothing in the functional mode: with scan_mode and scan_en low every scan flop takes its D input, and each clock gate's enable is high whatever scan_cap_en gives"
