// Response stage that sends read lines to the controller and scrub lines to staging.
module response_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // lane side
    input  wire         lane_valid,
    output wire         lane_ready,
    input  wire [1:0]   lane_kind,
    input  wire [5:0]   lane_tag,
    input  wire [1:0]   lane_status,
    input  wire [28:0]  lane_line,
    input  wire [255:0] lane_data,

    // controller port, driven straight from the entry
    output reg          port_valid,
    input  wire         port_ready,
    output wire [1:0]   port_status,
    output wire [28:0]  port_line,
    output wire [255:0] port_data,

    // scrub line in the entry
    output reg          scrub_valid,
    output wire         scrub_error,
    output wire         scrub_check,
    output wire [5:0]   scrub_tag,
    input  wire         scrub_taken
);

localparam STATUS_ERROR = 2'd3;
localparam WIDTH = 2 + 6 + 2 + 29 + 256;

reg [WIDTH-1:0] entry;

wire in_fire;
wire in_read;
wire entry_clk;

// ENTRY FIELDS
assign port_data = entry[255:0];
assign port_line = entry[284:256];
assign port_status = entry[286:285];
assign scrub_tag = entry[292:287];
assign scrub_check = (entry[294:293] == 2'd1);
assign scrub_error = (port_status == STATUS_ERROR);

// CONTROL
// The lane's response register is the second entry of this stage: a line stays there until the
// entry is empty, so port_ready reaches only the valid register beside the pins. The lane
// gives a response every other cycle at most, which this rate matches.
assign lane_ready = ~port_valid & ~scrub_valid;
assign in_fire = lane_valid & lane_ready;
assign in_read = (lane_kind == 2'd0);

always @(posedge clk) begin
    if (!rst_n) begin
        port_valid <= 1'b0;
        scrub_valid <= 1'b0;
    end else begin
        port_valid <= (port_valid & ~port_ready) | (in_fire & in_read);
        scrub_valid <= (scrub_valid & ~scrub_taken) | (in_fire & ~in_read);
    end
end

// ENTRY
clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (in_fire),
    .test_enable (scan_en),
    .gclk        (entry_clk)
);

always @(posedge entry_clk) begin
    entry <= {lane_kind, lane_tag, lane_status, lane_line, lane_data};
end

endmodule
