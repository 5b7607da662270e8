// Two-entry controller request stage whose entries are both seen by the address locks.
module request_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         hold,          // take no new request
    input  wire         drop_writes,   // discard writes, keep reads

    // controller port
    input  wire         port_valid,
    output reg          port_ready,
    input  wire         port_write,
    input  wire [28:0]  port_line,
    input  wire [255:0] port_data,

    // head entry, offered to the multiplexer
    output reg          head_valid,
    output wire         head_write,
    output wire [28:0]  head_line,
    output wire [255:0] head_data,
    input  wire         head_taken,

    // second entry, waiting behind the head
    output reg          spare_valid,
    output wire         spare_write,
    output wire [28:0]  spare_line
);

reg [285:0] head_entry;
reg [285:0] spare_entry;

wire [285:0] port_entry;
wire         in_fire;
wire         spare_live;
wire         head_free;
wire         head_load;
wire         spare_load;
wire         spare_next;
wire         head_clk;
wire         spare_clk;

assign port_entry = {port_write, port_line, port_data};
assign head_write = head_entry[285];
assign head_line = head_entry[284:256];
assign head_data = head_entry[255:0];
assign spare_write = spare_entry[285];
assign spare_line = spare_entry[284:256];

// A write still held here when its channel's DFI side is reset is never driven, so it is
// discarded like the writes inside the lane. Reads stay and are answered in order.
assign in_fire = port_valid & port_ready;
assign spare_live = spare_valid & ~(drop_writes & spare_write);
assign head_free = ~head_valid | head_taken | (drop_writes & head_write);
assign head_load = head_free & (spare_live | in_fire);
assign spare_load = in_fire & ~head_free;
assign spare_next = ~head_free & (spare_live | in_fire);

// CONTROL
always @(posedge clk) begin
    if (!rst_n) begin
        head_valid <= 1'b0;
        spare_valid <= 1'b0;
        port_ready <= 1'b0;
    end else begin
        if (head_free) begin
            head_valid <= spare_live | in_fire;
        end
        spare_valid <= spare_next;
        port_ready <= ~hold & ~spare_next;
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
    head_entry <= spare_live ? spare_entry : port_entry;
end

clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clk)
);

always @(posedge spare_clk) begin
    spare_entry <= port_entry;
end

endmodule
