// Read return: pairs each line with its expected read, decodes foreground reads and drives rsp_*.
module lane_return (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         run,
    // read return buffer
    input  wire         line_ready,
    input  wire [287:0] line,
    output wire         line_pop,
    // expected reads
    input  wire         expect_empty,
    input  wire [74:0]  expect_head,
    input  wire [4:0]   expect_index,
    output wire         expect_pop,
    output wire         release_response,
    output wire         release_fill,
    // returning fill
    output wire         merge_valid,
    output wire [4:0]   merge_id,
    output wire [255:0] merge_data,
    output wire         busy,
    // response
    output reg          rsp_valid,
    input  wire         rsp_ready,
    output reg  [1:0]   rsp_kind,
    output wire [33:0]  rsp_addr,
    output wire [255:0] rsp_data,
    output reg  [1:0]   rsp_status,
    output reg  [5:0]   rsp_tag,
    // error event
    output reg          evt_valid,
    output reg  [2:0]   evt_ce_words,
    output reg  [2:0]   evt_ue_words,
    output reg  [1:0]   evt_word,
    output reg  [7:0]   evt_syndrome,
    output wire [33:0]  evt_addr,
    input  wire         scan_en
);

// Read hit latency, from the clk_dfi edge that registers the second half:
//   next clk_dfi edge    high half and write pointer written in the buffer (1.4 core cycles)
//   two clk_core edges   write pointer through the synchronizer, the first within one core cycle
//   clk_core edge        line read into the line stage, syndrome completed with the check bytes
//   clk_core edge        corrected line in the response register
// This is at most 5.4 core cycles, one more when a synchronizer flop resolves late.

// EXPECTED READ FIELDS
wire [1:0]  head_kind = expect_head[1:0];
wire [28:0] head_line = expect_head[30:2];
wire [5:0]  head_tag = expect_head[36:31];
wire [31:0] head_check = expect_head[68:37];
wire [3:0]  head_check_valid = expect_head[72:69];
wire        head_slot = expect_head[73];
wire        head_error = expect_head[74];

// LINE STAGE
reg         stage_valid;
reg  [1:0]  stage_kind;
reg  [28:0] stage_line;
reg  [5:0]  stage_tag;
reg         stage_error;
reg         stage_slot;
reg  [4:0]  stage_id;
reg  [255:0] stage_data;
reg  [31:0] stage_syndrome;
wire        stage_clock;

// A line moves to the response register only when that register is empty, so rsp_ready reaches no
// pointer. Responses can then go every other cycle, which is above the line rate of the channel.
wire stage_fill = (stage_kind == 2'd3);
wire stage_leave = stage_valid & (stage_fill | ~rsp_valid);
wire stage_open = ~stage_valid | stage_leave;

// After a DFI reset, expected reads are answered with ERROR without waiting for a line.
// A line that arrives with no read expected is dropped.
wire paired = run & ~expect_empty & line_ready & stage_open;
wire stray = run & expect_empty & line_ready;
wire flushed = ~run & ~expect_empty & stage_open;

assign line_pop = paired | stray;
assign expect_pop = paired | flushed;
assign busy = stage_valid;

// FILL TABLE
// Lines of the last two fills, for reads whose check bytes were still missing at issue
reg  [255:0] fill_line_0;
reg  [255:0] fill_line_1;
wire         fill_clock_0;
wire         fill_clock_1;
wire         fill_store = stage_valid & stage_fill & ~stage_error;

clock_gate u_fill_gate_0 (
    .clk         (clk),
    .enable      (fill_store & ~stage_slot),
    .test_enable (scan_en),
    .gclk        (fill_clock_0)
);

clock_gate u_fill_gate_1 (
    .clk         (clk),
    .enable      (fill_store & stage_slot),
    .test_enable (scan_en),
    .gclk        (fill_clock_1)
);

always @(posedge fill_clock_0) begin
    fill_line_0 <= stage_data;
end

always @(posedge fill_clock_1) begin
    fill_line_1 <= stage_data;
end

assign merge_valid = fill_store & run;
assign merge_id = stage_id;
assign merge_data = stage_data;

// CHECK BYTES
// The fill a read relies on may be in the line stage right now, one cycle before its table entry.
wire         bypass = fill_store & (stage_slot == head_slot);
wire [255:0] fill_source = bypass ? stage_data : head_slot ? fill_line_1 : fill_line_0;
wire [31:0]  fill_check = fill_source[32*head_line[2:0] +: 32];
wire [31:0]  check_valid_bits = {{8{head_check_valid[3]}}, {8{head_check_valid[2]}}, {8{head_check_valid[1]}}, {8{head_check_valid[0]}}};
wire [31:0]  check = (head_check & check_valid_bits) | (fill_check & ~check_valid_bits);
wire [31:0]  partial = {line[287:272], line[143:128]};

// LINE STAGE REGISTERS
always @(posedge clk) begin
    if (!rst_n) begin
        stage_valid <= 1'b0;
    end else begin
        stage_valid <= ~stage_open | expect_pop;
    end
end

always @(posedge clk) begin
    if (expect_pop) begin
        stage_kind <= head_kind;
        stage_line <= head_line;
        stage_tag <= head_tag;
        stage_error <= head_error | ~run;
        stage_slot <= head_slot;
        stage_id <= expect_index;
        stage_syndrome <= partial ^ check;
    end
end

clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (paired),
    .test_enable (scan_en),
    .gclk        (stage_clock)
);

