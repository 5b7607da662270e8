// Staging bank memory, four 128 x 64 register files side by side.
module staging_ram (
    input  wire         clk,
    input  wire         read_enable,
    input  wire [6:0]   read_address,
    output wire [255:0] read_data,
    input  wire         write_enable,
    input  wire [6:0]   write_address,
    input  wire [255:0] write_data
);

genvar part;

// Every write is a whole line, so the bit mask is tied high
generate
    for (part = 0; part < 4; part = part + 1) begin : g_macro
        fakeregfile_128x64 u_macro (
            .rclk      (clk),
            .wclk      (clk),
            .raddr_in  (read_address),
            .waddr_in  (write_address),
            .ren_in    (read_enable),
            .wen_in    (write_enable),
            .wdata_in  (write_data[64*part +: 64]),
            .wmask_in  ({64{1'b1}}),
            .rdata_out (read_data[64*part +: 64])
        );
    end
endgenerate

endmodule
