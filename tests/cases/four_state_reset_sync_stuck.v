// Reset synchronizer that never shifts, so its output stays unknown; a bad input for the four-state check.
module reset_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

reg [STAGES-1:0] stage;

assign rst_out_n = stage[STAGES-1];

endmodule