always @(posedge stage_clock) begin
    stage_data <= {line[271:144], line[127:0]};
end

// DECODE
wire [255:0] corrected_data;
wire [3:0]   word_corrected;
wire [3:0]   word_uncorrectable;

genvar word;

generate
    for (word = 0; word < 4; word = word + 1) begin : g_decode
        ecc_correct64 u_correct (
            .data          (stage_data[64*word +: 64]),
            .syndrome      (stage_syndrome[8*word +: 8]),
            .data_out      (corrected_data[64*word +: 64]),
            .corrected     (word_corrected[word]),
            .uncorrectable (word_uncorrectable[word])
        );
    end
endgenerate

wire       foreground = (stage_kind == 2'd0);
wire       checked = foreground & ~stage_error;
wire [3:0] word_failed = word_corrected | word_uncorrectable;
wire [1:0] status = stage_error ? 2'd3
                  : ~foreground ? 2'd0
                  : (|word_uncorrectable) ? 2'd2
                  : (|word_corrected) ? 2'd1
                  : 2'd0;
wire [1:0] lowest_word = word_failed[0] ? 2'd0 : word_failed[1] ? 2'd1 : word_failed[2] ? 2'd2 : 2'd3;
wire [2:0] corrected_count = {2'd0, word_corrected[0]} + {2'd0, word_corrected[1]} + {2'd0, word_corrected[2]} + {2'd0, word_corrected[3]};
wire [2:0] uncorrectable_count = {2'd0, word_uncorrectable[0]} + {2'd0, word_uncorrectable[1]} + {2'd0, word_uncorrectable[2]} + {2'd0, word_uncorrectable[3]};
wire       response_load = stage_leave & ~stage_fill;
wire       event_load = response_load & checked & (|word_failed);

// RESPONSE REGISTER
reg  [255:0] response_data;
reg  [28:0]  response_line;
wire         response_clock;

always @(posedge clk) begin
    if (!rst_n) begin
        rsp_valid <= 1'b0;
        rsp_kind <= 2'd0;
        rsp_status <= 2'd0;
        rsp_tag <= 6'd0;
        response_line <= 29'd0;
    end else begin
        rsp_valid <= response_load | (rsp_valid & ~rsp_ready);
        if (response_load) begin
            rsp_kind <= stage_kind;
            rsp_status <= status;
            rsp_tag <= stage_tag;
            response_line <= stage_line;
        end
    end
end

clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gclk        (response_clock)
);

always @(posedge response_clock) begin
    response_data <= checked ? corrected_data : stage_data;
end

assign rsp_addr = {response_line, 5'd0};
assign rsp_data = response_data;

// ERROR EVENT
reg [28:0] event_line;

always @(posedge clk) begin
    if (!rst_n) begin
        evt_valid <= 1'b0;
        evt_ce_words <= 3'd0;
        evt_ue_words <= 3'd0;
        evt_word <= 2'd0;
        evt_syndrome <= 8'd0;
        event_line <= 29'd0;
    end else begin
        evt_valid <= event_load;
        if (event_load) begin
            evt_ce_words <= corrected_count;
            evt_ue_words <= uncorrectable_count;
            evt_word <= lowest_word;
            evt_syndrome <= stage_syndrome[8*lowest_word +: 8];
            event_line <= stage_line;
        end
    end
end

assign evt_addr = {event_line, 5'd0};

// SLOTS
// A slot is free once its line has left the lane. The response release is registered to keep
// rsp_ready off the slot counter.
reg response_taken;

always @(posedge clk) begin
    if (!rst_n) begin
        response_taken <= 1'b0;
    end else begin
        response_taken <= rsp_valid & rsp_ready;
    end
end

assign release_response = response_taken;
assign release_fill = stage_valid & stage_fill;

endmodule
