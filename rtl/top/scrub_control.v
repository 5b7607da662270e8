// Scrub command port: acceptance, dispatch to the channels and completion in order.
module scrub_control (
    input  wire        clk,
    input  wire        rst_n,

    // scrub command port
    input  wire        scr_req_valid,
    output reg         scr_req_ready,
    input  wire [2:0]  scr_req_channel,
    input  wire [33:0] scr_req_addr,
    input  wire [15:0] scr_req_lines,
    output reg         scr_done_valid,
    output reg  [1:0]  scr_done_status,

    // channels
    input  wire [7:0]  channel_busy,
    output wire [7:0]  command_start,
    output wire [28:0] command_line,
    output wire [15:0] command_lines,
    input  wire [7:0]  command_done,
    input  wire [15:0] command_status
);

// INPUT REGISTERS
// A command is offered for one cycle in these registers before scr_req_ready rises, so
// the registered ready always belongs to the channel that the port shows.
reg        offer_valid;
reg [2:0]  offer_channel;
reg [28:0] offer_line;
reg [15:0] offer_lines;

// PER CHANNEL STATE
reg [7:0]  holding;          // accepted, completion not yet reported
reg [7:0]  finished;
reg [15:0] finished_status;

// COMPLETION ORDER
reg [2:0]  order [0:7];
reg [2:0]  order_head;
reg [2:0]  order_tail;
reg [3:0]  order_count;

wire accept;
wire channel_free;
wire [2:0] head_channel;
wire report;

// scr_req_ready rises only for a command that has been offered for two cycles, and a
// source holds valid until it is taken, so ready alone marks the transfer.
assign accept = scr_req_ready;
assign channel_free = ~holding[offer_channel] & ~channel_busy[offer_channel];
assign head_channel = order[order_head];
assign report = (order_count != 4'd0) & finished[head_channel];

always @(posedge clk) begin
    if (!rst_n) begin
        offer_valid <= 1'b0;
        scr_req_ready <= 1'b0;
    end else begin
        offer_valid <= scr_req_valid & ~accept;
        scr_req_ready <= offer_valid & ~scr_req_ready & channel_free;
    end
end

always @(posedge clk) begin
    offer_channel <= scr_req_channel;
    offer_line <= scr_req_addr[33:5];
    offer_lines <= scr_req_lines;
end

// DISPATCH
genvar channel;

generate
    for (channel = 0; channel < 8; channel = channel + 1) begin : g_channel
        assign command_start[channel] = accept & (offer_channel == channel);

        always @(posedge clk) begin
            if (!rst_n) begin
                holding[channel] <= 1'b0;
                finished[channel] <= 1'b0;
            end else begin
                if (command_start[channel]) begin
                    holding[channel] <= 1'b1;
                end else if (report && head_channel == channel) begin
                    holding[channel] <= 1'b0;
                end
                if (command_done[channel]) begin
                    finished[channel] <= 1'b1;
                end else if (report && head_channel == channel) begin
                    finished[channel] <= 1'b0;
                end
            end
        end

        always @(posedge clk) begin
            if (command_done[channel]) begin
                finished_status[2*channel +: 2] <= command_status[2*channel +: 2];
            end
        end
    end
endgenerate

assign command_line = offer_line;
assign command_lines = offer_lines;

// COMPLETION
always @(posedge clk) begin
    if (!rst_n) begin
        order_head <= 3'd0;
        order_tail <= 3'd0;
        order_count <= 4'd0;
        scr_done_valid <= 1'b0;
        scr_done_status <= 2'd0;
    end else begin
        if (accept) begin
            order_tail <= order_tail + 3'd1;
        end
        if (report) begin
            order_head <= order_head + 3'd1;
        end
        order_count <= order_count + {3'd0, accept} - {3'd0, report};
        scr_done_valid <= report;
        if (report) begin
            scr_done_status <= finished_status[2*head_channel +: 2];
        end
    end
end

always @(posedge clk) begin
    if (accept) begin
        order[order_tail] <= offer_channel;
    end
end

endmodule
