// Command port stage: one entry driving the controller pins, refilled from the lane's command register.
module command_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        flush,       // drop the entry and take nothing

    // lane side
    input  wire        lane_valid,
    output wire        lane_ready,
    input  wire [30:0] lane_command,

    // controller port
    output reg         port_valid,
    input  wire        port_ready,
    output reg  [30:0] port_command
);

reg open;                        // flush of the cycle before, inverted

wire in_fire;
wire entry_clk;

// CONTROL
// The lane's command register is the second entry: it keeps its command until this entry is
// empty, so port_ready reaches only the valid register beside the pins. Commands can leave every
// other cycle, above the line rate of a channel.
assign lane_ready = open & ~port_valid;
assign in_fire = lane_valid & lane_ready;

always @(posedge clk) begin
    if (!rst_n || flush) begin
        open <= 1'b0;
        port_valid <= 1'b0;
    end else begin
        open <= 1'b1;
        port_valid <= (port_valid & ~port_ready) | in_fire;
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
    port_command <= lane_command;
end

endmodule
