// Clock multiplexer for test clock selection.
module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

wire select_n;

// Kit cells rather than a ?: so that synthesis cannot add a consensus term, which would keep a timing arc
// from the deselected clock and defeat case analysis on select.
INVx2_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
);

AO22x2_ASAP7_75t_R u_select (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
);

endmodule
