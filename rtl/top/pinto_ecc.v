// Pinto-ECC block top: controller ports, scrub engine, staging, registers and the eight ECC lanes.
module pinto_ecc (
    // CORE CLOCK AND RESET
    input  wire           clk_core,
    input  wire           rst_core_n,
    output wire           cfg_phase,

    // CHANNEL 0
    input  wire           clk_dfi0,
    input  wire           rst_dfi0_n,
    input  wire [127:0]   dfi0_rddata,
    input  wire           dfi0_rddata_valid,
    input  wire           dfi0_wrcmd,
    output wire [127:0]   dfi0_wrdata,
    output wire           dfi0_wrdata_en,
    output wire [15:0]    dfi0_wrdata_mask,
    input  wire           ctl0_req_valid,
    output wire           ctl0_req_ready,
    input  wire           ctl0_req_write,
    input  wire [33:0]    ctl0_req_addr,
    input  wire [255:0]   ctl0_req_data,
    output wire           ctl0_rsp_valid,
    input  wire           ctl0_rsp_ready,
    output wire [33:0]    ctl0_rsp_addr,
    output wire [255:0]   ctl0_rsp_data,
    output wire [1:0]     ctl0_rsp_status,
    output wire           ctl0_cmd_valid,
    input  wire           ctl0_cmd_ready,
    output wire           ctl0_cmd_write,
    output wire           ctl0_cmd_check,
    output wire [33:0]    ctl0_cmd_addr,

    // CHANNEL 1
    input  wire           clk_dfi1,
    input  wire           rst_dfi1_n,
    input  wire [127:0]   dfi1_rddata,
    input  wire           dfi1_rddata_valid,
    input  wire           dfi1_wrcmd,
    output wire [127:0]   dfi1_wrdata,
    output wire           dfi1_wrdata_en,
    output wire [15:0]    dfi1_wrdata_mask,
    input  wire           ctl1_req_valid,
    output wire           ctl1_req_ready,
    input  wire           ctl1_req_write,
    input  wire [33:0]    ctl1_req_addr,
    input  wire [255:0]   ctl1_req_data,
    output wire           ctl1_rsp_valid,
    input  wire           ctl1_rsp_ready,
    output wire [33:0]    ctl1_rsp_addr,
    output wire [255:0]   ctl1_rsp_data,
    output wire [1:0]     ctl1_rsp_status,
    output wire           ctl1_cmd_valid,
    input  wire           ctl1_cmd_ready,
    output wire           ctl1_cmd_write,
    output wire           ctl1_cmd_check,
    output wire [33:0]    ctl1_cmd_addr,

    // CHANNEL 2
    input  wire           clk_dfi2,
    input  wire           rst_dfi2_n,
    input  wire [127:0]   dfi2_rddata,
    input  wire           dfi2_rddata_valid,
    input  wire           dfi2_wrcmd,
    output wire [127:0]   dfi2_wrdata,
    output wire           dfi2_wrdata_en,
    output wire [15:0]    dfi2_wrdata_mask,
    input  wire           ctl2_req_valid,
    output wire           ctl2_req_ready,
    input  wire           ctl2_req_write,
    input  wire [33:0]    ctl2_req_addr,
    input  wire [255:0]   ctl2_req_data,
    output wire           ctl2_rsp_valid,
    input  wire           ctl2_rsp_ready,
    output wire [33:0]    ctl2_rsp_addr,
    output wire [255:0]   ctl2_rsp_data,
    output wire [1:0]     ctl2_rsp_status,
    output wire           ctl2_cmd_valid,
    input  wire           ctl2_cmd_ready,
    output wire           ctl2_cmd_write,
    output wire           ctl2_cmd_check,
    output wire [33:0]    ctl2_cmd_addr,

    // CHANNEL 3
    input  wire           clk_dfi3,
    input  wire           rst_dfi3_n,
    input  wire [127:0]   dfi3_rddata,
    input  wire           dfi3_rddata_valid,
    input  wire           dfi3_wrcmd,
    output wire [127:0]   dfi3_wrdata,
    output wire           dfi3_wrdata_en,
    output wire [15:0]    dfi3_wrdata_mask,
    input  wire           ctl3_req_valid,
    output wire           ctl3_req_ready,
    input  wire           ctl3_req_write,
    input  wire [33:0]    ctl3_req_addr,
    input  wire [255:0]   ctl3_req_data,
    output wire           ctl3_rsp_valid,
    input  wire           ctl3_rsp_ready,
    output wire [33:0]    ctl3_rsp_addr,
    output wire [255:0]   ctl3_rsp_data,
    output wire [1:0]     ctl3_rsp_status,
    output wire           ctl3_cmd_valid,
    input  wire           ctl3_cmd_ready,
    output wire           ctl3_cmd_write,
    output wire           ctl3_cmd_check,
    output wire [33:0]    ctl3_cmd_addr,

    // CHANNEL 4
    input  wire           clk_dfi4,
    input  wire           rst_dfi4_n,
    input  wire [127:0]   dfi4_rddata,
    input  wire           dfi4_rddata_valid,
    input  wire           dfi4_wrcmd,
    output wire [127:0]   dfi4_wrdata,
    output wire           dfi4_wrdata_en,
    output wire [15:0]    dfi4_wrdata_mask,
    input  wire           ctl4_req_valid,
    output wire           ctl4_req_ready,
    input  wire           ctl4_req_write,
    input  wire [33:0]    ctl4_req_addr,
    input  wire [255:0]   ctl4_req_data,
    output wire           ctl4_rsp_valid,
    input  wire           ctl4_rsp_ready,
    output wire [33:0]    ctl4_rsp_addr,
    output wire [255:0]   ctl4_rsp_data,
    output wire [1:0]     ctl4_rsp_status,
    output wire           ctl4_cmd_valid,
    input  wire           ctl4_cmd_ready,
    output wire           ctl4_cmd_write,
    output wire           ctl4_cmd_check,
    output wire [33:0]    ctl4_cmd_addr,

    // CHANNEL 5
    input  wire           clk_dfi5,
    input  wire           rst_dfi5_n,
    input  wire [127:0]   dfi5_rddata,
    input  wire           dfi5_rddata_valid,
    input  wire           dfi5_wrcmd,
    output wire [127:0]   dfi5_wrdata,
    output wire           dfi5_wrdata_en,
    output wire [15:0]    dfi5_wrdata_mask,
    input  wire           ctl5_req_valid,
    output wire           ctl5_req_ready,
    input  wire           ctl5_req_write,
    input  wire [33:0]    ctl5_req_addr,
    input  wire [255:0]   ctl5_req_data,
    output wire           ctl5_rsp_valid,
    input  wire           ctl5_rsp_ready,
    output wire [33:0]    ctl5_rsp_addr,
    output wire [255:0]   ctl5_rsp_data,
    output wire [1:0]     ctl5_rsp_status,
    output wire           ctl5_cmd_valid,
    input  wire           ctl5_cmd_ready,
    output wire           ctl5_cmd_write,
    output wire           ctl5_cmd_check,
    output wire [33:0]    ctl5_cmd_addr,

    // CHANNEL 6
    input  wire           clk_dfi6,
    input  wire           rst_dfi6_n,
    input  wire [127:0]   dfi6_rddata,
    input  wire           dfi6_rddata_valid,
    input  wire           dfi6_wrcmd,
    output wire [127:0]   dfi6_wrdata,
    output wire           dfi6_wrdata_en,
    output wire [15:0]    dfi6_wrdata_mask,
    input  wire           ctl6_req_valid,
    output wire           ctl6_req_ready,
    input  wire           ctl6_req_write,
    input  wire [33:0]    ctl6_req_addr,
    input  wire [255:0]   ctl6_req_data,
    output wire           ctl6_rsp_valid,
    input  wire           ctl6_rsp_ready,
    output wire [33:0]    ctl6_rsp_addr,
    output wire [255:0]   ctl6_rsp_data,
    output wire [1:0]     ctl6_rsp_status,
    output wire           ctl6_cmd_valid,
    input  wire           ctl6_cmd_ready,
    output wire           ctl6_cmd_write,
    output wire           ctl6_cmd_check,
    output wire [33:0]    ctl6_cmd_addr,

    // CHANNEL 7
    input  wire           clk_dfi7,
    input  wire           rst_dfi7_n,
    input  wire [127:0]   dfi7_rddata,
    input  wire           dfi7_rddata_valid,
    input  wire           dfi7_wrcmd,
    output wire [127:0]   dfi7_wrdata,
    output wire           dfi7_wrdata_en,
    output wire [15:0]    dfi7_wrdata_mask,
    input  wire           ctl7_req_valid,
    output wire           ctl7_req_ready,
    input  wire           ctl7_req_write,
    input  wire [33:0]    ctl7_req_addr,
    input  wire [255:0]   ctl7_req_data,
    output wire           ctl7_rsp_valid,
    input  wire           ctl7_rsp_ready,
    output wire [33:0]    ctl7_rsp_addr,
    output wire [255:0]   ctl7_rsp_data,
    output wire [1:0]     ctl7_rsp_status,
    output wire           ctl7_cmd_valid,
    input  wire           ctl7_cmd_ready,
    output wire           ctl7_cmd_write,
    output wire           ctl7_cmd_check,
    output wire [33:0]    ctl7_cmd_addr,

    // SCRUB COMMANDS
    input  wire           scr_req_valid,
    output wire           scr_req_ready,
    input  wire [2:0]     scr_req_channel,
    input  wire [33:0]    scr_req_addr,
    input  wire [15:0]    scr_req_lines,
    output wire           scr_done_valid,
    output wire [1:0]     scr_done_status,

    // AXI4-LITE
    input  wire           axi_awvalid,
    output wire           axi_awready,
    input  wire [11:0]    axi_awaddr,
    input  wire           axi_wvalid,
    output wire           axi_wready,
    input  wire [31:0]    axi_wdata,
    input  wire [3:0]     axi_wstrb,
    output wire           axi_bvalid,
    input  wire           axi_bready,
    output wire [1:0]     axi_bresp,
    input  wire           axi_arvalid,
    output wire           axi_arready,
    input  wire [11:0]    axi_araddr,
    output wire           axi_rvalid,
    input  wire           axi_rready,
    output wire [31:0]    axi_rdata,
    output wire [1:0]     axi_rresp,
    output wire           irq,

    // TEST
    input  wire           scan_clk,
    input  wire           scan_mode,
    input  wire           scan_en,
    input  wire [1:0]     scan_cap_en,
    input  wire [139:0]   scan_in,
    output wire [139:0]   scan_out
);

