// Request multiplexer of one channel, the single point where its requests are ordered.
module request_mux (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         drop_writes,

    // foreground head entry
    input  wire         fg_valid,
    input  wire         fg_write,
    input  wire [28:0]  fg_line,
    input  wire [255:0] fg_data,
    output wire         fg_taken,

    // scrub reads
    input  wire         read_valid,
    input  wire         read_check,
    input  wire [28:0]  read_line,
    input  wire [5:0]   read_tag,
    output wire         read_taken,

    // scrub write-backs and check-byte merges, data from the staging bank
    input  wire         write_back_valid,
    input  wire         write_back_drop,
    input  wire         write_back_merge,
    input  wire [28:0]  write_back_line,
    input  wire [3:0]   write_back_mask,
    input  wire [255:0] write_back_data,
    output wire         write_back_taken,

    // lane request port
    output reg          req_valid,
    input  wire         req_ready,
    output reg  [2:0]   req_kind,
    output reg  [28:0]  req_line,
    output reg  [255:0] req_data,
    output reg  [3:0]   req_wmask,
    output reg  [5:0]   req_tag
);

localparam KIND_READ = 3'd0;
localparam KIND_WRITE = 3'd1;
localparam KIND_SCRUB_CHECK = 3'd2;
localparam KIND_SCRUB_DATA = 3'd3;
localparam KIND_WRITE_BACK = 3'd4;
localparam KIND_MERGE = 3'd5;

wire load;
wire out_write;
wire out_dropped;
wire take_write_back;
wire take_read;
wire take_fg;
wire payload_clk;

// DECISION
// A write-back that a waiting foreground write cancels in this cycle arrives with
// write_back_drop set and never wins. While a write-back is armed nothing else is taken,
// so that the compare behind write_back_drop reaches only this register and the
// sequencer's queue, and the payload select comes straight from registers.
assign out_write = (req_kind == KIND_WRITE) | (req_kind == KIND_WRITE_BACK) | (req_kind == KIND_MERGE);
assign out_dropped = drop_writes & req_valid & ~req_ready & out_write;
assign load = ~req_valid | req_ready | out_dropped;
assign take_write_back = load & write_back_valid & ~write_back_drop & ~drop_writes;
assign take_read = load & ~write_back_valid & read_valid;
assign take_fg = load & ~write_back_valid & ~read_valid & fg_valid & ~(drop_writes & fg_write);

assign write_back_taken = take_write_back;
assign read_taken = take_read;
assign fg_taken = take_fg;

// OUTPUT REGISTER
always @(posedge clk) begin
    if (!rst_n) begin
        req_valid <= 1'b0;
    end else if (load) begin
        req_valid <= take_write_back | take_read | take_fg;
    end
end

// Payload loads whenever the register is free, because a cycle with nothing taken leaves
// req_valid low and the payload unused
clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (payload_clk)
);

always @(posedge payload_clk) begin
    if (write_back_valid) begin
        req_kind <= write_back_merge ? KIND_MERGE : KIND_WRITE_BACK;
        req_line <= write_back_line;
        req_wmask <= write_back_mask;
        req_tag <= 6'd0;
    end else if (read_valid) begin
        req_kind <= read_check ? KIND_SCRUB_CHECK : KIND_SCRUB_DATA;
        req_line <= read_line;
        req_wmask <= 4'hf;
        req_tag <= read_tag;
    end else begin
        req_kind <= fg_write ? KIND_WRITE : KIND_READ;
        req_line <= fg_line;
        req_wmask <= 4'hf;
        req_tag <= 6'd0;
    end
    req_data <= write_back_valid ? write_back_data : fg_data;
end

endmodule
