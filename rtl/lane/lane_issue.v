// Request issue: cache lookup, evictions and fills ahead of their cause, commands in request order.
module lane_issue #(
    parameter ENTRIES = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   run,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [33:0]            cfg_check_base, // bits 4 to 0 are ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                   cfg_clean,
    // request being issued
    input  wire                   head_valid,
    output wire                   head_pop,
    input  wire [2:0]             head_kind,
    input  wire [28:0]            head_line,
    input  wire [255:0]           head_data,
    input  wire [3:0]             head_wmask,
    input  wire [5:0]             head_tag,
    input  wire                   head_error,
    // cache
    output wire [25:0]            lookup_group,
    input  wire [ENTRIES-1:0]     hit,
    input  wire [26*ENTRIES-1:0]  tags,
    input  wire [256*ENTRIES-1:0] bytes,
    input  wire [32*ENTRIES-1:0]  valid,
    input  wire [32*ENTRIES-1:0]  dirty,
    input  wire [ENTRIES-1:0]     fill_live,
    input  wire [ENTRIES-1:0]     fill_slot,
    output wire [ENTRIES-1:0]     update_entry,
    output wire                   update_allocate,
    output wire [31:0]            update_bytes,
    output wire [31:0]            update_check,
    output wire                   update_clean,
    output wire                   update_fill,
    output reg  [4:0]             update_fill_id,
    output reg                    update_fill_slot,
    output wire                   kill_valid,
    output reg                    kill_slot,
    input  wire                   merge_valid,
    output wire                   any_dirty,
    // resources
    input  wire                   command_space,
    input  wire                   write_space,
    input  wire                   slot_free,
    // command
    output wire                   command_push,
    output wire                   command_write,
    output wire                   command_check,
    output wire [28:0]            command_line,
    // write buffer
    output wire                   write_push,
    output wire [287:0]           write_line,
    // expected reads
    output wire                   expect_push,
    output wire [74:0]            expect_entry,
    input  wire [4:0]             expect_index
);

