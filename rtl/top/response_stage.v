// Two-entry response stage that sends read lines to the controller and scrub lines to staging.
module response_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // lane side
    input  wire         lane_valid,
    output reg          lane_ready,
    input  wire [1:0]   lane_kind,
    input  wire [5:0]   lane_tag,
    input  wire [1:0]   lane_status,
    input  wire [28:0]  lane_line,
    input  wire [255:0] lane_data,

    // controller port, driven straight from the head entry
    output reg          port_valid,
    input  wire         port_ready,
    output wire [1:0]   port_status,
    output wire [28:0]  port_line,
    output wire [255:0] port_data,

    // scrub lines in the head entry
    output wire         scrub_valid,
    output wire         scrub_error,
    output wire         scrub_check,
    output wire [5:0]   scrub_tag,
    input  wire         scrub_taken
);

localparam STATUS_ERROR = 2'd3;
localparam WIDTH = 2 + 6 + 2 + 29 + 256;

reg             head_valid;
reg [WIDTH-1:0] head_data;
reg             spare_valid;
reg [WIDTH-1:0] spare_data;

wire [WIDTH-1:0] lane_entry;
wire [WIDTH-1:0] next_head;
wire             head_pop;
wire             in_fire;
wire             head_free;
wire             head_load;
wire             spare_load;
wire             spare_next;
wire             head_next;
wire             head_clk;
wire             spare_clk;

assign lane_entry = {lane_kind, lane_tag, lane_status, lane_line, lane_data};
assign next_head = spare_valid ? spare_data : lane_entry;

// HEAD FIELDS
assign port_data = head_data[255:0];
assign port_line = head_data[284:256];
assign port_status = head_data[286:285];
assign scrub_tag = head_data[292:287];
assign scrub_check = (head_data[294:293] == 2'd1);
assign scrub_valid = head_valid & ~port_valid;
assign scrub_error = (port_status == STATUS_ERROR);

// Scrub lines leave to staging, or are dropped when they carry no data
assign head_pop = port_valid ? port_ready : (head_valid & scrub_taken);

assign in_fire = lane_valid & lane_ready;
assign head_free = ~head_valid | head_pop;
assign head_load = head_free & (spare_valid | in_fire);
assign spare_load = in_fire & ~head_free;
assign spare_next = ~head_free & (spare_valid | in_fire);
assign head_next = spare_valid | in_fire;

// CONTROL
always @(posedge clk) begin
    if (!rst_n) begin
        head_valid <= 1'b0;
        port_valid <= 1'b0;
        spare_valid <= 1'b0;
        lane_ready <= 1'b0;
    end else begin
        if (head_free) begin
            head_valid <= head_next;
            port_valid <= head_next & (next_head[WIDTH-1:WIDTH-2] == 2'd0);
        end
        spare_valid <= spare_next;
        lane_ready <= ~spare_next;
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
    head_data <= next_head;
end

clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clk)
);

always @(posedge spare_clk) begin
    spare_data <= lane_entry;
end

endmodule
