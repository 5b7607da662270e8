// Request input stage: two entries, so that req_ready comes straight from a register.
module lane_request (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         run,
    input  wire         run_ending,
    input  wire         cfg_ready,
    // request port
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [2:0]   req_kind,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [33:0]  req_addr,       // bits 4 to 0 are ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [255:0] req_data,
    input  wire [3:0]   req_wmask,
    input  wire [5:0]   req_tag,
    // request being issued
    output reg          head_valid,
    input  wire         head_pop,
    output wire [2:0]   head_kind,
    output wire [28:0]  head_line,
    output wire [255:0] head_data,
    output wire [3:0]   head_wmask,
    output wire [5:0]   head_tag,
    output wire         head_error,
    output wire         write_waiting,
    input  wire         scan_en
);

localparam WIDTH = 299;

reg              spare_valid;
reg              ready;
reg  [WIDTH-1:0] head;
reg  [WIDTH-1:0] spare;
wire             head_clock;
wire             spare_clock;

// A read accepted while CHAN_READY is clear is answered with ERROR
wire             read_kind = (req_kind == 3'd0) | (req_kind == 3'd2) | (req_kind == 3'd3);
wire [WIDTH-1:0] incoming = {read_kind & ~cfg_ready, req_tag, req_wmask, req_data, req_addr[33:5], req_kind};

wire accept = req_valid & req_ready;
wire head_open = ~head_valid | head_pop;
wire head_load = head_open & (spare_valid | accept);
wire spare_load = accept & ~head_open;

wire spare_next = spare_load | (spare_valid & ~head_open);

// VALID FLAGS
// req_ready comes from a register and falls with run
always @(posedge clk) begin
    if (!rst_n) begin
        head_valid <= 1'b0;
        spare_valid <= 1'b0;
        ready <= 1'b0;
    end else begin
        head_valid <= ~head_open | spare_valid | accept;
        spare_valid <= spare_next;
        ready <= run & ~run_ending & ~spare_next;
    end
end

assign req_ready = ready;

// ENTRIES
clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clock)
);

clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clock)
);

always @(posedge head_clock) begin
    head <= spare_valid ? spare : incoming;
end

always @(posedge spare_clock) begin
    spare <= incoming;
end

assign head_kind = head[2:0];
assign head_line = head[31:3];
assign head_data = head[287:32];
assign head_wmask = head[291:288];
assign head_tag = head[297:292];
assign head_error = head[298];

// Writes, write-backs and merges not yet issued
wire head_writes = (head_kind == 3'd1) | (head_kind == 3'd4) | (head_kind == 3'd5);
wire spare_writes = (spare[2:0] == 3'd1) | (spare[2:0] == 3'd4) | (spare[2:0] == 3'd5);

assign write_waiting = (head_valid & head_writes) | (spare_valid & spare_writes);

endmodule
