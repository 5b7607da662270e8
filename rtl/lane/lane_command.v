// Command output stage: two entries, so that the issue logic sees space from a register.
module lane_command (
    input  wire        clk,
    input  wire        clear,
    input  wire        push,
    input  wire        push_write,
    input  wire        push_check,
    input  wire [28:0] push_line,
    output wire        space,
    output wire        write_pending,
    output reg         cmd_valid,
    input  wire        cmd_ready,
    output reg         cmd_write,
    output reg         cmd_check,
    output wire [33:0] cmd_addr
);

reg        spare_valid;
reg        spare_write;
reg        spare_check;
reg [28:0] spare_line;
reg [28:0] head_line;

wire head_open = ~cmd_valid | cmd_ready;

assign space = ~spare_valid;
assign write_pending = (cmd_valid & cmd_write) | (spare_valid & spare_write);
assign cmd_addr = {head_line, 5'd0};

// Commands are dropped while the lane is not running
always @(posedge clk) begin
    if (clear) begin
        cmd_valid <= 1'b0;
        spare_valid <= 1'b0;
    end else begin
        cmd_valid <= ~head_open | spare_valid | push;
        spare_valid <= (push & ~head_open) | (spare_valid & ~head_open);
    end
end

always @(posedge clk) begin
    if (clear) begin
        cmd_write <= 1'b0;
        cmd_check <= 1'b0;
    end else if (head_open && spare_valid) begin
        cmd_write <= spare_write;
        cmd_check <= spare_check;
    end else if (head_open && push) begin
        cmd_write <= push_write;
        cmd_check <= push_check;
    end
end

always @(posedge clk) begin
    if (head_open && spare_valid) begin
        head_line <= spare_line;
    end else if (head_open && push) begin
        head_line <= push_line;
    end
    if (push && !head_open) begin
        spare_write <= push_write;
        spare_check <= push_check;
        spare_line <= push_line;
    end
end

endmodule
