// Two-entry link stage with registered valid, data and ready.
module skid_stage #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             hold,        // take no new transfer
    input  wire             flush,       // drop both entries
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

reg             spare_valid;
reg [WIDTH-1:0] spare_data;

wire in_fire;
wire head_free;
wire head_load;
wire spare_load;
wire spare_next;
wire head_clk;
wire spare_clk;

assign in_fire = in_valid & in_ready;
assign head_free = ~out_valid | out_ready;
assign head_load = head_free & (spare_valid | in_fire);
assign spare_load = in_fire & ~head_free;
assign spare_next = ~head_free & (spare_valid | in_fire);

// CONTROL
always @(posedge clk) begin
    if (!rst_n || flush) begin
        out_valid <= 1'b0;
        spare_valid <= 1'b0;
        in_ready <= 1'b0;
    end else begin
        if (head_free) begin
            out_valid <= spare_valid | in_fire;
        end
        spare_valid <= spare_next;
        in_ready <= ~hold & ~spare_next;
    end
end

// ENTRIES
clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
);

always @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
end

clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clk)
);

always @(posedge spare_clk) begin
    spare_data <= in_data;
end

endmodule
