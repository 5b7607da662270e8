// Shared correct-and-re-encode pipe with the staging read scheduler.
module correct_pipe (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,

    // decode requests of the eight channels
    input  wire [7:0]      decode_valid,
    input  wire [8*3-1:0]  decode_check_slot,
    input  wire [8*3-1:0]  decode_byte,
    input  wire [8*6-1:0]  decode_slot,
    input  wire [8*29-1:0] decode_line,
    output wire [7:0]      decode_grant,

    // write-back fetches of the eight channels
    input  wire [7:0]      fetch_request,
    input  wire [8*6-1:0]  fetch_slot,
    input  wire [7:0]      fetch_hold,
    output wire [7:0]      fetch_grant,

    // staging banks
    output wire [3:0]      bank_read_enable,
    output wire [4*7-1:0]  bank_read_address,
    input  wire [4*256-1:0] bank_read_data,
    output wire [3:0]      bank_write,
    output wire [6:0]      bank_write_address,
    output wire [255:0]    bank_write_data,

    // cancel bits of the lock table
    input  wire [8*64-1:0] cancel,

    // result of each decoded line
    output wire            result_valid,
    output wire [2:0]      result_channel,
    output wire            result_write,
    output wire            result_merge,
    output wire [3:0]      result_mask,
    output wire [28:0]     result_line,
    output wire [5:0]      result_slot,
    output wire            result_cancelled,
    output wire [2:0]      result_corrected_words,
    output wire [2:0]      result_uncorrectable_words,
    output wire [1:0]      result_word,
    output wire [7:0]      result_syndrome
);

genvar index;
integer position;

// SCHEDULER
// A decode reads the check line and then the data line from the same bank in two
// consecutive cycles, so a new decode starts at most every other cycle. Channels above
// the last one granted go first, and the grant is kept one-hot to stay off an adder.
reg        data_read_pending;
reg [1:0]  data_read_bank;
reg [6:0]  data_read_address;
reg [7:0]  priority_mask;

wire [7:0]  bank_blocked;
wire [7:0]  candidates;
wire [7:0]  masked;
wire [7:0]  pick_from;
reg  [7:0]  grant;
reg  [7:0]  grant_above;    // channels above the one granted
reg  [2:0]  chosen;
reg  [2:0]  chosen_check_slot;
reg  [5:0]  chosen_slot;
reg  [2:0]  chosen_byte;
reg  [28:0] chosen_line;
wire        decode_start;
wire [3:0]  chosen_bank;
reg         lower;

generate
    for (index = 0; index < 8; index = index + 1) begin : g_candidate
        localparam integer BANK = index / 2;

        assign bank_blocked[index] = fetch_hold[2*BANK] | fetch_hold[2*BANK+1];
        assign candidates[index] = decode_valid[index] & ~bank_blocked[index] & ~data_read_pending;
    end
endgenerate

