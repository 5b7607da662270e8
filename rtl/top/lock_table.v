// Address-lock table, one scrub window per entry, with a cancel bit for every data line.
module lock_table (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    // window open and close, entry n belongs to channel n
    input  wire [7:0]     open,
    input  wire [8*29-1:0] open_first,
    input  wire [8*29-1:0] open_last,
    input  wire [7:0]     close,

    // both registered entries of each request stage
    input  wire [15:0]    fg_write,
    input  wire [16*29-1:0] fg_line,

    output wire [8*64-1:0] cancel
);

genvar entry;

generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
        reg        valid;
        reg [22:0] low_block;      // line[28:6] of the first line
        reg [22:0] high_block;     // line[28:6] of the last line
        reg [5:0]  low_index;
        reg [5:0]  high_index;
        reg        split;          // window crosses a 64-line block
        reg [63:0] cancel_bits;

        wire [28:0] first;
        wire [28:0] last;
        wire        window_clk;

        assign first = open_first[29*entry +: 29];
        assign last = open_last[29*entry +: 29];

        // COMPARE
        // A window holds at most 56 lines, so it spans at most two 64-line blocks and the
        // low six bits of a line index it uniquely.
        genvar slot;
        wire [1:0]  member;
        wire [11:0] index;

        for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
            wire [28:0] line;
            wire        in_low_block;
            wire        in_high_block;
            wire        above_low;
            wire        below_high;

            assign line = fg_line[29*(2*entry+slot) +: 29];
            assign in_low_block = (line[28:6] == low_block);
            assign in_high_block = (line[28:6] == high_block);
            assign above_low = (line[5:0] >= low_index);
            assign below_high = (line[5:0] <= high_index);
            assign member[slot] = valid & fg_write[2*entry+slot]
                                & (split ? ((in_low_block & above_low) | (in_high_block & below_high))
                                         : (in_low_block & above_low & below_high));
            assign index[6*slot +: 6] = line[5:0];
        end

        always @(posedge clk) begin
            if (!rst_n) begin
                valid <= 1'b0;
            end else if (open[entry]) begin
                valid <= 1'b1;
            end else if (close[entry]) begin
                valid <= 1'b0;
            end
        end

        clock_gate u_window_gate (
            .clk         (clk),
            .enable      (open[entry]),
            .test_enable (scan_en),
            .gclk        (window_clk)
        );

        always @(posedge window_clk) begin
            low_block <= first[28:6];
            high_block <= last[28:6];
            low_index <= first[5:0];
            high_index <= last[5:0];
            split <= (first[28:6] != last[28:6]);
        end

        // CANCEL BITS
        always @(posedge clk) begin
            if (open[entry]) begin
                cancel_bits <= 64'd0;
            end else begin
                if (member[0]) begin
                    cancel_bits[index[5:0]] <= 1'b1;
                end
                if (member[1]) begin
                    cancel_bits[index[11:6]] <= 1'b1;
                end
            end
        end

        assign cancel[64*entry +: 64] = cancel_bits;
    end
endgenerate

endmodule