// CLOCKS
// In test, scan_clk replaces clk_core at the root beside the pin, and the lanes take the
// trunk after this multiplexer.
wire clk_root;
wire clk_top;
wire clk_cfg;
wire core_rst_n;
wire cfg_rst_n;
reg  cfg_divider;

clock_mux u_core_clock_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_root)
);

clock_gate u_core_clock_gate (
    .clk         (clk_root),
    .enable      (~scan_mode | scan_cap_en[0]),
    .test_enable (scan_en),
    .gclk        (clk_top)
);

// clk_cfg passes every other core pulse. The divider is held high in reset, so the
// configuration domain is clocked at the core rate while reset lasts and always starts
// from a known phase.
always @(posedge clk_top) begin
    cfg_divider <= ~core_rst_n | ~cfg_divider;
end

clock_gate u_cfg_clock_gate (
    .clk         (clk_root),
    .enable      (scan_mode ? scan_cap_en[0] : cfg_divider),
    .test_enable (scan_en),
    .gclk        (clk_cfg)
);

assign cfg_phase = cfg_divider;

// RESETS
reset_sync #(
    .STAGES (2)
) u_core_reset_sync (
    .clk       (clk_top),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
);

reset_sync #(
    .STAGES (2)
) u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_in_n  (core_rst_n),
    .rst_out_n (cfg_rst_n)
);

// The top's own chains are stitched by the flow
assign scan_out[139:128] = 12'd0;

// CONTROLLER LINKS
wire [7:0]      ctl_req_valid;
wire [7:0]      ctl_req_ready;
wire [8*286-1:0] ctl_req_entry;
wire [7:0]      ctl_rsp_valid;
wire [7:0]      ctl_rsp_ready;
wire [8*29-1:0] ctl_rsp_line;
wire [8*256-1:0] ctl_rsp_data;
wire [15:0]     ctl_rsp_status;
wire [7:0]      ctl_cmd_valid;
wire [7:0]      ctl_cmd_ready;
wire [8*31-1:0] ctl_cmd_entry;

// LANE PORTS
wire [7:0]       lane_req_valid;
wire [7:0]       lane_req_ready;
wire [8*3-1:0]   lane_req_kind;
wire [8*29-1:0]  lane_req_line;
wire [8*256-1:0] lane_req_data;
wire [8*4-1:0]   lane_req_wmask;
wire [8*6-1:0]   lane_req_tag;
wire [7:0]       lane_rsp_valid;
wire [7:0]       lane_rsp_ready;
wire [8*2-1:0]   lane_rsp_kind;
wire [8*34-1:0]  lane_rsp_addr;
wire [8*256-1:0] lane_rsp_data;
wire [8*2-1:0]   lane_rsp_status;
wire [8*6-1:0]   lane_rsp_tag;
wire [7:0]       lane_cmd_valid;
wire [7:0]       lane_cmd_ready;
wire [7:0]       lane_cmd_write;
wire [7:0]       lane_cmd_check;
wire [8*34-1:0]  lane_cmd_addr;
wire [7:0]       lane_clean_done;
wire [7:0]       lane_busy;
wire [7:0]       lane_dfi_reset;
wire [7:0]       lane_evt_valid;
wire [8*3-1:0]   lane_evt_ce_words;
wire [8*3-1:0]   lane_evt_ue_words;
wire [8*2-1:0]   lane_evt_word;
wire [8*8-1:0]   lane_evt_syndrome;
wire [8*34-1:0]  lane_evt_addr;

// CONFIGURATION
wire        patrol_enable;
wire        clean;
wire [7:0]  channel_ready;
wire [28:0] check_base;
wire [3:0]  write_latency;
wire        write_latency_written;
wire [9:0]  drain;
wire [7:0]  scrub_gap;
wire [28:0] patrol_lines;

// SCRUB ENGINE
wire [7:0]       fg_valid;
wire [15:0]      fg_write;
wire [16*29-1:0] fg_line;
wire [7:0]       lock_open;
wire [8*29-1:0]  lock_first;
wire [8*29-1:0]  lock_last;
wire [7:0]       lock_close;
wire [8*64-1:0]  cancel;
wire [7:0]       command_start;
wire [28:0]      command_line;
wire [15:0]      command_lines;
wire [7:0]       command_done;
wire [15:0]      command_status;
wire [7:0]       scrub_active;
wire [7:0]       decode_valid;
wire [8*3-1:0]   decode_check_slot;
wire [8*3-1:0]   decode_byte;
wire [8*6-1:0]   decode_slot;
wire [8*29-1:0]  decode_line;
wire [7:0]       decode_grant;
wire [7:0]       fetch_request;
wire [8*6-1:0]   fetch_slot;
wire [7:0]       fetch_hold;
wire [7:0]       fetch_grant;
wire [7:0]       line_valid;
wire [8*6-1:0]   line_tag;
wire [7:0]       line_taken;
wire [3:0]       bank_read_enable;
wire [4*7-1:0]   bank_read_address;
wire [4*256-1:0] bank_read_data;
wire [3:0]       bank_write;
wire [6:0]       bank_write_address;
wire [255:0]     bank_write_data;
wire             result_valid;
wire [2:0]       result_channel;
wire             result_write;
wire             result_merge;
wire [3:0]       result_mask;
wire [28:0]      result_line;
wire [5:0]       result_slot;
wire             result_cancelled;
wire [2:0]       result_corrected_words;
wire [2:0]       result_uncorrectable_words;
wire [1:0]       result_word;
wire [7:0]       result_syndrome;

