// Scan shift of the block: the top netlist with a lane netlist in each of its eight places.
module top_shift_tb;

timeunit 1ns;
timeprecision 1ps;

logic         scan_clk = 1'b0;
logic         clk_core = 1'b0;
logic         clk_dfi = 1'b0;
logic [139:0] scan_in;
wire  [139:0] scan_out;

// CLOCKS
// Shift runs on scan_clk at the 100 MHz test rate. clk_core and the DFI clocks keep running at other rates,
// so that a root mux that failed to select scan_clk, at the top or in a lane, would upset the chains.
always #5.0 scan_clk = ~scan_clk;
always #3.7 clk_core = ~clk_core;
always #3.1 clk_dfi = ~clk_dfi;

// DUT
pinto_ecc u_top (
    .scan_clk    (scan_clk),
    .clk_core    (clk_core),
    .clk_dfi0    (clk_dfi),
    .clk_dfi1    (clk_dfi),
    .clk_dfi2    (clk_dfi),
    .clk_dfi3    (clk_dfi),
    .clk_dfi4    (clk_dfi),
    .clk_dfi5    (clk_dfi),
    .clk_dfi6    (clk_dfi),
    .clk_dfi7    (clk_dfi),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_cap_en (2'b00),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
);

shift_check #(
    .CHAINS (140)
) u_check (
    .clk      (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
);

endmodule
