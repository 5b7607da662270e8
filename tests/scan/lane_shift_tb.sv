// Scan shift of the lane netlist on its own.
module lane_shift_tb;

timeunit 1ns;
timeprecision 1ps;

logic        clk_core = 1'b0;
logic        clk_dfi = 1'b0;
logic [15:0] scan_in;
wire  [15:0] scan_out;

// CLOCKS
// Shift runs at the 100 MHz test rate on clk_core. clk_dfi keeps running at another rate, so that a root
// mux that failed to select clk_core in test mode would upset the DFI tree's chains.
always #5.0 clk_core = ~clk_core;
always #3.1 clk_dfi = ~clk_dfi;

// DUT
// Functional inputs are left open. With scan_en high no flop takes its D input.
ecc_lane u_lane (
    .clk_core    (clk_core),
    .clk_dfi     (clk_dfi),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_cap_en (2'b00),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
);

shift_check #(
    .CHAINS (16)
) u_check (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
);

endmodule
