// ECC lane: one DFI data slice with its check-line cache and the crossings to the core clock.
module ecc_lane #(
    parameter CACHE_ENTRIES = 2 // 2 to 6; 2 comes nearest the planned lane size
) (
    // DFI data slice
    input  wire         clk_dfi,
    input  wire         rst_dfi_n,
    input  wire [127:0] dfi_rddata,
    input  wire         dfi_rddata_valid,
    input  wire         dfi_wrcmd,
    output wire [127:0] dfi_wrdata,
    output wire         dfi_wrdata_en,
    output wire [15:0]  dfi_wrdata_mask,
    // core clock and reset
    input  wire         clk_core,
    input  wire         rst_core_n,
    // requests
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [2:0]   req_kind,
    input  wire [33:0]  req_addr,
    input  wire [255:0] req_data,
    input  wire [3:0]   req_wmask,
    input  wire [5:0]   req_tag,
    // responses
    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [1:0]   rsp_kind,
    output wire [33:0]  rsp_addr,
    output wire [255:0] rsp_data,
    output wire [1:0]   rsp_status,
    output wire [5:0]   rsp_tag,
    // commands
    output wire         cmd_valid,
    input  wire         cmd_ready,
    output wire         cmd_write,
    output wire         cmd_check,
    output wire [33:0]  cmd_addr,
    // configuration and status
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [33:0]  cfg_check_base, // bits 4 to 0 are ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3:0]   cfg_wrlat,
    input  wire [9:0]   cfg_drain,
    input  wire         cfg_ready,
    input  wire         cfg_clean,
    output reg          sts_clean_done,
    output reg          sts_busy,
    output wire         sts_dfi_reset,
    // error events
    output wire         evt_valid,
    output wire [2:0]   evt_ce_words,
    output wire [2:0]   evt_ue_words,
    output wire [1:0]   evt_word,
    output wire [7:0]   evt_syndrome,
    output wire [33:0]  evt_addr,
    // test
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [1:0]   scan_cap_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,        // chains are stitched after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

assign scan_out = 16'd0;

// CLOCK ROOTS
// In capture each tree pulses only when its scan_cap_en bit is set; in shift every tree runs.
wire core_clock;
wire dfi_select;
wire dfi_clock;

clock_gate u_core_root (
    .clk         (clk_core),
    .enable      (~scan_mode | scan_cap_en[0]),
    .test_enable (scan_en),
    .gclk        (core_clock)
);

clock_mux u_dfi_mux (
    .clk0    (clk_dfi),
    .clk1    (clk_core),
    .select  (scan_mode),
    .clk_out (dfi_select)
);

clock_gate u_dfi_root (
    .clk         (dfi_select),
    .enable      (~scan_mode | scan_cap_en[1]),
    .test_enable (scan_en),
    .gclk        (dfi_clock)
);

// RESETS
// rst_core_n comes synchronized from the top and is used as it is, so the ports close in the cycle
// after it falls. Each other use of a reset goes through a synchronizer of its own.
wire core_rst_n = rst_core_n;
wire dfi_rst_core_n;
wire dfi_rst_n;
wire core_rst_dfi_n;

reset_sync #(.STAGES(2)) u_dfi_reset_core (
    .clk       (core_clock),
    .rst_in_n  (rst_dfi_n),
    .rst_out_n (dfi_rst_core_n)
);

reset_sync #(.STAGES(2)) u_dfi_reset (
    .clk       (dfi_clock),
    .rst_in_n  (rst_dfi_n),
    .rst_out_n (dfi_rst_n)
);

reset_sync #(.STAGES(2)) u_core_reset_dfi (
    .clk       (dfi_clock),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_dfi_n)
);

// CONFIGURATION
// The cfg_* inputs are static between register writes, so they are registered here to keep the
// paths from the top short.
reg [28:0] check_base;
reg [3:0]  wrlat_setting;
reg [9:0]  drain_setting;
reg        chan_ready;
reg        clean;

always @(posedge core_clock) begin
    check_base <= cfg_check_base[33:5];
    wrlat_setting <= cfg_wrlat;
    drain_setting <= cfg_drain;
    chan_ready <= cfg_ready;
    clean <= cfg_clean;