assign masked = candidates & priority_mask;
assign pick_from = (masked != 8'd0) ? masked : candidates;

always @(*) begin
    lower = 1'b0;
    grant = 8'd0;
    grant_above = 8'd0;
    chosen = 3'd0;
    chosen_check_slot = 3'd0;
    chosen_slot = 6'd0;
    chosen_byte = 3'd0;
    chosen_line = 29'd0;
    for (position = 0; position < 8; position = position + 1) begin
        grant[position] = pick_from[position] & ~lower;
        grant_above[position] = lower;
        lower = lower | pick_from[position];
        chosen = chosen | ({3{grant[position]}} & position[2:0]);
        chosen_check_slot = chosen_check_slot | ({3{grant[position]}} & decode_check_slot[3*position +: 3]);
        chosen_slot = chosen_slot | ({6{grant[position]}} & decode_slot[6*position +: 6]);
        chosen_byte = chosen_byte | ({3{grant[position]}} & decode_byte[3*position +: 3]);
        chosen_line = chosen_line | ({29{grant[position]}} & decode_line[29*position +: 29]);
    end
end

assign decode_start = |candidates;
assign decode_grant = grant;
assign chosen_bank = {grant[7] | grant[6], grant[5] | grant[4], grant[3] | grant[2], grant[1] | grant[0]};

always @(posedge clk) begin
    if (!rst_n) begin
        data_read_pending <= 1'b0;
        priority_mask <= 8'd0;
    end else begin
        data_read_pending <= decode_start;
        if (decode_start) begin
            priority_mask <= grant_above;
        end
    end
end

always @(posedge clk) begin
    if (decode_start) begin
        data_read_bank <= chosen[2:1];
        data_read_address <= {chosen[0], chosen_slot};
    end
end

// BANK READ PORTS
// Each port serves, in order: the data read of a started decode, the check read of a new
// decode, a write-back fetch of the even channel, then of the odd channel.
generate
    for (index = 0; index < 4; index = index + 1) begin : g_port
        wire data_read;
        wire check_read;
        wire hold;
        wire fetch_even;
        wire fetch_odd;

        assign data_read = data_read_pending & (data_read_bank == index);
        assign check_read = decode_start & chosen_bank[index];
        assign hold = fetch_hold[2*index] | fetch_hold[2*index+1];
        assign fetch_even = ~data_read & ~check_read & ~hold & fetch_request[2*index];
        assign fetch_odd = ~data_read & ~check_read & ~hold & ~fetch_request[2*index] & fetch_request[2*index+1];

        assign fetch_grant[2*index] = fetch_even;
        assign fetch_grant[2*index+1] = fetch_odd;
        assign bank_read_enable[index] = data_read | check_read | fetch_even | fetch_odd;
        assign bank_read_address[7*index +: 7] = data_read ? data_read_address
                                               : check_read ? {chosen[0], 3'd0, chosen_check_slot}
                                               : fetch_even ? {1'b0, fetch_slot[6*(2*index) +: 6]}
                                               : {1'b1, fetch_slot[6*(2*index+1) +: 6]};
    end
endgenerate

// LINE PIPELINE
// Stage 1 and 2 wait for the macro, stage 3 takes the check line, stage 4 the check
// bytes and the data line, stage 5 holds the corrected line and the decision.
reg        stage_valid [1:5];
reg [2:0]  stage_channel [1:5];
reg [2:0]  stage_byte [1:3];
reg [28:0] stage_line [1:5];
reg [5:0]  stage_slot [1:5];

always @(posedge clk) begin
    if (!rst_n) begin
        stage_valid[1] <= 1'b0;
        stage_valid[2] <= 1'b0;
        stage_valid[3] <= 1'b0;
        stage_valid[4] <= 1'b0;
        stage_valid[5] <= 1'b0;
    end else begin
        stage_valid[1] <= decode_start;
        stage_valid[2] <= stage_valid[1];
        stage_valid[3] <= stage_valid[2];
        stage_valid[4] <= stage_valid[3];
        stage_valid[5] <= stage_valid[4];
    end
end

always @(posedge clk) begin
    stage_channel[1] <= chosen;
    stage_byte[1] <= chosen_byte;
    stage_line[1] <= chosen_line;
    stage_slot[1] <= chosen_slot;
    stage_channel[2] <= stage_channel[1];
    stage_byte[2] <= stage_byte[1];
    stage_line[2] <= stage_line[1];
    stage_slot[2] <= stage_slot[1];
    stage_channel[3] <= stage_channel[2];
    stage_byte[3] <= stage_byte[2];
    stage_line[3] <= stage_line[2];
    stage_slot[3] <= stage_slot[2];
    stage_channel[4] <= stage_channel[3];
    stage_line[4] <= stage_line[3];
    stage_slot[4] <= stage_slot[3];
    stage_channel[5] <= stage_channel[4];
    stage_line[5] <= stage_line[4];
    stage_slot[5] <= stage_slot[4];
end

// CHECK BYTES AND DATA LINE
// The check line and then the data line pass through one line register, in the two cycles after
// their reads. The check bytes are picked from that register a cycle later, so the byte select
// stays beside the pipe and only the bank select meets the long buses from the banks.
reg  [3:0]   line_bank;     // one-hot, bank of the lines arriving
reg  [255:0] read_line;
reg  [31:0]  check_bytes;
wire [255:0] bank_line;
wire         line_clk;
wire         check_clk;

always @(posedge clk) begin
    if (stage_valid[1]) begin
        line_bank <= 4'd1 << stage_channel[1][2:1];
    end
end

assign bank_line = ({256{line_bank[0]}} & bank_read_data[255:0])
                 | ({256{line_bank[1]}} & bank_read_data[511:256])
                 | ({256{line_bank[2]}} & bank_read_data[767:512])
                 | ({256{line_bank[3]}} & bank_read_data[1023:768]);

clock_gate u_line_gate (
    .clk         (clk),
    .enable      (stage_valid[2] | stage_valid[3]),
    .test_enable (scan_en),
    .gclk        (line_clk)
);

always @(posedge line_clk) begin
    read_line <= bank_line;
end

clock_gate u_check_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gclk        (check_clk)
);

always @(posedge check_clk) begin
    check_bytes <= read_line[32*stage_byte[3] +: 32];
end

// DECODE
wire [31:0]  recomputed;
wire [31:0]  syndrome;
wire [255:0] corrected_line;
wire [3:0]   word_corrected;
wire [3:0]   word_uncorrectable;
wire [3:0]   word_check_only;

generate
    for (index = 0; index < 4; index = index + 1) begin : g_word
        wire [7:0] word_syndrome;

        ecc_encode64 u_encode (
            .data  (read_line[64*index +: 64]),
            .check (recomputed[8*index +: 8])
        );

        assign word_syndrome = recomputed[8*index +: 8] ^ check_bytes[8*index +: 8];
        assign syndrome[8*index +: 8] = word_syndrome;

        ecc_correct64 u_correct (
            .data          (read_line[64*index +: 64]),
            .syndrome      (word_syndrome),
            .data_out      (corrected_line[64*index +: 64]),
            .corrected     (word_corrected[index]),
            .uncorrectable (word_uncorrectable[index])
        );

        assign word_check_only[index] = (word_syndrome != 8'd0)
                                      & ((word_syndrome & (word_syndrome - 8'd1)) == 8'd0);
    end
endgenerate

// DECISION
// A data-bit error rewrites the line without its uncorrectable words. An error only in
// check bits merges the recomputed check bytes into the lane. Word counts and the first
// failing word are formed after the output register, off the decode path.
wire         data_fix;
wire         check_fix;
wire         decide_merge;
wire [3:0]   decide_mask;
wire [255:0] decide_line;

assign data_fix = |(word_corrected & ~word_check_only);
assign check_fix = |word_check_only;
assign decide_merge = ~data_fix & check_fix;
assign decide_mask = data_fix ? ~word_uncorrectable : word_check_only;
// A merge reads only the low 32 bits of its slot, so only they carry the select
assign decide_line = {corrected_line[255:32], decide_merge ? recomputed : corrected_line[31:0]};

// OUTPUT STAGE
reg         out_write;
reg         out_merge;
reg [3:0]   out_mask;
reg [255:0] out_line;
reg [3:0]   out_corrected;
reg [3:0]   out_uncorrectable;
reg [31:0]  out_syndrome;
reg         out_cancelled;
wire        out_clk;
wire [63:0] line_cancel_bits;
wire [3:0]  out_failing;
reg  [1:0]  out_word;

assign line_cancel_bits = cancel[64*stage_channel[4] +: 64];

clock_gate u_out_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gclk        (out_clk)
);

always @(posedge out_clk) begin
    out_write <= data_fix | check_fix;
    out_merge <= decide_merge;
    out_mask <= decide_mask;
    out_line <= decide_line;
    out_corrected <= word_corrected;
    out_uncorrectable <= word_uncorrectable;
    out_syndrome <= syndrome;
    out_cancelled <= line_cancel_bits[stage_line[4][5:0]];
end

assign out_failing = out_corrected | out_uncorrectable;

always @(*) begin
    out_word = 2'd0;
    for (position = 3; position >= 0; position = position - 1) begin
        if (out_failing[position]) begin
            out_word = position[1:0];
        end
    end
end

assign result_valid = stage_valid[5];
assign result_channel = stage_channel[5];
assign result_write = out_write;
assign result_merge = out_merge;
assign result_mask = out_mask;
assign result_line = stage_line[5];
assign result_slot = stage_slot[5];
assign result_cancelled = out_cancelled;
assign result_corrected_words = {2'd0, out_corrected[0]} + {2'd0, out_corrected[1]}
                              + {2'd0, out_corrected[2]} + {2'd0, out_corrected[3]};
assign result_uncorrectable_words = {2'd0, out_uncorrectable[0]} + {2'd0, out_uncorrectable[1]}
                                  + {2'd0, out_uncorrectable[2]} + {2'd0, out_uncorrectable[3]};
assign result_word = out_word;
assign result_syndrome = out_syndrome[8*out_word +: 8];

// Corrected lines return to their own slot
generate
    for (index = 0; index < 4; index = index + 1) begin : g_write
        assign bank_write[index] = stage_valid[5] & out_write & ~out_cancelled
                                 & (stage_channel[5][2:1] == index);
    end
endgenerate

assign bank_write_address = {stage_channel[5][0], stage_slot[5]};
assign bank_write_data = out_line;

endmodule
