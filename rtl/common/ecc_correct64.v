// Correction of one 64-bit word from its syndrome.
module ecc_correct64 (
    input  wire [63:0] data,
    input  wire [7:0]  syndrome,
    output wire [63:0] data_out,
    output wire        corrected,
    output wire        uncorrectable
);

`include "ecc_column.vh"

wire [63:0] flip;
wire        check_bit_error;
wire        nonzero;

genvar data_bit;

generate
    for (data_bit = 0; data_bit < 64; data_bit = data_bit + 1) begin : g_match
        localparam [7:0] COLUMN = ecc_column(data_bit);
        assign flip[data_bit] = (syndrome == COLUMN);
    end
endgenerate

assign data_out = data ^ flip;

// Single check-bit errors leave the data alone
assign check_bit_error = (syndrome != 8'd0) && ((syndrome & (syndrome - 8'd1)) == 8'd0);
assign nonzero = (syndrome != 8'd0);

assign corrected = (|flip) | check_bit_error;
assign uncorrectable = nonzero & ~(|flip) & ~check_bit_error;

endmodule