end

// LINK CONTROL
wire go;
wire go_dfi;
wire run;
wire run_ending;
wire run_dfi;
wire ack_core;
wire core_pointer_clear;
wire dfi_pointer_clear;
wire quiet;
wire wrlat_idle;

sync_bit #(.STAGES(2)) u_go_sync (
    .clk (dfi_clock),
    .d   (go),
    .q   (go_dfi)
);

sync_bit #(.STAGES(2)) u_ack_sync (
    .clk (core_clock),
    .d   (run_dfi),
    .q   (ack_core)
);

lane_link u_link (
    .clk            (core_clock),
    .core_rst_n     (core_rst_n),
    .dfi_rst_n      (dfi_rst_core_n),
    .dfi_ack        (ack_core),
    .cfg_drain      (drain_setting),
    .quiet          (quiet),
    .wrlat_idle     (wrlat_idle),
    .go             (go),
    .run            (run),
    .run_ending     (run_ending),
    .pointer_clear  (core_pointer_clear),
    .dfi_reset_seen (sts_dfi_reset)
);

lane_link_dfi u_link_dfi (
    .clk           (dfi_clock),
    .dfi_rst_n     (dfi_rst_n),
    .core_rst_n    (core_rst_dfi_n),
    .go            (go_dfi),
    .run           (run_dfi),
    .pointer_clear (dfi_pointer_clear)
);

// WRITE LATENCY
// A new value closes the request port until every write taken before it has been driven, so that it
// cannot wait for ever behind steady write traffic. Pushes stop while the hand-off is under way.
wire [3:0] wrlat;
wire       drive_idle;
wire       wrlat_closed;
wire       wrlat_push_stop;
wire       write_quiet;

lane_wrlat_sync u_wrlat (
    .clk_core    (core_clock),
    .core_rst_n  (core_rst_n),
    .cfg_wrlat   (wrlat_setting),
    .resend      (sts_dfi_reset),
    .dfi_reset   (~dfi_rst_core_n),
    .write_quiet (write_quiet),
    .idle        (wrlat_idle),
    .closed      (wrlat_closed),
    .push_stop   (wrlat_push_stop),
    .clk_dfi     (dfi_clock),
    .dfi_rst_n   (dfi_rst_n),
    .load_ok     (drive_idle),
    .wrlat       (wrlat)
);

// DFI READ PATH
wire         capture_low;
wire         capture_high;
wire [143:0] capture_data;
wire         line_ready;
wire [287:0] line;
wire         line_pop;

lane_read_capture u_capture (
    .clk          (dfi_clock),
    .rst_n        (dfi_rst_n),
    .run          (run_dfi),
    .rddata       (dfi_rddata),
    .rddata_valid (dfi_rddata_valid),
    .write_low    (capture_low),
    .write_high   (capture_high),
    .write_data   (capture_data),
    .scan_en      (scan_en)
);

lane_read_buffer u_read_buffer (
    .clk_dfi    (dfi_clock),
    .dfi_clear  (dfi_pointer_clear),
    .write_low  (capture_low),
    .write_high (capture_high),
    .write_data (capture_data),
    .clk_core   (core_clock),
    .core_clear (core_pointer_clear),
    .pop        (line_pop),
    .not_empty  (line_ready),
    .read_data  (line),
    .scan_en    (scan_en)
);

// DFI WRITE PATH
wire         write_push;
wire [287:0] write_line;
wire         write_space;
wire         write_empty;
wire [5:0]   write_tag;
wire [5:0]   write_seen;
wire         write_claim;
wire         write_claimable;
wire         write_pop;
wire [287:0] write_head;

lane_write_buffer u_write_buffer (
    .clk_core     (core_clock),
    .core_clear   (core_pointer_clear),
    .push         (write_push),
    .push_data    (write_line),
    .space        (write_space),
    .empty        (write_empty),
    .push_tag     (write_tag),
    .seen_pointer (write_seen),
    .clk_dfi      (dfi_clock),
    .dfi_clear    (dfi_pointer_clear),
    .claim        (write_claim),
    .claimable    (write_claimable),
    .pop          (write_pop),
    .read_data    (write_head),
    .scan_en      (scan_en)
);

