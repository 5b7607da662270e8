// Command output stage: a short queue in request order and the cmd_* register.
module lane_command (
    input  wire        clk,
    input  wire        clear,
    input  wire        push,
    input  wire        push_write,
    input  wire        push_check,
    input  wire [28:0] push_line,
    input  wire [5:0]  push_tag,        // write buffer pointer once the write's line is in
    input  wire [5:0]  seen_pointer,
    output wire        space,
    output wire        write_pending,
    output reg         cmd_valid,
    input  wire        cmd_ready,
    output reg         cmd_write,
    output reg         cmd_check,
    output wire [33:0] cmd_addr
);

localparam DEPTH = 4;
localparam WIDTH = 37;

reg  [WIDTH*DEPTH-1:0] slots;
reg  [1:0]             write_index;
reg  [1:0]             read_index;
reg  [2:0]             count;
reg  [2:0]             queued_writes;
reg  [28:0]            head_line;

wire [WIDTH-1:0] oldest = slots[WIDTH*read_index +: WIDTH];
wire             oldest_write = oldest[0];
wire [5:0]       oldest_tag = oldest[36:31];
/* verilator lint_off UNUSEDSIGNAL */
wire [5:0]       lead = seen_pointer - oldest_tag;   // only its sign is used
/* verilator lint_on UNUSEDSIGNAL */

// A write waits until the DFI side has seen its line
wire oldest_ready = ~oldest_write | ~lead[5];
wire output_open = ~cmd_valid | cmd_ready;
wire advance = (count != 3'd0) & oldest_ready & output_open;

assign space = (count != DEPTH[2:0]);
assign write_pending = (cmd_valid & cmd_write) | (queued_writes != 3'd0);
assign cmd_addr = {head_line, 5'd0};

// QUEUE
always @(posedge clk) begin
    if (clear) begin
        write_index <= 2'd0;
        read_index <= 2'd0;
        count <= 3'd0;
        queued_writes <= 3'd0;
    end else begin
        if (push) begin
            write_index <= write_index + 2'd1;
        end
        if (advance) begin
            read_index <= read_index + 2'd1;
        end
        count <= count + {2'd0, push} - {2'd0, advance};
        queued_writes <= queued_writes + {2'd0, push & push_write} - {2'd0, advance & oldest_write};
    end
end

// Each slot is written at a constant position. A variable part-select as the target is read
// by Yosys as a shift by a negative amount, which Verilator evaluates wrongly.
genvar slot;

generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
        always @(posedge clk) begin
            if (push && write_index == slot) begin
                slots[WIDTH*slot +: WIDTH] <= {push_tag, push_line, push_check, push_write};
            end
        end
    end
endgenerate

// OUTPUT REGISTER
// Commands are dropped while the lane is not running
always @(posedge clk) begin
    if (clear) begin
        cmd_valid <= 1'b0;
        cmd_write <= 1'b0;
        cmd_check <= 1'b0;
    end else if (output_open) begin
        cmd_valid <= advance;
        if (advance) begin
            cmd_write <= oldest_write;
            cmd_check <= oldest[1];
        end
    end
end

always @(posedge clk) begin
    if (advance) begin
        head_line <= oldest[30:2];
    end
end

endmodule