// REQUEST DECODE
wire [25:0] group = head_line[28:3];
wire [2:0]  position = head_line[2:0];
wire        kind_read = (head_kind == 3'd0);
wire        kind_write = (head_kind == 3'd1);
wire        kind_scrub_check = (head_kind == 3'd2);
wire        kind_scrub_read = (head_kind == 3'd3);
wire        kind_writeback = (head_kind == 3'd4);
wire        kind_merge = (head_kind == 3'd5);
wire        reads = kind_read | kind_scrub_check | kind_scrub_read;
wire        writes = kind_write | kind_writeback;
wire        checked_read = kind_read & ~head_error & run;

assign lookup_group = group;

// WRITE ENCODE
wire [31:0] encoded;

genvar word;

generate
    for (word = 0; word < 4; word = word + 1) begin : g_encode
        ecc_encode64 u_encode (
            .data  (head_data[64*word +: 64]),
            .check (encoded[8*word +: 8])
        );
    end
endgenerate

wire [3:0]  merge_words = kind_write ? 4'b1111 : (kind_writeback | kind_merge) ? head_wmask : 4'b0000;
wire [31:0] merge_bytes = {28'd0, merge_words} << {position, 2'b00};
wire        merges = run & (|merge_words);

assign update_check = kind_merge ? head_data[31:0] : encoded;

// ENTRY STATE
reg  [ENTRIES-1:0] victim;          // round-robin replacement
reg  [ENTRIES-1:0] dirty_any;
reg  [ENTRIES-1:0] clean_entry;
reg  [3:0]         hit_line_valid;
reg  [31:0]        hit_line_check;
reg                hit_live;
reg                hit_slot;
reg                victim_dirty;
reg                hit_dirty;
reg                found;
integer            entry;

always @* begin
    hit_line_valid = 4'd0;
    hit_line_check = 32'd0;
    hit_live = 1'b0;
    hit_slot = 1'b0;
    victim_dirty = 1'b0;
    hit_dirty = 1'b0;
    clean_entry = {ENTRIES{1'b0}};
    found = 1'b0;
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
        dirty_any[entry] = |dirty[32*entry +: 32];
        if (hit[entry]) begin
            hit_line_valid = hit_line_valid | valid[32*entry + 4*position +: 4];
            hit_line_check = hit_line_check | bytes[256*entry + 32*position +: 32];
            hit_live = hit_live | fill_live[entry];
            hit_slot = hit_slot | fill_slot[entry];
            hit_dirty = hit_dirty | dirty_any[entry];
        end
        if (victim[entry]) begin
            victim_dirty = victim_dirty | dirty_any[entry];
        end
        if (dirty_any[entry] && !found) begin
            clean_entry[entry] = 1'b1;
            found = 1'b1;
        end
    end
end

wire hit_any = |hit;

assign any_dirty = |dirty_any;

// STEP SELECTION
// Each request takes up to three steps, one command each: eviction (or the scrub's write-back),
// fill, then the request itself. A clean write-back may go between requests.
reg evict_done;
reg fill_done;

wire allocate = (merges | checked_read) & ~hit_any;
wire need_evict = (allocate & victim_dirty) | (run & kind_scrub_check & hit_dirty);
wire need_fill = checked_read & (~hit_any | (~(&hit_line_valid) & ~hit_live));
wire evict_ready = ~need_evict | evict_done;
wire fill_ready = ~need_fill | fill_done;

wire clean_step = run & cfg_clean & any_dirty & ~evict_done & ~fill_done;
wire evict_step = head_valid & ~clean_step & need_evict & ~evict_done;
wire fill_step = head_valid & ~clean_step & evict_ready & need_fill & ~fill_done;
wire final_step = head_valid & ~clean_step & evict_ready & fill_ready;

// A returning fill writes the cache this cycle, so every step waits.
wire final_resources = run ? ((reads & command_space & slot_free) | (writes & command_space & write_space) | ~(reads | writes))
                           : (~reads | slot_free);

wire clean_fire = clean_step & ~merge_valid & command_space & write_space;
wire evict_fire = evict_step & ~merge_valid & command_space & write_space;
wire fill_fire = fill_step & ~merge_valid & command_space & slot_free;
wire final_fire = final_step & ~merge_valid & final_resources;
wire writeback_fire = clean_fire | evict_fire;

assign head_pop = final_fire;

always @(posedge clk) begin
    if (!rst_n) begin
        evict_done <= 1'b0;
        fill_done <= 1'b0;
        victim <= {{(ENTRIES-1){1'b0}}, 1'b1};
        kill_slot <= 1'b0;
    end else begin
        if (final_fire) begin
            evict_done <= 1'b0;
            fill_done <= 1'b0;
        end else begin
            evict_done <= evict_done | evict_fire;
            fill_done <= fill_done | fill_fire;
        end
        if (final_fire && run && allocate) begin
            victim <= {victim[ENTRIES-2:0], victim[ENTRIES-1]};
        end
        if (fill_fire) begin
            kill_slot <= ~kill_slot;
        end
    end
end

// The fill of this request, recorded in the entry at the final step
always @(posedge clk) begin
    if (fill_fire) begin
        update_fill_id <= expect_index;
        update_fill_slot <= kill_slot;
    end
end

// WRITE-BACK SOURCE
wire [ENTRIES-1:0] writeback_entry = clean_step ? clean_entry : kind_scrub_check ? hit : victim;
reg  [255:0]       writeback_bytes;
reg  [31:0]        writeback_dirty;
reg  [25:0]        writeback_group;

always @* begin
    writeback_bytes = 256'd0;
    writeback_dirty = 32'd0;
    writeback_group = 26'd0;
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
        if (writeback_entry[entry]) begin
            writeback_bytes = writeback_bytes | bytes[256*entry +: 256];
            writeback_dirty = writeback_dirty | dirty[32*entry +: 32];
            writeback_group = writeback_group | tags[26*entry +: 26];
        end
    end
end

// COMMAND
wire [25:0] check_group = (clean_step | evict_step) ? writeback_group : group;
wire [28:0] check_line = cfg_check_base[33:5] + {3'd0, check_group};
wire        final_command = run & (reads | writes);

assign command_push = writeback_fire | fill_fire | (final_fire & final_command);
assign command_write = (clean_step | evict_step) | (~fill_step & writes);
assign command_check = (clean_step | evict_step | fill_step) | kind_scrub_check;
assign command_line = command_check ? check_line : head_line;

// WRITE BUFFER
// Masked words of a scrub write-back keep their old data and check byte in DRAM
wire [31:0] word_mask = {{8{~head_wmask[3]}}, {8{~head_wmask[2]}}, {8{~head_wmask[1]}}, {8{~head_wmask[0]}}};
wire [31:0] data_mask = kind_writeback ? word_mask : 32'd0;

assign write_push = writeback_fire | (final_fire & run & writes);
assign write_line = (clean_step | evict_step) ? {~writeback_dirty, writeback_bytes} : {data_mask, head_data};

// EXPECTED READ
wire [1:0]  expect_kind = fill_step ? 2'd3 : kind_scrub_check ? 2'd1 : kind_scrub_read ? 2'd2 : 2'd0;
wire [28:0] expect_line = kind_scrub_check ? check_line : head_line;
wire        copy = checked_read & hit_any;
wire [3:0]  expect_valid = copy ? hit_line_valid : 4'd0;
wire [31:0] expect_check = copy ? hit_line_check : 32'd0;
wire        expect_slot = fill_step ? kill_slot : fill_done ? update_fill_slot : hit_slot;
wire        expect_error = ~fill_step & (head_error | ~run);

assign expect_push = fill_fire | (final_fire & reads);
assign expect_entry = {expect_error, expect_slot, expect_valid, expect_check, head_tag, expect_line, expect_kind};

// CACHE UPDATE
wire final_update = final_fire & run;
wire update_merge = final_update & merges;
wire update_read = final_update & checked_read & (allocate | fill_done);
wire update_scrub = final_update & kind_scrub_check & evict_done;

assign update_entry = clean_fire ? clean_entry
                    : (update_merge | update_read) ? (hit_any ? hit : victim)
                    : update_scrub ? hit
                    : {ENTRIES{1'b0}};
assign update_allocate = (update_merge | update_read) & allocate;
assign update_bytes = update_merge ? merge_bytes : 32'd0;
assign update_clean = clean_fire | update_scrub;
assign update_fill = update_read & fill_done;
assign kill_valid = fill_fire;

endmodule