lane_write_drive u_write_drive (
    .clk         (dfi_clock),
    .rst_n       (dfi_rst_n),
    .run         (run_dfi),
    .wrcmd       (dfi_wrcmd),
    .wrlat       (wrlat),
    .claimable   (write_claimable),
    .claim       (write_claim),
    .pop         (write_pop),
    .line        (write_head),
    .idle        (drive_idle),
    .wrdata      (dfi_wrdata),
    .wrdata_en   (dfi_wrdata_en),
    .wrdata_mask (dfi_wrdata_mask),
    .scan_en     (scan_en)
);

// REQUEST FRONT END
wire         head_valid;
wire         head_pop;
wire [2:0]   head_kind;
wire [28:0]  head_line;
wire [255:0] head_data;
wire [3:0]   head_wmask;
wire [5:0]   head_tag;
wire         head_error;
wire         write_waiting;
wire         request_ready;

lane_request u_request (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .run           (run),
    .run_ending    (run_ending),
    .cfg_ready     (chan_ready),
    .req_valid     (req_valid & ~wrlat_closed),
    .req_ready     (request_ready),
    .req_kind      (req_kind),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .req_wmask     (req_wmask),
    .req_tag       (req_tag),
    .head_valid    (head_valid),
    .head_pop      (head_pop),
    .head_kind     (head_kind),
    .head_line     (head_line),
    .head_data     (head_data),
    .head_wmask    (head_wmask),
    .head_tag      (head_tag),
    .head_error    (head_error),
    .write_waiting (write_waiting),
    .scan_en       (scan_en)
);

assign req_ready = request_ready & ~wrlat_closed;

// CHECK-LINE CACHE
wire [25:0]                 lookup_group;
wire [CACHE_ENTRIES-1:0]    hit;
wire [26*CACHE_ENTRIES-1:0] cache_tags;
wire [256*CACHE_ENTRIES-1:0] cache_bytes;
wire [32*CACHE_ENTRIES-1:0] cache_valid;
wire [32*CACHE_ENTRIES-1:0] cache_dirty;
wire [CACHE_ENTRIES-1:0]    fill_live;
wire [CACHE_ENTRIES-1:0]    fill_slot;
wire [CACHE_ENTRIES-1:0]    update_entry;
wire                        update_allocate;
wire [31:0]                 update_bytes;
wire [31:0]                 update_check;
wire                        update_clean;
wire                        update_fill;
wire [4:0]                  update_fill_id;
wire                        update_fill_slot;
wire                        kill_valid;
wire                        kill_slot;
wire                        merge_valid;
wire [4:0]                  merge_id;
wire [255:0]                merge_data;
wire                        any_dirty;

lane_cache #(.ENTRIES(CACHE_ENTRIES)) u_cache (
    .clk              (core_clock),
    .clear            (~run),
    .lookup_group     (lookup_group),
    .hit              (hit),
    .tags             (cache_tags),
    .bytes            (cache_bytes),
    .valid            (cache_valid),
    .dirty            (cache_dirty),
    .fill_live        (fill_live),
    .fill_slot        (fill_slot),
    .update_entry     (update_entry),
    .update_allocate  (update_allocate),
    .update_group     (lookup_group),
    .update_bytes     (update_bytes),
    .update_check     (update_check),
    .update_clean     (update_clean),
    .update_fill      (update_fill),
    .update_fill_id   (update_fill_id),
    .update_fill_slot (update_fill_slot),
    .kill_valid       (kill_valid),
    .kill_slot        (kill_slot),
    .merge_valid      (merge_valid),
    .merge_id         (merge_id),
    .merge_data       (merge_data),
    .scan_en          (scan_en)
);

// ISSUE
wire        command_space;
wire        command_push;
wire        command_write;
wire        command_check;
wire [28:0] command_line;
wire        command_write_pending;
wire        expect_push;
wire [74:0] expect_entry;
wire [4:0]  expect_push_index;
wire        slot_free;

