// Write buffer: 32 lines with byte masks, written on clk_core and driven on clk_dfi.
module lane_write_buffer (
    // core side
    input  wire         clk_core,
    input  wire         core_clear,
    input  wire         push,
    input  wire [287:0] push_data,      // {mask, data}, a mask bit of 1 leaves the byte unwritten
    output wire         space,
    output wire         empty,
    output wire [5:0]   push_tag,       // write pointer once this line is in
    output reg  [5:0]   seen_pointer,   // lines that the DFI side has seen, back in clk_core
    // DFI side
    input  wire         clk_dfi,
    input  wire         dfi_clear,
    input  wire         claim,
    output wire         claimable,
    input  wire         pop,
    output wire [287:0] read_data,
    // test
    input  wire         scan_en
);

localparam DEPTH = 32;

reg  [5:0] write_pointer;
reg  [5:0] write_gray;
reg  [5:0] claim_pointer;
reg  [5:0] read_pointer;
reg  [5:0] read_gray;
wire [5:0] write_gray_sync;
wire [5:0] read_gray_sync;
wire [5:0] seen_gray;
wire [5:0] write_next = write_pointer + 6'd1;
wire [5:0] read_next = read_pointer + 6'd1;
wire [5:0] claim_gray = claim_pointer ^ (claim_pointer >> 1);
wire [288*DEPTH-1:0] storage;

// WRITE SIDE
always @(posedge clk_core) begin
    if (core_clear) begin
        write_pointer <= 6'd0;
        write_gray <= 6'd0;
    end else if (push) begin
        write_pointer <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
    end
end

sync_gray #(.WIDTH(6)) u_read_sync (
    .clk (clk_core),
    .d   (read_gray),
    .q   (read_gray_sync)
);

assign space = (write_gray != {~read_gray_sync[5:4], read_gray_sync[3:0]});
assign empty = (write_gray == read_gray_sync);
assign push_tag = write_next;

// The DFI side's view of the write pointer comes back, so that a write command is offered only
// once its line can be claimed, however soon the controller answers with dfi_wrcmd.
sync_gray #(.WIDTH(6)) u_seen_sync (
    .clk (clk_core),
    .d   (write_gray_sync),
    .q   (seen_gray)
);

integer bit_index;

always @* begin
    seen_pointer[5] = seen_gray[5];
    for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1) begin
        seen_pointer[bit_index] = seen_pointer[bit_index + 1] ^ seen_gray[bit_index];
    end
end

// STORAGE
genvar entry;

generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
        wire        entry_clock;
        reg [287:0] line;

        clock_gate u_gate (
            .clk         (clk_core),
            .enable      (push & (write_pointer[4:0] == entry)),
            .test_enable (scan_en),
            .gclk        (entry_clock)
        );

        always @(posedge entry_clock) begin
            line <= push_data;
        end

        assign storage[288*entry +: 288] = line;
    end
endgenerate

// READ SIDE
// A line is claimed by the write command that will carry it and leaves when it has been driven.
sync_gray #(.WIDTH(6)) u_write_sync (
    .clk (clk_dfi),
    .d   (write_gray),
    .q   (write_gray_sync)
);

always @(posedge clk_dfi) begin
    if (dfi_clear) begin
        claim_pointer <= 6'd0;
        read_pointer <= 6'd0;
        read_gray <= 6'd0;
    end else begin
        if (claim) begin
            claim_pointer <= claim_pointer + 6'd1;
        end
        if (pop) begin
            read_pointer <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end
end

assign claimable = (claim_gray != write_gray_sync);
assign read_data = storage[288*read_pointer[4:0] +: 288];

endmodule
