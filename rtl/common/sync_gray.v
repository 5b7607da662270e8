// Synchronizer for a Gray-coded pointer, one sync_bit per bit.
module sync_gray #(
    parameter WIDTH = 6,
    parameter STAGES = 2
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

genvar index;

generate
    for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
        sync_bit #(.STAGES(STAGES)) u_sync (
            .clk (clk),
            .d   (d[index]),
            .q   (q[index])
        );
    end
endgenerate

endmodule
