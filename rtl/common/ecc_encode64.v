// Check byte of one 64-bit word.
module ecc_encode64 (
    input  wire [63:0] data,
    output wire [7:0]  check
);

`include "ecc_column.vh"

wire [7:0] partial [0:64];

assign partial[0] = 8'd0;

genvar data_bit;

generate
    for (data_bit = 0; data_bit < 64; data_bit = data_bit + 1) begin : g_tap
        localparam [7:0] COLUMN = ecc_column(data_bit);
        assign partial[data_bit + 1] = partial[data_bit] ^ (COLUMN & {8{data[data_bit]}});
    end
endgenerate

assign check = partial[64];

endmodule
