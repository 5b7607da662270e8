include = "signoff/ecc_lane.limits.toml"
design = "designs/ecc_lane.json"
# The constraint checks time each of the lane's 1,066 ports in turn on extracted wires, about 5 s each, which
# is longer than one time-out. With other runs on the machine, the three audits had not ended after 180 minutes
# (run S9), so every time-out is five times the command's own.
patience = 5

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

[[mode]]
name = "capture"
sdc = ["constraints/ecc_lane.capture.sdc"]

# CAPTURE CLOCK
# The locked limits give scan_clk its 10 ns period and uncertainty in shift alone. Capture runs on the same test
# clock, so it gets the same figures here, which keeps it from falling back to the core's target period.
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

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

# TEST MODES
[[timing.port]]
name = "dfi_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "clk_dfi"
modes = ["shift", "capture"]
input_ns = [0.0, 0.45]

# STRUCTURE
# Addresses are byte addresses of whole 32-byte lines: the interface gives address outputs with bits 4 to 0 at
# zero and ignores those bits on address inputs.
[[allow]]
what = "constant_output"
names = ["cmd_addr[0]", "cmd_addr[1]", "cmd_addr[2]", "cmd_addr[3]", "cmd_addr[4]",
         "rsp_addr[0]", "rsp_addr[1]", "rsp_addr[2]", "rsp_addr[3]", "rsp_addr[4]",
         "evt_addr[0]", "evt_addr[1]", "evt_addr[2]", "evt_addr[3]", "evt_addr[4]"]
reason = "line addresses: bits 4 to 0 of every address output are zero"

[[allow]]
what = "unread_input"
names = ["cfg_check_base[0]", "cfg_check_base[1]", "cfg_check_base[2]", "cfg_check_base[3]", "cfg_check_base[4]",
         "req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]"]
reason = "line addresses: bits 4 to 0 of every address input are ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_link.go", "u_link_dfi.run", "u_read_buffer.write_gray", "u_write_buffer.read_gray",
        "u_write_buffer.u_write_sync.g_bit[*].u_sync.stage", "u_write_buffer.write_gray", "u_wrlat.ack",
        "u_wrlat.request"]
reason = "Gray-coded FIFO pointers, the reset hand-off flags and the WRLAT handshake, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_dfi_n"]
to = ["u_dfi_reset.stage", "u_dfi_reset_core.stage"]
reason = "the DFI reset is synchronized into both of the lane's domains and used synchronously"

# rst_core_n comes from the top's reset synchronizer. In capture that synchronizer and both of the lane's trees
# run on scan_clk, so the path into the DFI reset synchronizer is a path of one clock, timed for hold, and no
# crossing.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_dfi.stage"]
modes = ["func"]
reason = "the core reset reaches the DFI domain only through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_wrlat.hold"]
to = ["u_wrlat.wrlat"]
reason = "WRLAT is held on the core side and loaded on the DFI side only after the handshake request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_write_buffer.g_entry[*].line"]
to = ["u_write_drive.data_q", "u_write_drive.wrdata_mask"]
reason = "write FIFO words are read on the DFI side only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_read_buffer.g_entry[*].high_half", "u_read_buffer.g_entry[*].low_half"]
to = ["u_return.stage_data", "u_return.stage_syndrome"]
reason = "read FIFO words are read on the core side only once the synchronized write pointer shows them written"