// SCRUB EVENTS, registered in each sequencer
wire [7:0]      scrub_event_valid;
wire [8*3-1:0]  scrub_event_corrected_words;
wire [8*3-1:0]  scrub_event_uncorrectable_words;
wire [8*2-1:0]  scrub_event_word;
wire [8*8-1:0]  scrub_event_syndrome;
wire [8*29-1:0] scrub_event_line;

// LANE CONFIGURATION, registered beside each lane
reg [8*29-1:0] lane_check_base;
reg [8*4-1:0]  lane_write_latency;
reg [8*10-1:0] lane_drain;
reg [7:0]      lane_channel_ready;
reg [7:0]      lane_clean;

// LANE EVENTS, registered under each lane
reg [7:0]      event_valid;
reg [8*3-1:0]  event_corrected_words;
reg [8*3-1:0]  event_uncorrectable_words;
reg [8*2-1:0]  event_word;
reg [8*8-1:0]  event_syndrome;
reg [8*29-1:0] event_line;

// CHANNELS
genvar channel;

generate
    for (channel = 0; channel < 8; channel = channel + 1) begin : g_channel
        wire         fg_head_write;
        wire [28:0]  fg_head_line;
        wire [255:0] fg_head_data;
        wire [1:0]   fg_entry_write;
        wire [57:0]  fg_entry_line;
        wire         fg_taken;
        wire         fg_port_waiting;
        wire         wrlat_port_closed;
        wire         read_valid;
        wire         read_check;
        wire [28:0]  read_line;
        wire [5:0]   read_tag;
        wire         read_taken;
        wire         write_back_valid;
        wire         write_back_drop;
        wire         write_back_merge;
        wire [28:0]  write_back_line;
        wire [3:0]   write_back_mask;
        wire         write_back_taken;
        wire         scrub_valid;
        wire         scrub_error;
        wire         scrub_check;
        wire         line_stored;
        wire         own_result;

        // Request port stage
        request_stage u_request_stage (
            .clk         (clk_top),
            .rst_n       (core_rst_n),
            .scan_en     (scan_en),
            .hold        (lane_busy[channel] | wrlat_port_closed),
            .drop_writes (lane_busy[channel]),
            .port_valid  (ctl_req_valid[channel]),
            .port_ready  (ctl_req_ready[channel]),
            .port_write  (ctl_req_entry[286*channel+285]),
            .port_line   (ctl_req_entry[286*channel+256 +: 29]),
            .port_data   (ctl_req_entry[286*channel +: 256]),
            .head_valid  (fg_valid[channel]),
            .head_write  (fg_head_write),
            .head_line   (fg_head_line),
            .head_data   (fg_head_data),
            .head_taken  (fg_taken),
            .port_waiting (fg_port_waiting),
            .entry_write (fg_entry_write),
            .entry_line  (fg_entry_line)
        );

        assign fg_write[2*channel +: 2] = fg_entry_write;
        assign fg_line[58*channel +: 58] = fg_entry_line;

        // Ordering point of the channel
        request_mux u_request_mux (
            .clk              (clk_top),
            .rst_n            (core_rst_n),
            .scan_en          (scan_en),
            .drop_writes      (lane_busy[channel]),
            .fg_valid         (fg_valid[channel]),
            .fg_write         (fg_head_write),
            .fg_line          (fg_head_line),
            .fg_data          (fg_head_data),
            .fg_taken         (fg_taken),
            .read_valid       (read_valid),
            .read_check       (read_check),
            .read_line        (read_line),
            .read_tag         (read_tag),
            .read_taken       (read_taken),
            .write_back_valid (write_back_valid),
            .write_back_drop  (write_back_drop),
            .write_back_merge (write_back_merge),
            .write_back_line  (write_back_line),
            .write_back_mask  (write_back_mask),
            .write_back_data  (bank_read_data[256*(channel/2) +: 256]),
            .write_back_taken (write_back_taken),
            .req_valid        (lane_req_valid[channel]),
            .req_ready        (lane_req_ready[channel]),
            .req_kind         (lane_req_kind[3*channel +: 3]),
            .req_line         (lane_req_line[29*channel +: 29]),
            .req_data         (lane_req_data[256*channel +: 256]),
            .req_wmask        (lane_req_wmask[4*channel +: 4]),
            .req_tag          (lane_req_tag[6*channel +: 6])
        );

        // Response port stage
        response_stage u_response_stage (
            .clk         (clk_top),
            .rst_n       (core_rst_n),
            .scan_en     (scan_en),
            .lane_valid  (lane_rsp_valid[channel]),
            .lane_ready  (lane_rsp_ready[channel]),
            .lane_kind   (lane_rsp_kind[2*channel +: 2]),
            .lane_tag    (lane_rsp_tag[6*channel +: 6]),
            .lane_status (lane_rsp_status[2*channel +: 2]),
            .lane_line   (lane_rsp_addr[34*channel+5 +: 29]),
            .lane_data   (lane_rsp_data[256*channel +: 256]),
            .port_valid  (ctl_rsp_valid[channel]),
            .port_ready  (ctl_rsp_ready[channel]),
            .port_status (ctl_rsp_status[2*channel +: 2]),
            .port_line   (ctl_rsp_line[29*channel +: 29]),
            .port_data   (ctl_rsp_data[256*channel +: 256]),
            .scrub_valid (scrub_valid),
            .scrub_error (scrub_error),
            .scrub_check (scrub_check),
            .scrub_tag   (line_tag[6*channel +: 6]),
            .scrub_taken (scrub_error | line_taken[channel])
        );

        assign line_valid[channel] = scrub_valid & ~scrub_error;
        assign line_stored = line_valid[channel] & line_taken[channel];

        // Command port stage, emptied while the lane is in reset or draining
        command_stage u_command_stage (
            .clk          (clk_top),
            .rst_n        (core_rst_n),
            .scan_en      (scan_en),
            .flush        (lane_busy[channel]),
            .lane_valid   (lane_cmd_valid[channel]),
            .lane_ready   (lane_cmd_ready[channel]),
            .lane_command ({lane_cmd_write[channel], lane_cmd_check[channel], lane_cmd_addr[34*channel+5 +: 29]}),
            .port_valid   (ctl_cmd_valid[channel]),
            .port_ready   (ctl_cmd_ready[channel]),
            .port_command (ctl_cmd_entry[31*channel +: 31])
        );

        // Scrub sequencer
        assign own_result = result_valid & (result_channel == channel);

        scrub_channel u_scrub_channel (
            .clk                        (clk_top),
            .rst_n                      (core_rst_n),
            .scan_en                    (scan_en),
            .patrol_enable              (patrol_enable),
            .patrol_lines               (patrol_lines),
            .scrub_gap                  (scrub_gap),
            .channel_ready              (channel_ready[channel]),
            .lane_busy                  (lane_busy[channel]),
            .lane_dfi_reset             (lane_dfi_reset[channel]),
            .command_start              (command_start[channel]),
            .command_line               (command_line),
            .command_lines              (command_lines),
            .command_done               (command_done[channel]),
            .command_status             (command_status[2*channel +: 2]),
            .active                     (scrub_active[channel]),
            .lock_open                  (lock_open[channel]),
            .lock_first                 (lock_first[29*channel +: 29]),
            .lock_last                  (lock_last[29*channel +: 29]),
            .lock_close                 (lock_close[channel]),
            .cancel_bits                (cancel[64*channel +: 64]),
            .fg_valid                   (fg_valid[channel]),
            .fg_port_waiting            (fg_port_waiting),
            .fg_write                   (fg_entry_write[0]),
            .fg_line                    (fg_entry_line[28:0]),
            .fg_spare_write             (fg_entry_write[1]),
            .fg_spare_line              (fg_entry_line[57:29]),
            .read_valid                 (read_valid),
            .read_check                 (read_check),
            .read_line                  (read_line),
            .read_tag                   (read_tag),
            .read_taken                 (read_taken),
            .line_stored                (line_stored),
            .line_is_data               (~scrub_check),
            .line_error                 (scrub_valid & scrub_error),
            .decode_valid               (decode_valid[channel]),
            .decode_check_slot          (decode_check_slot[3*channel +: 3]),
            .decode_byte                (decode_byte[3*channel +: 3]),
            .decode_slot                (decode_slot[6*channel +: 6]),
            .decode_line                (decode_line[29*channel +: 29]),
            .decode_grant               (decode_grant[channel]),
            .result_valid               (own_result),
            .result_write               (result_write),
            .result_merge               (result_merge),
            .result_mask                (result_mask),
            .result_line                (result_line),
            .result_slot                (result_slot),
            .result_cancelled           (result_cancelled),
            .result_corrected_words     (result_corrected_words),
            .result_uncorrectable_words (result_uncorrectable_words),
            .result_word                (result_word),
            .result_syndrome            (result_syndrome),
            .fetch_request              (fetch_request[channel]),
            .fetch_slot                 (fetch_slot[6*channel +: 6]),
            .fetch_hold                 (fetch_hold[channel]),
            .fetch_grant                (fetch_grant[channel]),
            .write_back_valid           (write_back_valid),
            .write_back_drop            (write_back_drop),
            .write_back_merge           (write_back_merge),
            .write_back_line            (write_back_line),
            .write_back_mask            (write_back_mask),
            .write_back_taken           (write_back_taken),
            .event_valid                (scrub_event_valid[channel]),
            .event_corrected_words      (scrub_event_corrected_words[3*channel +: 3]),
            .event_uncorrectable_words  (scrub_event_uncorrectable_words[3*channel +: 3]),
            .event_word                 (scrub_event_word[2*channel +: 2]),
            .event_syndrome             (scrub_event_syndrome[8*channel +: 8]),
            .event_line                 (scrub_event_line[29*channel +: 29])
        );

        // Lane configuration, one stage per lane
        // A DFI reset clears the lane's copy of its ready bit in the same cycle as CHAN_READY, so the
        // stage does not delay the clear.
        always @(posedge clk_top) begin
            lane_check_base[29*channel +: 29] <= check_base;
            lane_drain[10*channel +: 10] <= drain;
            lane_channel_ready[channel] <= channel_ready[channel] & ~lane_dfi_reset[channel];
            lane_clean[channel] <= clean;
        end

        // Write latency hand-off
        // A WRLAT write closes the channel's port from the cycle after it is applied, before its B handshake
        // can complete. The lane gets the new value only once no write that the port took is left in the
        // request stage or in the multiplexer's output register, so that every such write has reached the
        // lane, which then drives it at the old value before it loads the new one. The port stays closed until
        // the lane, which closes its own request port while a new value waits, takes requests again.
        localparam WRLAT_IDLE = 2'd0;
        localparam WRLAT_DRAIN = 2'd1;
        localparam WRLAT_SETTLE = 2'd2;
        localparam WRLAT_LOAD = 2'd3;

        reg [1:0] wrlat_state;
        reg [1:0] wrlat_settle_count;
        wire      top_write_held;
        wire      wrlat_pass;

        assign top_write_held = fg_valid[channel]
                              | (lane_req_valid[channel] & (lane_req_kind[3*channel +: 3] == 3'd1));
        assign wrlat_pass = ~write_latency_written
                          & ((wrlat_state == WRLAT_IDLE) | ((wrlat_state == WRLAT_DRAIN) & ~top_write_held));
        assign wrlat_port_closed = write_latency_written | (wrlat_state != WRLAT_IDLE);

        // The lane registers cfg_wrlat and then its request port's closing, so its req_ready shows the new
        // value's wait from the third cycle after the pass; the settle count waits that long before it looks.
        always @(posedge clk_top) begin
            if (!core_rst_n) begin
                wrlat_state <= WRLAT_IDLE;
            end else if (write_latency_written) begin
                wrlat_state <= WRLAT_DRAIN;
            end else begin
                case (wrlat_state)
                    WRLAT_DRAIN:  if (!top_write_held) wrlat_state <= WRLAT_SETTLE;
                    WRLAT_SETTLE: if (wrlat_settle_count == 2'd2) wrlat_state <= WRLAT_LOAD;
                    WRLAT_LOAD:   if (lane_req_ready[channel]) wrlat_state <= WRLAT_IDLE;
                    default:      wrlat_state <= WRLAT_IDLE;
                endcase
            end
        end

        always @(posedge clk_top) begin
            wrlat_settle_count <= (wrlat_state == WRLAT_SETTLE) ? wrlat_settle_count + 2'd1 : 2'd0;
            if (wrlat_pass) begin
                lane_write_latency[4*channel +: 4] <= write_latency;
            end
        end

        // Lane events
        always @(posedge clk_top) begin
            if (!core_rst_n) begin
                event_valid[channel] <= 1'b0;
            end else begin
                event_valid[channel] <= lane_evt_valid[channel];
            end
        end

        always @(posedge clk_top) begin
            event_corrected_words[3*channel +: 3] <= lane_evt_ce_words[3*channel +: 3];
            event_uncorrectable_words[3*channel +: 3] <= lane_evt_ue_words[3*channel +: 3];
            event_word[2*channel +: 2] <= lane_evt_word[2*channel +: 2];
            event_syndrome[8*channel +: 8] <= lane_evt_syndrome[8*channel +: 8];
            event_line[29*channel +: 29] <= lane_evt_addr[34*channel+5 +: 29];
        end
    end
endgenerate

// ADDRESS LOCKS
lock_table u_lock_table (
    .clk        (clk_top),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .open       (lock_open),
    .open_first (lock_first),
    .open_last  (lock_last),
    .close      (lock_close),
    .fg_write   (fg_write),
    .fg_line    (fg_line),
    .cancel     (cancel)
);

// SCRUB COMMANDS
scrub_control u_scrub_control (
    .clk             (clk_top),
    .rst_n           (core_rst_n),
    .scr_req_valid   (scr_req_valid),
    .scr_req_ready   (scr_req_ready),
    .scr_req_channel (scr_req_channel),
    .scr_req_addr    (scr_req_addr),
    .scr_req_lines   (scr_req_lines),
    .scr_done_valid  (scr_done_valid),
    .scr_done_status (scr_done_status),
    .channel_busy    (lane_busy),
    .command_start   (command_start),
    .command_line    (command_line),
    .command_lines   (command_lines),
    .command_done    (command_done),
    .command_status  (command_status)
);

// STAGING
genvar bank;

generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
        staging_bank u_bank (
            .clk          (clk_top),
            .rst_n        (core_rst_n),
            .scan_en      (scan_en),
            .read_enable  (bank_read_enable[bank]),
            .read_address (bank_read_address[7*bank +: 7]),
            .read_data    (bank_read_data[256*bank +: 256]),
            .pipe_write   (bank_write[bank]),
            .pipe_address (bank_write_address),
            .pipe_data    (bank_write_data),
            .line_valid   (line_valid[2*bank +: 2]),
            .line_tag     (line_tag[12*bank +: 12]),
            .line_data    (ctl_rsp_data[512*bank +: 512]),
            .line_taken   (line_taken[2*bank +: 2])
        );
    end
endgenerate

// CORRECT AND RE-ENCODE
correct_pipe u_correct_pipe (
    .clk                        (clk_top),
    .rst_n                      (core_rst_n),
    .scan_en                    (scan_en),
    .decode_valid               (decode_valid),
    .decode_check_slot          (decode_check_slot),
    .decode_byte                (decode_byte),
    .decode_slot                (decode_slot),
    .decode_line                (decode_line),
    .decode_grant               (decode_grant),
    .fetch_request              (fetch_request),
    .fetch_slot                 (fetch_slot),
    .fetch_hold                 (fetch_hold),
    .fetch_grant                (fetch_grant),
    .bank_read_enable           (bank_read_enable),
    .bank_read_address          (bank_read_address),
    .bank_read_data             (bank_read_data),
    .bank_write                 (bank_write),
    .bank_write_address         (bank_write_address),
    .bank_write_data            (bank_write_data),
    .cancel                     (cancel),
    .result_valid               (result_valid),
    .result_channel             (result_channel),
    .result_write               (result_write),
    .result_merge               (result_merge),
    .result_mask                (result_mask),
    .result_line                (result_line),
    .result_slot                (result_slot),
    .result_cancelled           (result_cancelled),
    .result_corrected_words     (result_corrected_words),
    .result_uncorrectable_words (result_uncorrectable_words),
    .result_word                (result_word),
    .result_syndrome            (result_syndrome)
);

// REGISTERS
config_registers u_config_registers (
    .clk_core                  (clk_top),
    .core_rst_n                (core_rst_n),
    .clk_cfg                   (clk_cfg),
    .cfg_rst_n                 (cfg_rst_n),
    .cfg_divider               (cfg_divider),
    .axi_awvalid               (axi_awvalid),
    .axi_awready               (axi_awready),
    .axi_awaddr                (axi_awaddr),
    .axi_wvalid                (axi_wvalid),
    .axi_wready                (axi_wready),
    .axi_wdata                 (axi_wdata),
    .axi_bvalid                (axi_bvalid),
    .axi_bready                (axi_bready),
    .axi_bresp                 (axi_bresp),
    .axi_arvalid               (axi_arvalid),
    .axi_arready               (axi_arready),
    .axi_araddr                (axi_araddr),
    .axi_rvalid                (axi_rvalid),
    .axi_rready                (axi_rready),
    .axi_rdata                 (axi_rdata),
    .axi_rresp                 (axi_rresp),
    .irq                       (irq),
    .patrol_enable             (patrol_enable),
    .clean                     (clean),
    .channel_ready             (channel_ready),
    .check_base                (check_base),
    .write_latency             (write_latency),
    .write_latency_written     (write_latency_written),
    .drain                     (drain),
    .scrub_gap                 (scrub_gap),
    .patrol_lines              (patrol_lines),
    .clean_done                (lane_clean_done),
    .channel_busy              (lane_busy),
    .scrub_active              (scrub_active),
    .dfi_reset                 (lane_dfi_reset),
    .scrub_done                (scr_done_valid),
    .lane_event                (event_valid),
    .lane_corrected_words      (event_corrected_words),
    .lane_uncorrectable_words  (event_uncorrectable_words),
    .lane_word                 (event_word),
    .lane_syndrome             (event_syndrome),
    .lane_line                 (event_line),
    .scrub_event               (scrub_event_valid),
    .scrub_corrected_words     (scrub_event_corrected_words),
    .scrub_uncorrectable_words (scrub_event_uncorrectable_words),
    .scrub_word                (scrub_event_word),
    .scrub_syndrome            (scrub_event_syndrome),
    .scrub_line                (scrub_event_line)
);

// CONTROLLER PORT BUSES
assign ctl_req_valid[0] = ctl0_req_valid;
assign ctl_req_entry[285:0] = {ctl0_req_write, ctl0_req_addr[33:5], ctl0_req_data};
assign ctl0_req_ready = ctl_req_ready[0];
assign ctl_rsp_ready[0] = ctl0_rsp_ready;
assign ctl0_rsp_valid = ctl_rsp_valid[0];
assign ctl0_rsp_addr = {ctl_rsp_line[28:0], 5'd0};
assign ctl0_rsp_data = ctl_rsp_data[255:0];
assign ctl0_rsp_status = ctl_rsp_status[1:0];
assign ctl_cmd_ready[0] = ctl0_cmd_ready;
assign ctl0_cmd_valid = ctl_cmd_valid[0];
assign ctl0_cmd_write = ctl_cmd_entry[30];
assign ctl0_cmd_check = ctl_cmd_entry[29];
assign ctl0_cmd_addr = {ctl_cmd_entry[28:0], 5'd0};

assign ctl_req_valid[1] = ctl1_req_valid;
assign ctl_req_entry[571:286] = {ctl1_req_write, ctl1_req_addr[33:5], ctl1_req_data};
assign ctl1_req_ready = ctl_req_ready[1];
assign ctl_rsp_ready[1] = ctl1_rsp_ready;
assign ctl1_rsp_valid = ctl_rsp_valid[1];
assign ctl1_rsp_addr = {ctl_rsp_line[57:29], 5'd0};
assign ctl1_rsp_data = ctl_rsp_data[511:256];
assign ctl1_rsp_status = ctl_rsp_status[3:2];
assign ctl_cmd_ready[1] = ctl1_cmd_ready;
assign ctl1_cmd_valid = ctl_cmd_valid[1];
assign ctl1_cmd_write = ctl_cmd_entry[61];
assign ctl1_cmd_check = ctl_cmd_entry[60];
assign ctl1_cmd_addr = {ctl_cmd_entry[59:31], 5'd0};

assign ctl_req_valid[2] = ctl2_req_valid;
assign ctl_req_entry[857:572] = {ctl2_req_write, ctl2_req_addr[33:5], ctl2_req_data};
assign ctl2_req_ready = ctl_req_ready[2];
assign ctl_rsp_ready[2] = ctl2_rsp_ready;
assign ctl2_rsp_valid = ctl_rsp_valid[2];
assign ctl2_rsp_addr = {ctl_rsp_line[86:58], 5'd0};
assign ctl2_rsp_data = ctl_rsp_data[767:512];
assign ctl2_rsp_status = ctl_rsp_status[5:4];
assign ctl_cmd_ready[2] = ctl2_cmd_ready;
assign ctl2_cmd_valid = ctl_cmd_valid[2];
assign ctl2_cmd_write = ctl_cmd_entry[92];
assign ctl2_cmd_check = ctl_cmd_entry[91];
assign ctl2_cmd_addr = {ctl_cmd_entry[90:62], 5'd0};

assign ctl_req_valid[3] = ctl3_req_valid;
assign ctl_req_entry[1143:858] = {ctl3_req_write, ctl3_req_addr[33:5], ctl3_req_data};
assign ctl3_req_ready = ctl_req_ready[3];
assign ctl_rsp_ready[3] = ctl3_rsp_ready;
assign ctl3_rsp_valid = ctl_rsp_valid[3];
assign ctl3_rsp_addr = {ctl_rsp_line[115:87], 5'd0};
assign ctl3_rsp_data = ctl_rsp_data[1023:768];
assign ctl3_rsp_status = ctl_rsp_status[7:6];
assign ctl_cmd_ready[3] = ctl3_cmd_ready;
assign ctl3_cmd_valid = ctl_cmd_valid[3];
assign ctl3_cmd_write = ctl_cmd_entry[123];
assign ctl3_cmd_check = ctl_cmd_entry[122];
assign ctl3_cmd_addr = {ctl_cmd_entry[121:93], 5'd0};

assign ctl_req_valid[4] = ctl4_req_valid;
assign ctl_req_entry[1429:1144] = {ctl4_req_write, ctl4_req_addr[33:5], ctl4_req_data};
assign ctl4_req_ready = ctl_req_ready[4];
assign ctl_rsp_ready[4] = ctl4_rsp_ready;
assign ctl4_rsp_valid = ctl_rsp_valid[4];
assign ctl4_rsp_addr = {ctl_rsp_line[144:116], 5'd0};
assign ctl4_rsp_data = ctl_rsp_data[1279:1024];
assign ctl4_rsp_status = ctl_rsp_status[9:8];
assign ctl_cmd_ready[4] = ctl4_cmd_ready;
assign ctl4_cmd_valid = ctl_cmd_valid[4];
assign ctl4_cmd_write = ctl_cmd_entry[154];
assign ctl4_cmd_check = ctl_cmd_entry[153];
assign ctl4_cmd_addr = {ctl_cmd_entry[152:124], 5'd0};

assign ctl_req_valid[5] = ctl5_req_valid;
assign ctl_req_entry[1715:1430] = {ctl5_req_write, ctl5_req_addr[33:5], ctl5_req_data};
assign ctl5_req_ready = ctl_req_ready[5];
assign ctl_rsp_ready[5] = ctl5_rsp_ready;
assign ctl5_rsp_valid = ctl_rsp_valid[5];
assign ctl5_rsp_addr = {ctl_rsp_line[173:145], 5'd0};
assign ctl5_rsp_data = ctl_rsp_data[1535:1280];
assign ctl5_rsp_status = ctl_rsp_status[11:10];
assign ctl_cmd_ready[5] = ctl5_cmd_ready;
assign ctl5_cmd_valid = ctl_cmd_valid[5];
assign ctl5_cmd_write = ctl_cmd_entry[185];
assign ctl5_cmd_check = ctl_cmd_entry[184];
assign ctl5_cmd_addr = {ctl_cmd_entry[183:155], 5'd0};

assign ctl_req_valid[6] = ctl6_req_valid;
assign ctl_req_entry[2001:1716] = {ctl6_req_write, ctl6_req_addr[33:5], ctl6_req_data};
assign ctl6_req_ready = ctl_req_ready[6];
assign ctl_rsp_ready[6] = ctl6_rsp_ready;
assign ctl6_rsp_valid = ctl_rsp_valid[6];
assign ctl6_rsp_addr = {ctl_rsp_line[202:174], 5'd0};
assign ctl6_rsp_data = ctl_rsp_data[1791:1536];
assign ctl6_rsp_status = ctl_rsp_status[13:12];
assign ctl_cmd_ready[6] = ctl6_cmd_ready;
assign ctl6_cmd_valid = ctl_cmd_valid[6];
assign ctl6_cmd_write = ctl_cmd_entry[216];
assign ctl6_cmd_check = ctl_cmd_entry[215];
assign ctl6_cmd_addr = {ctl_cmd_entry[214:186], 5'd0};

assign ctl_req_valid[7] = ctl7_req_valid;
assign ctl_req_entry[2287:2002] = {ctl7_req_write, ctl7_req_addr[33:5], ctl7_req_data};
assign ctl7_req_ready = ctl_req_ready[7];
assign ctl_rsp_ready[7] = ctl7_rsp_ready;
assign ctl7_rsp_valid = ctl_rsp_valid[7];
assign ctl7_rsp_addr = {ctl_rsp_line[231:203], 5'd0};
assign ctl7_rsp_data = ctl_rsp_data[2047:1792];
assign ctl7_rsp_status = ctl_rsp_status[15:14];
assign ctl_cmd_ready[7] = ctl7_cmd_ready;
assign ctl7_cmd_valid = ctl_cmd_valid[7];
assign ctl7_cmd_write = ctl_cmd_entry[247];
assign ctl7_cmd_check = ctl_cmd_entry[246];
assign ctl7_cmd_addr = {ctl_cmd_entry[245:217], 5'd0};

// ECC LANES
ecc_lane u_lane0 (
    .clk_core         (clk_root),
    .rst_core_n       (core_rst_n),
    .clk_dfi          (clk_dfi0),
    .rst_dfi_n        (rst_dfi0_n),
    .dfi_rddata       (dfi0_rddata),
    .dfi_rddata_valid (dfi0_rddata_valid),
    .dfi_wrcmd        (dfi0_wrcmd),
    .dfi_wrdata       (dfi0_wrdata),
    .dfi_wrdata_en    (dfi0_wrdata_en),
    .dfi_wrdata_mask  (dfi0_wrdata_mask),
    .req_valid        (lane_req_valid[0]),
    .req_ready        (lane_req_ready[0]),
    .req_kind         (lane_req_kind[2:0]),
    .req_addr         ({lane_req_line[28:0], 5'd0}),
    .req_data         (lane_req_data[255:0]),
    .req_wmask        (lane_req_wmask[3:0]),
    .req_tag          (lane_req_tag[5:0]),
    .rsp_valid        (lane_rsp_valid[0]),
    .rsp_ready        (lane_rsp_ready[0]),
    .rsp_kind         (lane_rsp_kind[1:0]),
    .rsp_addr         (lane_rsp_addr[33:0]),
    .rsp_data         (lane_rsp_data[255:0]),
    .rsp_status       (lane_rsp_status[1:0]),
    .rsp_tag          (lane_rsp_tag[5:0]),
    .cmd_valid        (lane_cmd_valid[0]),
    .cmd_ready        (lane_cmd_ready[0]),
    .cmd_write        (lane_cmd_write[0]),
    .cmd_check        (lane_cmd_check[0]),
    .cmd_addr         (lane_cmd_addr[33:0]),
    .cfg_check_base   ({lane_check_base[28:0], 5'd0}),
    .cfg_wrlat        (lane_write_latency[3:0]),
    .cfg_drain        (lane_drain[9:0]),
    .cfg_ready        (lane_channel_ready[0]),
    .cfg_clean        (lane_clean[0]),
    .sts_clean_done   (lane_clean_done[0]),
    .sts_busy         (lane_busy[0]),
    .sts_dfi_reset    (lane_dfi_reset[0]),
    .evt_valid        (lane_evt_valid[0]),
    .evt_ce_words     (lane_evt_ce_words[2:0]),
    .evt_ue_words     (lane_evt_ue_words[2:0]),
    .evt_word         (lane_evt_word[1:0]),
    .evt_syndrome     (lane_evt_syndrome[7:0]),
    .evt_addr         (lane_evt_addr[33:0]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_cap_en      (scan_cap_en),
    .scan_in          (scan_in[15:0]),
    .scan_out         (scan_out[15:0])
);

ecc_lane u_lane1 (
    .clk_core         (clk_root),
    .rst_core_n       (core_rst_n),
    .clk_dfi          (clk_dfi1),
    .rst_dfi_n        (rst_dfi1_n),
    .dfi_rddata       (dfi1_rddata),
    .dfi_rddata_valid (dfi1_rddata_valid),
    .dfi_wrcmd        (dfi1_wrcmd),
    .dfi_wrdata       (dfi1_wrdata),
    .dfi_wrdata_en    (dfi1_wrdata_en),
    .dfi_wrdata_mask  (dfi1_wrdata_mask),
    .req_valid        (lane_req_valid[1]),
    .req_ready        (lane_req_ready[1]),
    .req_kind         (lane_req_kind[5:3]),
    .req_addr         ({lane_req_line[57:29], 5'd0}),
    .req_data         (lane_req_data[511:256]),
    .req_wmask        (lane_req_wmask[7:4]),
    .req_tag          (lane_req_tag[11:6]),
    .rsp_valid        (lane_rsp_valid[1]),
    .rsp_ready        (lane_rsp_ready[1]),
    .rsp_kind         (lane_rsp_kind[3:2]),
    .rsp_addr         (lane_rsp_addr[67:34]),
    .rsp_data         (lane_rsp_data[511:256]),
    .rsp_status       (lane_rsp_status[3:2]),
    .rsp_tag          (lane_rsp_tag[11:6]),
    .cmd_valid        (lane_cmd_valid[1]),
    .cmd_ready        (lane_cmd_ready[1]),
    .cmd_write        (lane_cmd_write[1]),
    .cmd_check        (lane_cmd_check[1]),
    .cmd_addr         (lane_cmd_addr[67:34]),
    .cfg_check_base   ({lane_check_base[57:29], 5'd0}),
    .cfg_wrlat        (lane_write_latency[7:4]),
    .cfg_drain        (lane_drain[19:10]),
    .cfg_ready        (lane_channel_ready[1]),
    .cfg_clean        (lane_clean[1]),
    .sts_clean_done   (lane_clean_done[1]),
    .sts_busy         (lane_busy[1]),
    .sts_dfi_reset    (lane_dfi_reset[1]),
    .evt_valid        (lane_evt_valid[1]),
    .evt_ce_words     (lane_evt_ce_words[5:3]),
    .evt_ue_words     (lane_evt_ue_words[5:3]),
    .evt_word         (lane_evt_word[3:2]),
    .evt_syndrome     (lane_evt_syndrome[15:8]),
    .evt_addr         (lane_evt_addr[67:34]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_cap_en      (scan_cap_en),
    .scan_in          (scan_in[31:16]),
    .scan_out         (scan_out[31:16])
);

ecc_lane u_lane2 (
    .clk_core         (clk_root),
    .rst_core_n       (core_rst_n),
    .clk_dfi          (clk_dfi2),
    .rst_dfi_n        (rst_dfi2_n),
    .dfi_rddata       (dfi2_rddata),
    .dfi_rddata_valid (dfi2_rddata_valid),
    .dfi_wrcmd        (dfi2_wrcmd),
    .dfi_wrdata       (dfi2_wrdata),
    .dfi_wrdata_en    (dfi2_wrdata_en),
    .dfi_wrdata_mask  (dfi2_wrdata_mask),
    .req_valid        (lane_req_valid[2]),
    .req_ready        (lane_req_ready[2]),
    .req_kind         (lane_req_kind[8:6]),
    .req_addr         ({lane_req_line[86:58], 5'd0}),
    .req_data         (lane_req_data[767:512]),
    .req_wmask        (lane_req_wmask[11:8]),
    .req_tag          (lane_req_tag[17:12]),
    .rsp_valid        (lane_rsp_valid[2]),
    .rsp_ready        (lane_rsp_ready[2]),
    .rsp_kind         (lane_rsp_kind[5:4]),
    .rsp_addr         (lane_rsp_addr[101:68]),
    .rsp_data         (lane_rsp_data[767:512]),
    .rsp_status       (lane_rsp_status[5:4]),
    .rsp_tag          (lane_rsp_tag[17:12]),
    .cmd_valid        (lane_cmd_valid[2]),
    .cmd_ready        (lane_cmd_ready[2]),
    .cmd_write        (lane_cmd_write[2]),
    .cmd_check        (lane_cmd_check[2]),
    .cmd_addr         (lane_cmd_addr[101:68]),
    .cfg_check_base   ({lane_check_base[86:58], 5'd0}),
    .cfg_wrlat        (lane_write_latency[11:8]),
    .cfg_drain        (lane_drain[29:20]),
    .cfg_ready        (lane_channel_ready[2]),
    .cfg_clean        (lane_clean[2]),
    .sts_clean_done   (lane_clean_done[2]),
    .sts_busy         (lane_busy[2]),
    .sts_dfi_reset    (lane_dfi_reset[2]),
    .evt_valid        (lane_evt_valid[2]),
    .evt_ce_words     (lane_evt_ce_words[8:6]),
    .evt_ue_words     (lane_evt_ue_words[8:6]),
    .evt_word         (lane_evt_word[5:4]),
    .evt_syndrome     (lane_evt_syndrome[23:16]),
    .evt_addr         (lane_evt_addr[101:68]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_cap_en      (scan_cap_en),
    .scan_in          (scan_in[47:32]),
    .scan_out         (scan_out[47:32])
);

ecc_lane u_lane3 (
    .clk_core         (clk_root),
    .rst_core_n       (core_rst_n),
    .clk_dfi          (clk_dfi3),
    .rst_dfi_n        (rst_dfi3_n),
    .dfi_rddata       (dfi3_rddata),
    .dfi_rddata_valid (dfi3_rddata_valid),
    .dfi_wrcmd        (dfi3_wrcmd),
    .dfi_wrdata       (dfi3_wrdata),
    .dfi_wrdata_en    (dfi3_wrdata_en),
    .dfi_wrdata_mask  (dfi3_wrdata_mask),
    .req_valid        (lane_req_valid[3]),
    .req_ready        (lane_req_ready[3]),
    .req_kind         (lane_req_kind[11:9]),
    .req_addr         ({lane_req_line[115:87], 5'd0}),
    .req_data         (lane_req_data[1023:768]),
    .req_wmask        (lane_req_wmask[15:12]),
    .req_tag          (lane_req_tag[23:18]),
    .rsp_valid        (lane_rsp_valid[3]),
    .rsp_ready        (lane_rsp_ready[3]),
    .rsp_kind         (lane_rsp_kind[7:6]),
    .rsp_addr         (lane_rsp_addr[135:102]),
    .rsp_data         (lane_rsp_data[1023:768]),
    .rsp_status       (lane_rsp_status[7:6]),
    .rsp_tag          (lane_rsp_tag[23:18]),
    .cmd_valid        (lane_cmd_valid[3]),
    .cmd_ready        (lane_cmd_ready[3]),
    .cmd_write        (lane_cmd_write[3]),
    .cmd_check        (lane_cmd_check[3]),
    .cmd_addr         (lane_cmd_addr[135:102]),
    .cfg_check_base   ({lane_check_base[115:87], 5'd0}),
    .cfg_wrlat        (lane_write_latency[15:12]),
    .cfg_drain        (lane_drain[39:30]),
    .cfg_ready        (lane_channel_ready[3]),
    .cfg_clean        (lane_clean[3]),
    .sts_clean_done   (lane_clean_done[3]),
    .sts_busy         (lane_busy[3]),
    .sts_dfi_reset    (lane_dfi_reset[3]),
    .evt_valid        (lane_evt_valid[3]),
    .evt_ce_words     (lane_evt_ce_words[11:9]),
    .evt_ue_words     (lane_evt_ue_words[11:9]),
    .evt_word         (lane_evt_word[7:6]),
    .evt_syndrome     (lane_evt_syndrome[31:24]),
    .evt_addr         (lane_evt_addr[135:102]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_cap_en      (scan_cap_en),
    .scan_in          (scan_in[63:48]),
    .scan_out         (scan_out[63:48])
);

ecc_lane u_lane4 (
    .clk_core         (clk_root),
    .rst_core_n       (core_rst_n),
    .clk_dfi          (clk_dfi4),
    .rst_dfi_n        (rst_dfi4_n),
    .dfi_rddata       (dfi4_rddata),
    .dfi_rddata_valid (dfi4_rddata_valid),
    .dfi_wrcmd        (dfi4_wrcmd),
    .dfi_wrdata       (dfi4_wrdata),
    .dfi_wrdata_en    (dfi4_wrdata_en),
    .dfi_wrdata_mask  (dfi4_wrdata_mask),
    .req_valid        (lane_req_valid[4]),
    .req_ready        (lane_req_ready[4]),
    .req_kind         (lane_req_kind[14:12]),
    .req_addr         ({lane_req_line[144:116], 5'd0}),
    .req_data         (lane_req_data[1279:1024]),
    .req_wmask        (lane_req_wmask[19:16]),
    .req_tag          (lane_req_tag[29:24]),
    .rsp_valid        (lane_rsp_valid[4]),
    .rsp_ready        (lane_rsp_ready[4]),
    .rsp_kind         (lane_rsp_kind[9:8]),
    .rsp_addr         (lane_rsp_addr[169:136]),
    .rsp_data         (lane_rsp_data[1279:1024]),
    .rsp_status       (lane_rsp_status[9:8]),
    .rsp_tag          (lane_rsp_tag[29:24]),
    .cmd_valid        (lane_cmd_valid[4]),
    .cmd_ready        (lane_cmd_ready[4]),
    .cmd_write        (lane_cmd_write[4]),
    .cmd_check        (lane_cmd_check[4]),
    .cmd_addr         (lane_cmd_addr[169:136]),
    .cfg_check_base   ({lane_check_base[144:116], 5'd0}),
    .cfg_wrlat        (lane_write_latency[19:16]),
    .cfg_drain        (lane_drain[49:40]),
    .cfg_ready        (lane_channel_ready[4]),
    .cfg_clean        (lane_clean[4]),
    .sts_clean_done   (lane_clean_done[4]),
    .sts_busy         (lane_busy[4]),
    .sts_dfi_reset    (lane_dfi_reset[4]),
    .evt_valid        (lane_evt_valid[4]),
    .evt_ce_words     (lane_evt_ce_words[14:12]),
    .evt_ue_words     (lane_evt_ue_words[14:12]),
    .evt_word         (lane_evt_word[9:8]),
    .evt_syndrome     (lane_evt_syndrome[39:32]),
    .evt_addr         (lane_evt_addr[169:136]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_cap_en      (scan_cap_en),
    .scan_in          (scan_in[79:64]),
    .scan_out         (scan_out[79:64])
);

ecc_lane u_lane5 (
    .clk_core         (clk_root),
    .rst_core_n       (core_rst_n),
    .clk_dfi          (clk_dfi5),
    .rst_dfi_n        (rst_dfi5_n),
    .dfi_rddata       (dfi5_rddata),
    .dfi_rddata_valid (dfi5_rddata_valid),
    .dfi_wrcmd        (dfi5_wrcmd),
    .dfi_wrdata       (dfi5_wrdata),
    .dfi_wrdata_en    (dfi5_wrdata_en),
    .dfi_wrdata_mask  (dfi5_wrdata_mask),
    .req_valid        (lane_req_valid[5]),
    .req_ready        (lane_req_ready[5]),
    .req_kind         (lane_req_kind[17:15]),
    .req_addr         ({lane_req_line[173:145], 5'd0}),
    .req_data         (lane_req_data[1535:1280]),
    .req_wmask        (lane_req_wmask[23:20]),
    .req_tag          (lane_req_tag[35:30]),
    .rsp_valid        (lane_rsp_valid[5]),
    .rsp_ready        (lane_rsp_ready[5]),
    .rsp_kind         (lane_rsp_kind[11:10]),
    .rsp_addr         (lane_rsp_addr[203:170]),
    .rsp_data         (lane_rsp_data[1535:1280]),
    .rsp_status       (lane_rsp_status[11:10]),
    .rsp_tag          (lane_rsp_tag[35:30]),
    .cmd_valid        (lane_cmd_valid[5]),
    .cmd_ready        (lane_cmd_ready[5]),
    .cmd_write        (lane_cmd_write[5]),
    .cmd_check        (lane_cmd_check[5]),
    .cmd_addr         (lane_cmd_addr[203:170]),
    .cfg_check_base   ({lane_check_base[173:145], 5'd0}),
    .cfg_wrlat        (lane_write_latency[23:20]),
    .cfg_drain        (lane_drain[59:50]),
    .cfg_ready        (lane_channel_ready[5]),
    .cfg_clean        (lane_clean[5]),
    .sts_clean_done   (lane_clean_done[5]),
    .sts_busy         (lane_busy[5]),
    .sts_dfi_reset    (lane_dfi_reset[5]),
    .evt_valid        (lane_evt_valid[5]),
    .evt_ce_words     (lane_evt_ce_words[17:15]),
    .evt_ue_words     (lane_evt_ue_words[17:15]),
    .evt_word         (lane_evt_word[11:10]),
    .evt_syndrome     (lane_evt_syndrome[47:40]),
    .evt_addr         (lane_evt_addr[203:170]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_cap_en      (scan_cap_en),
    .scan_in          (scan_in[95:80]),
    .scan_out         (scan_out[95:80])
);

ecc_lane u_lane6 (
    .clk_core         (clk_root),
    .rst_core_n       (core_rst_n),
    .clk_dfi          (clk_dfi6),
    .rst_dfi_n        (rst_dfi6_n),
    .dfi_rddata       (dfi6_rddata),
    .dfi_rddata_valid (dfi6_rddata_valid),
    .dfi_wrcmd        (dfi6_wrcmd),
    .dfi_wrdata       (dfi6_wrdata),
    .dfi_wrdata_en    (dfi6_wrdata_en),
    .dfi_wrdata_mask  (dfi6_wrdata_mask),
    .req_valid        (lane_req_valid[6]),
    .req_ready        (lane_req_ready[6]),
    .req_kind         (lane_req_kind[20:18]),
    .req_addr         ({lane_req_line[202:174], 5'd0}),
    .req_data         (lane_req_data[1791:1536]),
    .req_wmask        (lane_req_wmask[27:24]),
    .req_tag          (lane_req_tag[41:36]),
    .rsp_valid        (lane_rsp_valid[6]),
    .rsp_ready        (lane_rsp_ready[6]),
    .rsp_kind         (lane_rsp_kind[13:12]),
    .rsp_addr         (lane_rsp_addr[237:204]),
    .rsp_data         (lane_rsp_data[1791:1536]),
    .rsp_status       (lane_rsp_status[13:12]),
    .rsp_tag          (lane_rsp_tag[41:36]),
    .cmd_valid        (lane_cmd_valid[6]),
    .cmd_ready        (lane_cmd_ready[6]),
    .cmd_write        (lane_cmd_write[6]),
    .cmd_check        (lane_cmd_check[6]),
    .cmd_addr         (lane_cmd_addr[237:204]),
    .cfg_check_base   ({lane_check_base[202:174], 5'd0}),
    .cfg_wrlat        (lane_write_latency[27:24]),
    .cfg_drain        (lane_drain[69:60]),
    .cfg_ready        (lane_channel_ready[6]),
    .cfg_clean        (lane_clean[6]),
    .sts_clean_done   (lane_clean_done[6]),
    .sts_busy         (lane_busy[6]),
    .sts_dfi_reset    (lane_dfi_reset[6]),
    .evt_valid        (lane_evt_valid[6]),
    .evt_ce_words     (lane_evt_ce_words[20:18]),
    .evt_ue_words     (lane_evt_ue_words[20:18]),
    .evt_word         (lane_evt_word[13:12]),
    .evt_syndrome     (lane_evt_syndrome[55:48]),
    .evt_addr         (lane_evt_addr[237:204]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_cap_en      (scan_cap_en),
    .scan_in          (scan_in[111:96]),
    .scan_out         (scan_out[111:96])
);

ecc_lane u_lane7 (
    .clk_core         (clk_root),
    .rst_core_n       (core_rst_n),
    .clk_dfi          (clk_dfi7),
    .rst_dfi_n        (rst_dfi7_n),
    .dfi_rddata       (dfi7_rddata),
    .dfi_rddata_valid (dfi7_rddata_valid),
    .dfi_wrcmd        (dfi7_wrcmd),
    .dfi_wrdata       (dfi7_wrdata),
    .dfi_wrdata_en    (dfi7_wrdata_en),
    .dfi_wrdata_mask  (dfi7_wrdata_mask),
    .req_valid        (lane_req_valid[7]),
    .req_ready        (lane_req_ready[7]),
    .req_kind         (lane_req_kind[23:21]),
    .req_addr         ({lane_req_line[231:203], 5'd0}),
    .req_data         (lane_req_data[2047:1792]),
    .req_wmask        (lane_req_wmask[31:28]),
    .req_tag          (lane_req_tag[47:42]),
    .rsp_valid        (lane_rsp_valid[7]),
    .rsp_ready        (lane_rsp_ready[7]),
    .rsp_kind         (lane_rsp_kind[15:14]),
    .rsp_addr         (lane_rsp_addr[271:238]),
    .rsp_data         (lane_rsp_data[2047:1792]),
    .rsp_status       (lane_rsp_status[15:14]),
    .rsp_tag          (lane_rsp_tag[47:42]),
    .cmd_valid        (lane_cmd_valid[7]),
    .cmd_ready        (lane_cmd_ready[7]),
    .cmd_write        (lane_cmd_write[7]),
    .cmd_check        (lane_cmd_check[7]),
    .cmd_addr         (lane_cmd_addr[271:238]),
    .cfg_check_base   ({lane_check_base[231:203], 5'd0}),
    .cfg_wrlat        (lane_write_latency[31:28]),
    .cfg_drain        (lane_drain[79:70]),
    .cfg_ready        (lane_channel_ready[7]),
    .cfg_clean        (lane_clean[7]),
    .sts_clean_done   (lane_clean_done[7]),
    .sts_busy         (lane_busy[7]),
    .sts_dfi_reset    (lane_dfi_reset[7]),
    .evt_valid        (lane_evt_valid[7]),
    .evt_ce_words     (lane_evt_ce_words[23:21]),
    .evt_ue_words     (lane_evt_ue_words[23:21]),
    .evt_word         (lane_evt_word[15:14]),
    .evt_syndrome     (lane_evt_syndrome[63:56]),
    .evt_addr         (lane_evt_addr[271:238]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_cap_en      (scan_cap_en),
    .scan_in          (scan_in[127:112]),
    .scan_out         (scan_out[127:112])
);

endmodule
