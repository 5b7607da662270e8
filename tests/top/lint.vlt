`verilator_config
// The kit's cell model is read only to resolve the clock gate
lint_off -rule SPECIFYIGN
lint_off -file "*/asap7sc7p5t_*.v"
lint_off -rule TIMESCALEMOD

// Line addresses ignore bits 4 to 0 of every address, as the interface states
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/pinto_ecc.v" -match "*ctl*_req_addr'\[4:0\]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/pinto_ecc.v" -match "*lane_rsp_addr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/pinto_ecc.v" -match "*lane_cmd_addr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/pinto_ecc.v" -match "*lane_evt_addr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/scrub_control.v" -match "*scr_req_addr'\[4:0\]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/config_registers.v" -match "*axi_*addr'\[1:0\]*"

// Write strobes are ignored: every register write takes the whole word
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/pinto_ecc.v" -match "*axi_wstrb*"

// The top's own chain inputs are connected when the flow stitches its chains
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/pinto_ecc.v" -match "*scan_in'\[139:128\]*"