lane_issue #(.ENTRIES(CACHE_ENTRIES)) u_issue (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .run              (run),
    .cfg_check_base   ({check_base, 5'd0}),
    .cfg_clean        (clean),
    .head_valid       (head_valid),
    .head_pop         (head_pop),
    .head_kind        (head_kind),
    .head_line        (head_line),
    .head_data        (head_data),
    .head_wmask       (head_wmask),
    .head_tag         (head_tag),
    .head_error       (head_error),
    .lookup_group     (lookup_group),
    .hit              (hit),
    .tags             (cache_tags),
    .bytes            (cache_bytes),
    .valid            (cache_valid),
    .dirty            (cache_dirty),
    .fill_live        (fill_live),
    .fill_slot        (fill_slot),
    .update_entry     (update_entry),
    .update_allocate  (update_allocate),
    .update_bytes     (update_bytes),
    .update_check     (update_check),
    .update_clean     (update_clean),
    .update_fill      (update_fill),
    .update_fill_id   (update_fill_id),
    .update_fill_slot (update_fill_slot),
    .kill_valid       (kill_valid),
    .kill_slot        (kill_slot),
    .merge_valid      (merge_valid),
    .any_dirty        (any_dirty),
    .command_space    (command_space),
    .write_space      (write_space & ~wrlat_push_stop),
    .slot_free        (slot_free),
    .command_push     (command_push),
    .command_write    (command_write),
    .command_check    (command_check),
    .command_line     (command_line),
    .write_push       (write_push),
    .write_line       (write_line),
    .expect_push      (expect_push),
    .expect_entry     (expect_entry),
    .expect_index     (expect_push_index)
);

lane_command u_command (
    .clk           (core_clock),
    .clear         (~run),
    .push          (command_push),
    .push_write    (command_write),
    .push_check    (command_check),
    .push_line     (command_line),
    .push_tag      (write_tag),
    .seen_pointer  (write_seen),
    .space         (command_space),
    .write_pending (command_write_pending),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_write     (cmd_write),
    .cmd_check     (cmd_check),
    .cmd_addr      (cmd_addr)
);

// EXPECTED READS AND RETURN
wire        expect_pop;
wire [74:0] expect_head;
wire [4:0]  expect_head_index;
wire        expect_empty;
wire        release_response;
wire        release_fill;
wire        return_busy;

lane_expect_queue u_expect (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .push             (expect_push),
    .push_entry       (expect_entry),
    .push_index       (expect_push_index),
    .pop              (expect_pop),
    .head             (expect_head),
    .head_index       (expect_head_index),
    .empty            (expect_empty),
    .release_response (release_response),
    .release_fill     (release_fill),
    .slot_free        (slot_free),
    .scan_en          (scan_en)
);

lane_return u_return (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .run              (run),
    .line_ready       (line_ready),
    .line             (line),
    .line_pop         (line_pop),
    .expect_empty     (expect_empty),
    .expect_head      (expect_head),
    .expect_index     (expect_head_index),
    .expect_pop       (expect_pop),
    .release_response (release_response),
    .release_fill     (release_fill),
    .merge_valid      (merge_valid),
    .merge_id         (merge_id),
    .merge_data       (merge_data),
    .busy             (return_busy),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_kind         (rsp_kind),
    .rsp_addr         (rsp_addr),
    .rsp_data         (rsp_data),
    .rsp_status       (rsp_status),
    .rsp_tag          (rsp_tag),
    .evt_valid        (evt_valid),
    .evt_ce_words     (evt_ce_words),
    .evt_ue_words     (evt_ue_words),
    .evt_word         (evt_word),
    .evt_syndrome     (evt_syndrome),
    .evt_addr         (evt_addr),
    .scan_en          (scan_en)
);

// A line pushed on the core side counts as waiting until the DFI side has driven it and the pop is seen back
assign write_quiet = ~write_waiting & write_empty & ~write_push;

// STATUS
assign quiet = ~head_valid & ~write_waiting & expect_empty & ~return_busy;

always @(posedge core_clock) begin
    if (!core_rst_n) begin
        sts_clean_done <= 1'b0;
        sts_busy <= 1'b1;
    end else begin
        sts_clean_done <= clean & ~any_dirty & write_empty & ~command_write_pending & ~write_waiting;
        sts_busy <= ~run | run_ending;
    end
end

endmodule
