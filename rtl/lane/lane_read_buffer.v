// Read return buffer: 32 lines with partial syndromes, written on clk_dfi and read on clk_core.
module lane_read_buffer (
    // DFI side
    input  wire         clk_dfi,
    input  wire         dfi_clear,
    input  wire         write_low,
    input  wire         write_high,
    input  wire [143:0] write_data,
    // core side
    input  wire         clk_core,
    input  wire         core_clear,
    input  wire         pop,
    output wire         not_empty,
    output wire [287:0] read_data,
    // test
    input  wire         scan_en
);

localparam DEPTH = 32;

reg  [5:0] write_pointer;
reg  [5:0] write_gray;
reg  [5:0] read_pointer;
reg  [5:0] read_gray;
wire [5:0] write_gray_sync;
wire [5:0] write_next = write_pointer + 6'd1;
wire [5:0] read_next = read_pointer + 6'd1;
wire [288*DEPTH-1:0] storage;

// WRITE POINTER
always @(posedge clk_dfi) begin
    if (dfi_clear) begin
        write_pointer <= 6'd0;
        write_gray <= 6'd0;
    end else if (write_high) begin
        write_pointer <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
    end
end

// STORAGE
genvar entry;

generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
        wire        selected = (write_pointer[4:0] == entry);
        wire        low_clock;
        wire        high_clock;
        reg [143:0] low_half;
        reg [143:0] high_half;

        clock_gate u_low_gate (
            .clk         (clk_dfi),
            .enable      (write_low & selected),
            .test_enable (scan_en),
            .gclk        (low_clock)
        );

        clock_gate u_high_gate (
            .clk         (clk_dfi),
            .enable      (write_high & selected),
            .test_enable (scan_en),
            .gclk        (high_clock)
        );

        always @(posedge low_clock) begin
            low_half <= write_data;
        end

        always @(posedge high_clock) begin
            high_half <= write_data;
        end

        assign storage[288*entry +: 288] = {high_half, low_half};
    end
endgenerate

// READ SIDE
sync_gray #(.WIDTH(6)) u_write_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_sync)
);

always @(posedge clk_core) begin
    if (core_clear) begin
        read_pointer <= 6'd0;
        read_gray <= 6'd0;
    end else if (pop) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
    end
end

assign not_empty = (read_gray != write_gray_sync);
assign read_data = storage[288*read_pointer[4:0] +: 288];

endmodule
