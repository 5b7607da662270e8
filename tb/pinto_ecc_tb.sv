`timescale 1ns/1ps
// Self-checking top-level testbench of the inline ECC and patrol-scrub engine.
module pinto_ecc_tb;

import pinto_ecc_tb_pkg::*;

localparam int          CHANNELS    = 8;
localparam real         DFI_PERIOD  = 1.25;
localparam real         SCAN_PERIOD = 10.0;
localparam int          READ_LOOP   = 76;   // controller's share of the read loop, core cycles
localparam int          WRITE_LOOP  = 40;   // command accepted to dfi_wrcmd, core cycles
localparam logic [33:0] CHECK_BASE  = 34'h2_0000_0000;
localparam logic [28:0] BASE_LINE   = CHECK_BASE[33:5];
localparam int          MAX_ERRORS  = 40;
localparam int          PATTERNS    = 199;  // error patterns of one word: 64 data bits, 8 check bits, 127 pairs

// CLOCKS
logic clk_core;
logic scan_clk;
logic clk_dfi [CHANNELS];
real  core_period;
real  core_high;
real  core_low;
real  dfi_phase [CHANNELS];

// DUT OUTPUTS
wire  [139:0]   scan_out;
wire            cfg_phase;
wire            irq;
wire  [127:0]   dfi_wrdata       [CHANNELS];
wire            dfi_wrdata_en    [CHANNELS];
wire  [15:0]    dfi_wrdata_mask  [CHANNELS];
wire            ctl_req_ready    [CHANNELS];
wire            ctl_rsp_valid    [CHANNELS];
wire  [33:0]    ctl_rsp_addr     [CHANNELS];
wire  [255:0]   ctl_rsp_data     [CHANNELS];
wire  [1:0]     ctl_rsp_status   [CHANNELS];
wire            ctl_cmd_valid    [CHANNELS];
wire            ctl_cmd_write    [CHANNELS];
wire            ctl_cmd_check    [CHANNELS];
wire  [33:0]    ctl_cmd_addr     [CHANNELS];
wire            scr_req_ready;
wire            scr_done_valid;
wire  [1:0]     scr_done_status;
wire            axi_awready;
wire            axi_wready;
wire            axi_bvalid;
wire  [1:0]     axi_bresp;
wire            axi_arready;
wire            axi_rvalid;
wire  [31:0]    axi_rdata;
wire  [1:0]     axi_rresp;

// DUT INPUTS
// The testbench model keeps the block's inputs in its own variables; module code copies them
// to the block. A value written by a class method into a signal of the block is not seen by the
// block's logic in every simulator, while a copy made by module code is.
logic in_rst_core_n;
logic in_scan_mode;
logic in_scan_en;
logic [1:0] in_scan_cap_en;
logic [139:0] in_scan_in;
logic in_rst_dfi_n [CHANNELS];
logic [127:0] in_dfi_rddata [CHANNELS];
logic in_dfi_rddata_valid [CHANNELS];
logic in_dfi_wrcmd [CHANNELS];
logic in_ctl_req_valid [CHANNELS];
logic in_ctl_req_write [CHANNELS];
logic [33:0] in_ctl_req_addr [CHANNELS];
logic [255:0] in_ctl_req_data [CHANNELS];
logic in_ctl_rsp_ready [CHANNELS];
logic in_ctl_cmd_ready [CHANNELS];
logic in_scr_req_valid;
logic [2:0] in_scr_req_channel;
logic [33:0] in_scr_req_addr;
logic [15:0] in_scr_req_lines;
logic in_axi_awvalid;
logic [11:0] in_axi_awaddr;
logic in_axi_wvalid;
logic [31:0] in_axi_wdata;
logic [3:0] in_axi_wstrb;
logic in_axi_bready;
logic in_axi_arvalid;
logic [11:0] in_axi_araddr;
logic in_axi_rready;
event inputs_changed;

task automatic copy_inputs();
    in_rst_core_n = bench.rst_core_n;
    in_scan_mode = bench.scan_mode;
    in_scan_en = bench.scan_en;
    in_scan_cap_en = bench.scan_cap_en;
    in_scan_in = bench.scan_in;
    in_scr_req_valid = bench.scr_req_valid;
    in_scr_req_channel = bench.scr_req_channel;
    in_scr_req_addr = bench.scr_req_addr;
    in_scr_req_lines = bench.scr_req_lines;
    in_axi_awvalid = bench.axi_awvalid;
    in_axi_awaddr = bench.axi_awaddr;
    in_axi_wvalid = bench.axi_wvalid;
    in_axi_wdata = bench.axi_wdata;
    in_axi_wstrb = bench.axi_wstrb;
    in_axi_bready = bench.axi_bready;
    in_axi_arvalid = bench.axi_arvalid;
    in_axi_araddr = bench.axi_araddr;
    in_axi_rready = bench.axi_rready;
    in_rst_dfi_n = bench.rst_dfi_n;
    in_ctl_req_valid = bench.ctl_req_valid;
    in_ctl_req_write = bench.ctl_req_write;
    in_ctl_req_addr = bench.ctl_req_addr;
    in_ctl_req_data = bench.ctl_req_data;
    in_ctl_rsp_ready = bench.ctl_rsp_ready;
    in_ctl_cmd_ready = bench.ctl_cmd_ready;
    in_dfi_wrcmd = bench.dfi_wrcmd;
endtask

`define PINTO_CHANNEL_PORTS(n) \
    .clk_dfi``n               (clk_dfi[n]), \
    .rst_dfi``n``_n           (in_rst_dfi_n[n]), \
    .dfi``n``_rddata          (in_dfi_rddata[n]), \
    .dfi``n``_rddata_valid    (in_dfi_rddata_valid[n]), \
    .dfi``n``_wrcmd           (in_dfi_wrcmd[n]), \
    .dfi``n``_wrdata          (dfi_wrdata[n]), \
    .dfi``n``_wrdata_en       (dfi_wrdata_en[n]), \
    .dfi``n``_wrdata_mask     (dfi_wrdata_mask[n]), \
    .ctl``n``_req_valid       (in_ctl_req_valid[n]), \
    .ctl``n``_req_ready       (ctl_req_ready[n]), \
    .ctl``n``_req_write       (in_ctl_req_write[n]), \
    .ctl``n``_req_addr        (in_ctl_req_addr[n]), \
    .ctl``n``_req_data        (in_ctl_req_data[n]), \
    .ctl``n``_rsp_valid       (ctl_rsp_valid[n]), \
    .ctl``n``_rsp_ready       (in_ctl_rsp_ready[n]), \
    .ctl``n``_rsp_addr        (ctl_rsp_addr[n]), \
    .ctl``n``_rsp_data        (ctl_rsp_data[n]), \
    .ctl``n``_rsp_status      (ctl_rsp_status[n]), \
    .ctl``n``_cmd_valid       (ctl_cmd_valid[n]), \
    .ctl``n``_cmd_ready       (in_ctl_cmd_ready[n]), \
    .ctl``n``_cmd_write       (ctl_cmd_write[n]), \
    .ctl``n``_cmd_check       (ctl_cmd_check[n]), \
    .ctl``n``_cmd_addr        (ctl_cmd_addr[n]),

pinto_ecc dut (
    `PINTO_CHANNEL_PORTS(0)
    `PINTO_CHANNEL_PORTS(1)
    `PINTO_CHANNEL_PORTS(2)
    `PINTO_CHANNEL_PORTS(3)
    `PINTO_CHANNEL_PORTS(4)
    `PINTO_CHANNEL_PORTS(5)
    `PINTO_CHANNEL_PORTS(6)
    `PINTO_CHANNEL_PORTS(7)
    .scr_req_valid   (in_scr_req_valid),
    .scr_req_ready   (scr_req_ready),
    .scr_req_channel (in_scr_req_channel),
    .scr_req_addr    (in_scr_req_addr),
    .scr_req_lines   (in_scr_req_lines),
    .scr_done_valid  (scr_done_valid),
    .scr_done_status (scr_done_status),
    .axi_awvalid     (in_axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (in_axi_awaddr),
    .axi_wvalid      (in_axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (in_axi_wdata),
    .axi_wstrb       (in_axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (in_axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (in_axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (in_axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (in_axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .clk_core        (clk_core),
    .rst_core_n      (in_rst_core_n),
    .cfg_phase       (cfg_phase),
    .irq             (irq),
    .scan_clk        (scan_clk),
    .scan_mode       (in_scan_mode),
    .scan_en         (in_scan_en),
    .scan_cap_en     (in_scan_cap_en),
    .scan_in         (in_scan_in),
    .scan_out        (scan_out)
);

`undef PINTO_CHANNEL_PORTS

// Controller, DFI and DRAM models, the reference, the AXI driver and the runs
class bench_model;

    // Inputs of the block, copied to it by module code
    logic           rst_core_n;
    logic           scan_mode;
    logic           scan_en;
    logic [1:0]     scan_cap_en;
    logic [139:0]   scan_in;
    logic           rst_dfi_n        [CHANNELS];
    logic [127:0]   dfi_rddata       [CHANNELS];
    logic           dfi_rddata_valid [CHANNELS];
    logic           dfi_wrcmd        [CHANNELS];
    logic           ctl_req_valid    [CHANNELS];
    logic           ctl_req_write    [CHANNELS];
    logic [33:0]    ctl_req_addr     [CHANNELS];
    logic [255:0]   ctl_req_data     [CHANNELS];
    logic           ctl_rsp_ready    [CHANNELS];
    logic           ctl_cmd_ready    [CHANNELS];
    logic           scr_req_valid;
    logic [2:0]     scr_req_channel;
    logic [33:0]    scr_req_addr;
    logic [15:0]    scr_req_lines;
    logic           axi_awvalid;
    logic [11:0]    axi_awaddr;
    logic           axi_wvalid;
    logic [31:0]    axi_wdata;
    logic [3:0]     axi_wstrb;
    logic           axi_bready;
    logic           axi_arvalid;
    logic [11:0]    axi_araddr;
    logic           axi_rready;

    // RUN CONTROL
    string test_name;
    int    errors;
    int    seed;
    bit    clocks_running;

    function automatic void fail(string message);
        errors++;
        $display("ERROR %0.3f ns: %s", $realtime, message);
        if (errors >= MAX_ERRORS) begin
            $display("BENCH FAIL");
            $error("run stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    function automatic void note(string message);
        $display("NOTE  %0.3f ns: %s", $realtime, message);
    endfunction

    // DFI TIME ARITHMETIC
    function automatic int edge_floor(int channel, real time_ns);
        return $rtoi($floor((time_ns - dfi_phase[channel]) / DFI_PERIOD + 1.0e-6));
    endfunction

    function automatic real edge_time(int channel, int edge_index);
        return dfi_phase[channel] + edge_index * DFI_PERIOD;
    endfunction

    // Time of the coming clk_core rising edge, from a falling edge
    function automatic real next_core_edge();
        return $realtime + core_low;
    endfunction

    // REFERENCE STATE
    // Keys join a channel and a line index, so the eight DRAMs share one table.
    function automatic longint line_key(int channel, logic [28:0] line);
        return (longint'(channel) << 32) | longint'(line);
    endfunction

    function automatic logic [28:0] check_line_of(logic [28:0] group);
        return BASE_LINE + group;
    endfunction

    function automatic logic [28:0] group_of_check_line(logic [28:0] line);
        return line - BASE_LINE;
    endfunction

    logic [255:0] dram          [longint];  // every channel's DRAM, data and check lines
    logic [255:0] ref_data      [longint];  // newest data written to a line
    logic [255:0] ref_history   [longint][$];  // the last few values written to a line
    logic [255:0] ref_dflip     [longint];  // bits flipped in DRAM data against ref_data
    logic [31:0]  ref_cflip     [longint];  // bits flipped in the line's check bytes as the lane sees them
    bit           ref_unknown   [longint];  // contents lost by a reset
    bit           dirty_line    [longint];  // written since the last clean
    bit           group_written [longint];  // the lane may hold dirty bytes of the group

    // Lookups never index a missing key, because that would create the entry
    function automatic logic [255:0] dram_get(longint key);
        if (dram.exists(key)) begin
            return dram[key];
        end
        return '0;
    endfunction

    function automatic logic [255:0] data_of(longint key);
        if (ref_data.exists(key)) begin
            return ref_data[key];
        end
        return '0;
    endfunction

    function automatic void remember(longint key, logic [255:0] data);
        ref_history[key].push_back(data);
        if (ref_history[key].size() > 8) begin
            void'(ref_history[key].pop_front());
        end
    endfunction

    // A write-back is checked against the recent values of its line, because its place among the
    // requests taken since is not known to the model; DRAM is compared exactly after a clean.
    function automatic bit recent_word(longint key, int word, logic [63:0] value);
        if (value === data_of(key)[64*word +: 64]) begin
            return 1'b1;
        end
        if (ref_history.exists(key)) begin
            foreach (ref_history[key][index]) begin
                if (value === ref_history[key][index][64*word +: 64]) begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    function automatic bit recent_check(longint key, int word, logic [7:0] value);
        if (value === encode_word(data_of(key)[64*word +: 64])) begin
            return 1'b1;
        end
        if (ref_history.exists(key)) begin
            foreach (ref_history[key][index]) begin
                if (value === encode_word(ref_history[key][index][64*word +: 64])) begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    function automatic logic [255:0] dflip_of(longint key);
        if (ref_dflip.exists(key)) begin
            return ref_dflip[key];
        end
        return '0;
    endfunction

    function automatic logic [31:0] cflip_of(longint key);
        if (ref_cflip.exists(key)) begin
            return ref_cflip[key];
        end
        return '0;
    endfunction

    function automatic bit unknown_of(longint key);
        if (ref_unknown.exists(key)) begin
            return ref_unknown[key];
        end
        return 1'b0;
    endfunction

    function automatic int scrub_reads_of(longint key);
        if (scrub_reads.exists(key)) begin
            return scrub_reads[key];
        end
        return 0;
    endfunction

    // Expected decode of a line from its reference state
    function automatic void expect_line(input int channel, input logic [28:0] line,
                                        output logic [255:0] data, output logic [1:0] status,
                                        output int ce_words, output int ue_words,
                                        output int first_word, output logic [7:0] first_syndrome);
        longint key = line_key(channel, line);
        logic [255:0] stored = data_of(key) ^ dflip_of(key);
        logic [31:0]  check = encode_line(data_of(key)) ^ cflip_of(key);
        status = ST_OK;
        ce_words = 0;
        ue_words = 0;
        first_word = -1;
        first_syndrome = 8'd0;
        for (int word = 0; word < 4; word++) begin
            logic [63:0] fixed;
            logic [7:0]  syndrome;
            int kind = decode_word(stored[64*word +: 64], check[8*word +: 8], fixed, syndrome);
            data[64*word +: 64] = fixed;
            if (kind != WORD_OK && first_word < 0) begin
                first_word = word;
                first_syndrome = syndrome;
            end
            if (kind == WORD_UE) begin
                ue_words++;
                status = ST_UNCORRECTABLE;
            end else if (kind != WORD_OK) begin
                ce_words++;
                if (status == ST_OK) begin
                    status = ST_CORRECTED;
                end
            end
        end
    endfunction

    // CHANNEL SETTINGS
    bit  lat_exact     [CHANNELS];  // every command at the limit of the controller's share
    int  read_limit    [CHANNELS];  // core cycles, command accepted to last read beat
    int  write_limit   [CHANNELS];  // core cycles, command accepted to dfi_wrcmd
    int  read_offset   [CHANNELS];  // DFI cycles, command slot to last read beat
    int  cmd_ready_pct [CHANNELS];
    int  cmd_limit     [CHANNELS];  // commands still to take, or -1 for no limit
    bit  cmd_at_once   [CHANNELS];  // take every command at once, even past the loop share
    int  rsp_ready_pct [CHANNELS];
    bit  rsp_hold      [CHANNELS];
    int  req_valid_pct [CHANNELS];
    real req_not_before [CHANNELS];

    // CHANNEL STATE
    request_t    req_q      [CHANNELS][$];
    request_t    req_shown  [CHANNELS];      // offered on the link until taken
    bit          req_taken  [CHANNELS];
    response_t   rsp_q      [CHANNELS][$];
    foreground_t fg_q       [CHANNELS][$];
    command_t    order_q    [CHANNELS][$];   // accepted commands whose DRAM effect is not resolved
    logic [255:0] snap_q    [CHANNELS][$];   // read data in command order
    command_t    rd_sched   [CHANNELS][$];
    int          rd_beat    [CHANNELS];
    command_t    wr_sched   [CHANNELS][$];
    write_t      wr_wait    [CHANNELS][$];
    int          last_slot  [CHANNELS];
    real         lat_fraction [CHANNELS];
    bit          dfi_hold   [CHANNELS];      // PHY slice in reset: no command on the DFI
    int          orphan_read_edge  [CHANNELS];
    int          orphan_wrcmd_edge [CHANNELS];
    bit          orphan_tolerant   [CHANNELS];
    int          pending_fill_group [CHANNELS];
    bit          fill_ahead [CHANNELS];
    bit          rsp_seen   [CHANNELS];
    real         rsp_first_ns [CHANNELS];
    real         quiet_from  [CHANNELS];     // ports of the channel accept nothing in this window
    real         quiet_until [CHANNELS];
    bit          check_fill_order;

    // Counts and observations
    longint      exp_ce_min [CHANNELS];
    longint      exp_ce_max [CHANNELS];
    longint      exp_ue_min [CHANNELS];
    longint      exp_ue_max [CHANNELS];
    int          responses  [CHANNELS];
    int          requests_taken [CHANNELS];
    int          req_stalls [CHANNELS];      // cycles with a request offered and not taken
    int          commands   [CHANNELS];
    int          next_id;
    real         read_edge_ns [int];         // foreground read: DFI edge that registers its last beat
    bit          read_hit     [int];
    real         req_accept_ns [int];
    real         fill_return_ns [longint];   // channel and group: last beat of its newest fill
    real         worst_hit_latency;
    int          hit_reads;
    bit          measure_window;
    real         window_start;
    real         window_end;
    longint      window_beats [CHANNELS];
    int          scrub_reads  [longint];     // scrub data reads seen per line
    int          scrub_check_reads [longint];
    int          scrub_writes [longint];
    int          fill_reads   [longint];     // fills seen per group
    int          check_writes [longint];     // check-line write-backs seen per group
    real         scrub_read_ns [longint];     // DFI edge that registers a scrub data read's last beat
    int          fg_write_cmds [longint];
    real         disturbed_from  [CHANNELS]; // requests taken in this window meet a reset
    real         disturbed_until [CHANNELS];
    real         tolerant_until  [CHANNELS]; // wrcmds before this may still carry their data
    int          writeback_group [CHANNELS]; // a masked write-back of this group must precede its scrub read
    command_t    last_command [CHANNELS];
    bit          patrol_reg;
    bit          scrub_cancel_expected;

    // Scrub ranges in which a data command of the DUT's own is accepted
    logic [28:0] range_first [CHANNELS][$];
    logic [28:0] range_last  [CHANNELS][$];
    bit          patrol_on;
    int          patrol_lines;

    // Register model
    logic [7:0]  chan_ready_model;
    int          wrlat_now;
    int          wrlat_old;
    bit          wrlat_changing;
    bit          wrlat_switched [CHANNELS];
    real         wrlat_change_ns;
    bit          log_bursts;                 // keep the latency and wrcmd edge of every write burst
    int          burst_latency [CHANNELS][$];
    int          burst_edge    [CHANNELS][$];
    int          burst_id      [CHANNELS][$];  // request id of a foreground write burst, else -1
    int          drain_now;
    bit          core_in_reset;
    bit          models_paused;              // controller and PHY models neither drive nor judge
    real         judge_from;                 // no output is judged before this time
    real         core_reset_ns;

    // Scrub port
    scrub_t      scr_q [$];
    bit          scr_taken;
    int          scr_expect [$];             // allowed scr_done_status values, one bit each
    int          scr_expect_channel [$];
    scrub_t      scr_active [$];
    real         scr_not_before;
    real         scr_accept_ns [$];
    real         scr_done_ns [$];
    int          scr_dones;

    // Scrub reads taken at ctl_cmd
    real         scrub_cmd_ns    [CHANNELS][$];
    logic [28:0] scrub_cmd_line  [CHANNELS][$];
    bit          scrub_cmd_check [CHANNELS][$];
    real         port_idle_ns    [CHANNELS];  // last edge with no request offered on ctl_req

    // AXI
    bit          axi_random;
    int          trace_channel;              // +trace=N prints the link traffic of channel N

    function automatic bit scrub_covers(int channel, logic [28:0] line);
        if (patrol_on && line < patrol_lines) begin
            return 1'b1;
        end
        foreach (range_first[channel][index]) begin
            if (line >= range_first[channel][index] && line <= range_last[channel][index]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit scrub_covers_group(int channel, logic [28:0] group);
        for (int position = 0; position < 8; position++) begin
            if (scrub_covers(channel, {group[25:0], 3'd0} + position)) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction


    // CONTROLLER MODEL, CORE SIDE
    // A command takes a slot on the channel's DFI command bus, at most one every two DFI cycles,
    // and the slots keep the acceptance order. A read's last beat is registered at slot plus
    // read_offset, a write's dfi_wrcmd at the slot itself. The slot is chosen so that neither
    // passes the controller's share of its loop. DFI bus turnaround is not modelled.
    function automatic bit command_slot(input int channel, input logic write, input real accept_ns,
                                        output int slot);
        int limit = write ? write_limit[channel] : read_limit[channel];
        int offset = write ? 0 : read_offset[channel];
        int low = write ? 2 : (read_offset[channel] + 3) * DFI_PERIOD / core_period;
        real latency = lat_exact[channel] ? limit : low + lat_fraction[channel] * (limit - low);
        int earliest = edge_floor(channel, $realtime) + 2;
        slot = edge_floor(channel, accept_ns + latency * core_period) - offset;
        if (slot < last_slot[channel] + 2) begin
            slot = last_slot[channel] + 2;
        end
        if (slot < earliest) begin
            slot = earliest;
        end
        return edge_time(channel, slot + offset) <= accept_ns + limit * core_period + 1.0e-4;
    endfunction

    function automatic void resolve_reads(int channel);
        while (order_q[channel].size() > 0 && !order_q[channel][0].write) begin
            snap_q[channel].push_back(dram_get(line_key(channel, order_q[channel][0].line)));
            void'(order_q[channel].pop_front());
        end
    endfunction

    function automatic void scrub_read_seen(int channel, logic [28:0] line, bit check, real edge_ns);
        scrub_cmd_ns[channel].push_back(edge_ns);
        scrub_cmd_line[channel].push_back(line);
        scrub_cmd_check[channel].push_back(check);
    endfunction

    function automatic void accept_command(int channel, logic write, logic check, logic [33:0] addr,
                                           int slot, real accept_ns);
        command_t command;
        logic [28:0] line = addr[33:5];
        if (channel == trace_channel) begin
            note($sformatf("ch%0d command %s%s line %h slot %0d", channel, check ? "check " : "",
                           write ? "write" : "read", line, slot));
        end
        commands[channel]++;
        command.id = -1;
        command.write = write;
        command.check = check;
        command.line = line;
        command.slot = slot;
        command.data = '0;
        command.late = 1'b0;
        command.data_edge = write ? slot : slot + read_offset[channel];
        if (addr[4:0] != 5'd0) begin
            fail($sformatf("ch%0d command address %h has low bits set", channel, addr));
        end

        if (check) begin
            logic [28:0] group = group_of_check_line(line);
            command.kind = CMD_CHECK;
            if (write) begin
                check_writes[line_key(channel, group)]++;
                if (!group_written.exists(line_key(channel, group)) && !scrub_covers_group(channel, group)) begin
                    fail($sformatf("ch%0d check-line write of group %h, never written", channel, group));
                end
            end else if (!scrub_covers_group(channel, group)) begin
                if (check_fill_order && pending_fill_group[channel] >= 0) begin
                    fail($sformatf("ch%0d two fills without a request between them", channel));
                end
                pending_fill_group[channel] = group;
                fill_ahead[channel] = 1'b1;
                fill_reads[line_key(channel, group)]++;
                fill_return_ns[line_key(channel, group)] = edge_time(channel, command.data_edge);
            end else begin
                scrub_check_reads[line_key(channel, group)]++;
                scrub_read_seen(channel, line, 1'b1, accept_ns);
                if (writeback_group[channel] == int'(group)) begin
                    if (!(last_command[channel].check && last_command[channel].write
                          && last_command[channel].line == line)) begin
                        fail($sformatf("ch%0d scrub check read of dirty group %h has no write-back directly ahead",
                                       channel, group));
                    end
                    writeback_group[channel] = -1;
                end
            end
        end else begin
            int match = -1;
            foreach (fg_q[channel][index]) begin
                if (fg_q[channel][index].write == write && fg_q[channel][index].line == line) begin
                    match = index;
                    break;
                end
                if (!fg_q[channel][index].optional) begin
                    break;
                end
            end
            if (match >= 0) begin
                foreground_t head;
                repeat (match) begin
                    void'(fg_q[channel].pop_front());
                end
                head = fg_q[channel][0];
                if (head.dropped && accept_ns > quiet_from[channel]) begin
                    fail($sformatf("ch%0d write of line %h taken before the DFI reset issued after it",
                                   channel, line));
                end
                void'(fg_q[channel].pop_front());
                command.kind = CMD_FOREGROUND;
                command.id = head.id;
                command.data = head.data;
                if (check_fill_order && pending_fill_group[channel] >= 0
                    && pending_fill_group[channel] != int'(line >> 3)) begin
                    fail($sformatf("ch%0d fill of group %h is not ahead of its request (line %h)",
                                   channel, pending_fill_group[channel], line));
                end
                if (!write) begin
                    longint group_key = line_key(channel, line >> 3);
                    read_edge_ns[head.id] = edge_time(channel, command.data_edge);
                    read_hit[head.id] = !fill_ahead[channel] && fill_return_ns.exists(group_key)
                                        && req_accept_ns.exists(head.id)
                                        && fill_return_ns[group_key] < req_accept_ns[head.id];
                end
                if (write) begin
                    fg_write_cmds[line_key(channel, line)]++;
                end
                pending_fill_group[channel] = -1;
                fill_ahead[channel] = 1'b0;
            end else if (scrub_covers(channel, line)) begin
                longint key = line_key(channel, line);
                command.kind = CMD_SCRUB;
                if (write) begin
                    scrub_writes[key]++;
                    command.late = fg_write_cmds.exists(key) && fg_write_cmds[key] > 0;
                end else begin
                    scrub_reads[key]++;
                    scrub_read_ns[key] = edge_time(channel, command.data_edge);
                    scrub_read_seen(channel, line, 1'b0, accept_ns);
                end
            end else begin
                fail($sformatf("ch%0d unexpected %s command for line %h", channel,
                               write ? "write" : "read", line));
                command.kind = CMD_SCRUB;
            end
        end

        if (write) begin
            wr_sched[channel].push_back(command);
        end else begin
            rd_sched[channel].push_back(command);
        end
        order_q[channel].push_back(command);
        last_command[channel] = command;
        last_slot[channel] = slot;
        resolve_reads(channel);
    endfunction

    // A foreground request taken by the block
    function automatic void accept_request(int channel, request_t request, real accept_ns);
        foreground_t entry;
        logic [28:0] line = request.addr[33:5];
        longint key = line_key(channel, line);
        int id = next_id++;
        requests_taken[channel]++;
        if (channel == trace_channel) begin
            note($sformatf("ch%0d request %0d %s line %h data %h", channel, id, request.write ? "write" : "read",
                           line, request.data));
        end
        entry.id = id;
        entry.write = request.write;
        entry.line = line;
        entry.data = request.data;
        entry.optional = 1'b0;
        entry.dropped = 1'b0;
        req_accept_ns[id] = accept_ns;
        if (accept_ns >= disturbed_from[channel] && accept_ns <= disturbed_until[channel]) begin
            entry.optional = 1'b1;
        end

        if (request.write) begin
            remember(key, data_of(key));
            ref_data[key] = request.data;
            ref_dflip[key] = '0;
            ref_cflip[key] = '0;
            ref_unknown[key] = entry.optional;
            dirty_line[key] = 1'b1;
            group_written[line_key(channel, line >> 3)] = 1'b1;
        end else begin
            response_t expected;
            int ce_words;
            int ue_words;
            int first_word;
            logic [7:0] first_syndrome;
            expected.id = id;
            expected.addr = {line, 5'd0};
            expected.may_error = entry.optional;
            expected.must_error = !chan_ready_model[channel];
            expected.unchecked = unknown_of(key);
            expected.accepted_ns = accept_ns;
            expect_line(channel, line, expected.data, expected.status, ce_words, ue_words,
                        first_word, first_syndrome);
            expected.ce_words = ce_words;
            expected.ue_words = ue_words;
            if (expected.unchecked) begin
                // stale check bytes after a reset can give any count
                exp_ce_max[channel] += 4;
                exp_ue_max[channel] += 4;
            end else if (!expected.must_error) begin
                exp_ce_max[channel] += ce_words;
                exp_ue_max[channel] += ue_words;
                if (!expected.may_error) begin
                    exp_ce_min[channel] += ce_words;
                    exp_ue_min[channel] += ue_words;
                end
            end
            if (expected.must_error) begin
                entry.optional = 1'b1;
            end
            rsp_q[channel].push_back(expected);
        end
        fg_q[channel].push_back(entry);
    endfunction

    function automatic void check_response(int channel, real first_ns);
        response_t expected;
        responses[channel]++;
        if (rsp_q[channel].size() == 0) begin
            fail($sformatf("ch%0d response with no read outstanding (addr %h status %0d)",
                           channel, ctl_rsp_addr[channel], ctl_rsp_status[channel]));
            return;
        end
        expected = rsp_q[channel].pop_front();
        if (channel == trace_channel) begin
            note($sformatf("ch%0d response %0d status %0d", channel, expected.id, ctl_rsp_status[channel]));
        end
        if (ctl_rsp_addr[channel] !== expected.addr) begin
            fail($sformatf("ch%0d response address %h, expected %h", channel,
                           ctl_rsp_addr[channel], expected.addr));
        end
        if (expected.must_error) begin
            if (ctl_rsp_status[channel] !== ST_ERROR) begin
                fail($sformatf("ch%0d read of %h answered %0d, expected ERROR", channel,
                               expected.addr, ctl_rsp_status[channel]));
            end
        end else if (ctl_rsp_status[channel] === ST_ERROR && expected.may_error) begin
            // an outstanding read caught by a reset
        end else if (!expected.unchecked) begin
            if (ctl_rsp_status[channel] !== expected.status) begin
                fail($sformatf("ch%0d read of %h status %0d, expected %0d", channel, expected.addr,
                               ctl_rsp_status[channel], expected.status));
            end
            if (ctl_rsp_data[channel] !== expected.data) begin
                fail($sformatf("ch%0d read of %h data %h, expected %h", channel, expected.addr,
                               ctl_rsp_data[channel], expected.data));
            end
        end
        if (read_edge_ns.exists(expected.id)) begin
            if (read_hit[expected.id] && measure_window) begin
                real latency = (first_ns - read_edge_ns[expected.id]) / core_period - 1.0;
                hit_reads++;
                if (latency > worst_hit_latency) begin
                    worst_hit_latency = latency;
                end
            end
            read_edge_ns.delete(expected.id);
            read_hit.delete(expected.id);
        end
        req_accept_ns.delete(expected.id);
    endfunction

    // SCRUB COMMANDS
    function automatic void accept_scrub(scrub_t command);
        int lines = (command.lines == 0) ? 1 : command.lines;
        logic [28:0] first = command.addr[33:5];
        longint ce_before = exp_ce_max[command.channel];
        longint ue_before = exp_ue_max[command.channel];
        int allowed;
        for (int offset = 0; offset < lines; offset++) begin
            logic [255:0] data;
            logic [1:0] status;
            int ce_words;
            int ue_words;
            int first_word;
            logic [7:0] first_syndrome;
            logic [28:0] line = first + offset;
            expect_line(command.channel, line, data, status, ce_words, ue_words, first_word, first_syndrome);
            exp_ce_min[command.channel] += ce_words;
            exp_ce_max[command.channel] += ce_words;
            exp_ue_min[command.channel] += ue_words;
            exp_ue_max[command.channel] += ue_words;
            fg_write_cmds.delete(line_key(command.channel, line));
            group_written[line_key(command.channel, line >> 3)] = 1'b1;
        end
        // status bits allowed: 1 none found, 2 corrected, 4 uncorrectable
        if (exp_ue_max[command.channel] > ue_before) begin
            allowed = 4;
        end else if (exp_ce_max[command.channel] > ce_before) begin
            allowed = 2;
        end else begin
            allowed = 1;
        end
        if (command.channel == trace_channel) begin
            note($sformatf("ch%0d scrub of %0d lines from %h taken, status set %b", command.channel, lines,
                           first, allowed[3:0]));
        end
        if (scrub_cancel_expected) begin
            allowed = allowed | 1;
        end
        scr_expect.push_back(allowed);
        scr_expect_channel.push_back(command.channel);
        scr_active.push_back(command);
        range_first[command.channel].push_back(first);
        range_last[command.channel].push_back(first + lines - 1);
        scr_accept_ns.push_back(next_core_edge());
    endfunction

    // After a scrub's done, correctable words of its lines are clean again
    function automatic void scrub_settled(int channel, logic [28:0] first, int lines);
        for (int offset = 0; offset < lines; offset++) begin
            longint key = line_key(channel, first + offset);
            logic [255:0] stored = data_of(key) ^ dflip_of(key);
            logic [31:0]  check = encode_line(data_of(key)) ^ cflip_of(key);
            for (int word = 0; word < 4; word++) begin
                logic [63:0] fixed;
                logic [7:0]  syndrome;
                int kind = decode_word(stored[64*word +: 64], check[8*word +: 8], fixed, syndrome);
                if (kind == WORD_DATA || kind == WORD_CHECK) begin
                    logic [255:0] dflip = dflip_of(key);
                    logic [31:0] cflip = cflip_of(key);
                    dflip[64*word +: 64] = '0;
                    cflip[8*word +: 8] = '0;
                    ref_dflip[key] = dflip;
                    ref_cflip[key] = cflip;
                end
            end
        end
    endfunction

    // CORE CYCLE: drive on the falling edge, decide the transfers of the coming rising edge
    int  cycle_slot [CHANNELS];

    function automatic void core_drive();
        real edge_ns = next_core_edge();
        if (models_paused) begin
            return;
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (req_taken[channel] || !ctl_req_valid[channel]) begin
                req_taken[channel] = 1'b0;
                ctl_req_valid[channel] = 1'b0;
                if (req_q[channel].size() > 0 && $realtime >= req_not_before[channel]
                    && $urandom_range(99) < req_valid_pct[channel]) begin
                    req_shown[channel] = req_q[channel].pop_front();
                    ctl_req_valid[channel] = 1'b1;
                    ctl_req_write[channel] = req_shown[channel].write;
                    ctl_req_addr[channel] = req_shown[channel].addr;
                    ctl_req_data[channel] = req_shown[channel].data;
                end
            end
            ctl_rsp_ready[channel] = !rsp_hold[channel] && ($urandom_range(99) < rsp_ready_pct[channel]);
            ctl_cmd_ready[channel] = 1'b0;
            if (ctl_cmd_valid[channel] === 1'b1 && edge_ns >= judge_from && cmd_limit[channel] != 0
                && $urandom_range(99) < cmd_ready_pct[channel]) begin
                ctl_cmd_ready[channel] = command_slot(channel, ctl_cmd_write[channel], edge_ns,
                                                           cycle_slot[channel]) || cmd_at_once[channel];
            end
        end
        if (scr_taken || !scr_req_valid) begin
            scr_taken = 1'b0;
            scr_req_valid = 1'b0;
            if (scr_q.size() > 0 && $realtime >= scr_not_before) begin
                scr_req_valid = 1'b1;
                scr_req_channel = scr_q[0].channel[2:0];
                scr_req_addr = scr_q[0].addr;
                scr_req_lines = scr_q[0].lines[15:0];
            end
        end

    endfunction

    function automatic void core_sample();
        real edge_ns = next_core_edge();
        if (edge_ns < judge_from || models_paused) begin
            return;
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            bit quiet = edge_ns >= quiet_from[channel] && edge_ns <= quiet_until[channel];
            if (!core_in_reset
                && $isunknown({ctl_req_ready[channel], ctl_rsp_valid[channel], ctl_cmd_valid[channel]})) begin
                fail($sformatf("ch%0d controller link control output unknown", channel));
            end
            if (quiet && ctl_req_ready[channel] === 1'b1) begin
                fail($sformatf("ch%0d ctl_req_ready high in reset or drain", channel));
            end
            if (quiet && ctl_cmd_valid[channel] === 1'b1) begin
                fail($sformatf("ch%0d ctl_cmd_valid high in reset or drain", channel));
            end
            if (!ctl_req_valid[channel]) begin
                port_idle_ns[channel] = edge_ns;
            end
            if (ctl_req_valid[channel] && ctl_req_ready[channel] === 1'b1) begin
                accept_request(channel, req_shown[channel], edge_ns);
                req_taken[channel] = 1'b1;
            end else if (ctl_req_valid[channel]) begin
                req_stalls[channel]++;
            end
            if (ctl_rsp_valid[channel] === 1'b1 && !rsp_seen[channel]) begin
                rsp_seen[channel] = 1'b1;
                rsp_first_ns[channel] = edge_ns - core_period;
            end
            if (ctl_rsp_valid[channel] === 1'b1 && ctl_rsp_ready[channel]) begin
                check_response(channel, rsp_first_ns[channel]);
                rsp_seen[channel] = 1'b0;
            end
            if (ctl_cmd_valid[channel] === 1'b1 && ctl_cmd_ready[channel]) begin
                accept_command(channel, ctl_cmd_write[channel], ctl_cmd_check[channel],
                               ctl_cmd_addr[channel], cycle_slot[channel], edge_ns);
                if (cmd_limit[channel] > 0) begin
                    cmd_limit[channel]--;
                end
                lat_fraction[channel] = $urandom_range(1000) / 1000.0;
            end
        end

        if (scr_req_valid && edge_ns >= quiet_from[scr_req_channel] && edge_ns <= quiet_until[scr_req_channel]
            && scr_req_ready === 1'b1) begin
            fail($sformatf("scr_req_ready high for channel %0d in reset or drain", scr_req_channel));
        end
        if (scr_req_valid && scr_req_ready === 1'b1) begin
            scrub_t command = scr_q.pop_front();
            accept_scrub(command);
            scr_taken = 1'b1;
        end
        if (!core_in_reset && $isunknown({scr_req_ready, scr_done_valid, cfg_phase})) begin
            fail("scrub port or cfg_phase output unknown");
        end
        if (scr_done_valid === 1'b1) begin
            scr_dones++;
            scr_done_ns.push_back(edge_ns);
            if (scr_expect.size() == 0) begin
                fail($sformatf("scr_done with status %0d and no scrub command active", scr_done_status));
            end else begin
                int allowed = scr_expect.pop_front();
                scrub_t command = scr_active.pop_front();
                void'(scr_expect_channel.pop_front());
                if (!allowed[scr_done_status]) begin
                    fail($sformatf("scr_done status %0d for channel %0d, allowed set %b", scr_done_status,
                                   command.channel, allowed[3:0]));
                end
                if (scr_done_status != ST_ERROR) begin
                    scrub_settled(command.channel, command.addr[33:5], command.lines == 0 ? 1 : command.lines);
                end
            end
        end
    endfunction


    // CONTROLLER MODEL, DFI SIDE
    // Every wrcmd pulse is answered, WRLAT cycles later, by two cycles of write data.
    function automatic bit latency_allowed(int channel, int latency, bit alone, real wrcmd_ns);
        if (!wrlat_changing) begin
            return latency == wrlat_now;
        end
        if (latency == wrlat_old && !wrlat_switched[channel]) begin
            return 1'b1;
        end
        // the new value is loaded only with no write waiting
        return latency == wrlat_now && wrcmd_ns > wrlat_change_ns && (alone || wrlat_switched[channel]);
    endfunction

    function automatic void finish_write(int channel, write_t write, bit complete);
        longint key = line_key(channel, write.line);
        bit all_masked = (write.captured_mask == 32'hFFFF_FFFF);
        if (channel == trace_channel) begin
            note($sformatf("ch%0d write data line %h kind %0d mask %h data %h", channel, write.line,
                           write.kind, write.captured_mask, write.captured));
        end
        if (!complete) begin
            if (!write.tolerant && write.kind == CMD_ORPHAN) begin
                fail($sformatf("ch%0d wrcmd with no line waiting not answered at WRLAT %0d", channel, wrlat_now));
            end else if (!write.tolerant) begin
                fail($sformatf("ch%0d write of line %h not answered on the DFI", channel, write.line));
            end
        end else if (all_masked) begin
            if (!(write.must_mask || write.tolerant || write.kind == CMD_ORPHAN || write.kind == CMD_DROPPED)) begin
                fail($sformatf("ch%0d write of line %h answered fully masked", channel, write.line));
            end
        end else begin
            logic [255:0] word_now = dram_get(key);
            if (write.kind == CMD_ORPHAN || (write.must_mask && !write.tolerant)) begin
                fail($sformatf("ch%0d wrcmd in drain or with no line waiting got unmasked data", channel));
            end
            if (write.kind == CMD_FOREGROUND && write.tolerant) begin
                // a burst cut by a reset: each half is its data or fully masked
                for (int half = 0; half < 2; half++) begin
                    if (write.captured_mask[16*half +: 16] != 16'hFFFF
                        && (write.captured_mask[16*half +: 16] != 16'h0000
                            || write.captured[128*half +: 128] !== write.data[128*half +: 128])) begin
                        fail($sformatf("ch%0d write of line %h cut by a reset drove half %0d as %h mask %h",
                                       channel, write.line, half, write.captured[128*half +: 128],
                                       write.captured_mask[16*half +: 16]));
                    end
                end
            end else if (write.kind == CMD_FOREGROUND && scrub_covers(channel, write.line)) begin
                // A foreground write and a scrub write-back of one line cannot be told apart by
                // their commands, so either may come first; DRAM must end with the foreground data.
                for (int word = 0; word < 4; word++) begin
                    if (write.captured_mask[8*word +: 8] != 8'h00
                        || !recent_word(key, word, write.captured[64*word +: 64])) begin
                        fail($sformatf("ch%0d write of line %h word %0d is %h mask %h", channel, write.line,
                                       word, write.captured[64*word +: 64], write.captured_mask[8*word +: 8]));
                    end
                end
            end else if (write.kind == CMD_FOREGROUND) begin
                if (write.captured_mask != 32'd0 || write.captured !== write.data) begin
                    fail($sformatf("ch%0d write of line %h drove %h mask %h, expected %h", channel,
                                   write.line, write.captured, write.captured_mask, write.data));
                end
            end else if (write.kind == CMD_SCRUB) begin
                for (int word = 0; word < 4; word++) begin
                    logic [7:0] mask = write.captured_mask[8*word +: 8];
                    logic [63:0] value = write.captured[64*word +: 64];
                    if (mask != 8'h00 && mask != 8'hFF) begin
                        fail($sformatf("ch%0d scrub write-back of line %h masks part of word %0d",
                                       channel, write.line, word));
                    end else if (mask == 8'h00 && !recent_word(key, word, value)) begin
                        fail($sformatf("ch%0d scrub write-back of line %h word %0d is %h, expected %h",
                                       channel, write.line, word, value, data_of(key)[64*word +: 64]));
                    end else if (mask == 8'h00 && value !== data_of(key)[64*word +: 64] && write.late) begin
                        fail($sformatf("ch%0d scrub write-back of line %h after a foreground write to it",
                                       channel, write.line));
                        break;
                    end
                end
            end else if (write.kind == CMD_CHECK) begin
                logic [28:0] group = group_of_check_line(write.line);
                for (int byte_index = 0; byte_index < 32; byte_index++) begin
                    longint data_key = line_key(channel, {group[25:0], 3'd0} + byte_index / 4);
                    int word = byte_index % 4;
                    logic [7:0] value = write.captured[8*byte_index +: 8];
                    if (!write.captured_mask[byte_index] && !write.tolerant
                        && value !== word_now[8*byte_index +: 8]
                        && !recent_check(data_key, word, value) && !unknown_of(data_key)) begin
                        fail($sformatf("ch%0d check-line write of group %h byte %0d is %h, expected %h",
                                       channel, group, byte_index, value,
                                       encode_word(data_of(data_key)[64*word +: 64])));
                    end
                end
            end
            for (int byte_index = 0; byte_index < 32; byte_index++) begin
                if (!write.captured_mask[byte_index]) begin
                    word_now[8*byte_index +: 8] = write.captured[8*byte_index +: 8];
                end
            end
            if (write.kind != CMD_ORPHAN) begin
                dram[key] = word_now;
            end
            if (write.kind == CMD_SCRUB) begin
                logic [255:0] dflip = dflip_of(key);
                logic [31:0] cflip = cflip_of(key);
                // a word written back with the newest data is clean again; an older value is left
                // for the foreground write behind it
                for (int word = 0; word < 4; word++) begin
                    if (write.captured_mask[8*word +: 8] == 8'h00
                        && word_now[64*word +: 64] === data_of(key)[64*word +: 64]) begin
                        dflip[64*word +: 64] = '0;
                        cflip[8*word +: 8] = 8'd0;
                    end
                end
                ref_dflip[key] = dflip;
                ref_cflip[key] = cflip;
            end
        end
        if (write.kind != CMD_ORPHAN) begin
            if (order_q[channel].size() == 0 || !order_q[channel][0].write) begin
                fail($sformatf("ch%0d write data out of command order", channel));
            end else begin
                void'(order_q[channel].pop_front());
            end
            resolve_reads(channel);
        end
    endfunction

    task automatic dfi_cycle(int channel);
        int cycle = edge_floor(channel, $realtime);
        int next = cycle + 1;
        bit in_window = measure_window && edge_time(channel, next) >= window_start
                        && edge_time(channel, next) < window_end;
        logic enable = dfi_wrdata_en[channel];

        if (models_paused) begin
            return;
        end
        if ($realtime < judge_from) begin
            dfi_wrcmd[channel] = 1'b0;
            dfi_rddata_valid[channel] = 1'b0;
            return;
        end

        // write data of this cycle, registered by the PHY on the next edge
        if (rst_dfi_n[channel] && !core_in_reset && $isunknown(enable)) begin
            fail($sformatf("ch%0d dfi_wrdata_en unknown", channel));
        end
        if (enable === 1'b1 && in_window) begin
            window_beats[channel]++;
        end
        if (wr_wait[channel].size() == 0) begin
            if (enable === 1'b1) begin
                fail($sformatf("ch%0d dfi_wrdata_en with no write command waiting", channel));
            end
        end else if (wr_wait[channel][0].beats == 0) begin
            int latency = cycle - wr_wait[channel][0].wrcmd_edge;
            if (enable === 1'b1) begin
                if (latency_allowed(channel, latency, wr_wait[channel][0].alone,
                                    edge_time(channel, wr_wait[channel][0].wrcmd_edge))) begin
                    if (wrlat_changing && latency == wrlat_now && latency != wrlat_old) begin
                        wrlat_switched[channel] = 1'b1;
                    end
                    wr_wait[channel][0].latency = latency;
                    if (log_bursts) begin
                        burst_latency[channel].push_back(latency);
                        burst_edge[channel].push_back(wr_wait[channel][0].wrcmd_edge);
                        burst_id[channel].push_back(wr_wait[channel][0].kind == CMD_FOREGROUND
                                                    ? wr_wait[channel][0].id : -1);
                    end
                    wr_wait[channel][0].beats = 1;
                    wr_wait[channel][0].captured[127:0] = dfi_wrdata[channel];
                    wr_wait[channel][0].captured_mask[15:0] = dfi_wrdata_mask[channel];
                end else begin
                    if (!wr_wait[channel][0].tolerant) begin
                        fail($sformatf("ch%0d dfi_wrdata_en %0d cycles after wrcmd (WRLAT %0d)", channel,
                                       latency, wrlat_now));
                    end
                    finish_write(channel, wr_wait[channel].pop_front(), 1'b0);
                end
            end else if (latency >= 16 || (!wrlat_changing && latency >= wrlat_now)) begin
                finish_write(channel, wr_wait[channel].pop_front(), 1'b0);
            end
        end else begin
            if (enable === 1'b1) begin
                write_t write = wr_wait[channel].pop_front();
                write.captured[255:128] = dfi_wrdata[channel];
                write.captured_mask[31:16] = dfi_wrdata_mask[channel];
                write.beats = 2;
                finish_write(channel, write, 1'b1);
            end else begin
                if (!wr_wait[channel][0].tolerant) begin
                    fail($sformatf("ch%0d write burst of line %h cut after one beat", channel,
                                   wr_wait[channel][0].line));
                end
                finish_write(channel, wr_wait[channel].pop_front(), 1'b0);
            end
        end

        // inputs for the next edge
        dfi_wrcmd[channel] = 1'b0;
        dfi_rddata_valid[channel] = 1'b0;
        if (rd_sched[channel].size() > 0 && rd_beat[channel] == 1) begin
            dfi_rddata_valid[channel] = 1'b1;
            dfi_rddata[channel] = snap_q[channel][0][255:128];
            void'(snap_q[channel].pop_front());
            void'(rd_sched[channel].pop_front());
            rd_beat[channel] = 0;
        end else if (!dfi_hold[channel]) begin
            if (rd_sched[channel].size() > 0 && rd_sched[channel][0].data_edge - 1 <= next) begin
                if (rd_sched[channel][0].data_edge - 1 < next) begin
                    fail($sformatf("ch%0d read slot missed by the model", channel));
                end
                if (snap_q[channel].size() == 0) begin
                    fail($sformatf("ch%0d read data not resolved in time", channel));
                    snap_q[channel].push_back('0);
                end
                dfi_rddata_valid[channel] = 1'b1;
                dfi_rddata[channel] = snap_q[channel][0][127:0];
                rd_beat[channel] = 1;
            end else if (orphan_read_edge[channel] == next || orphan_read_edge[channel] + 1 == next) begin
                dfi_rddata_valid[channel] = 1'b1;
            end
        end
        if (!dfi_hold[channel]) begin
            if (wr_sched[channel].size() > 0 && wr_sched[channel][0].data_edge <= next) begin
                command_t command = wr_sched[channel].pop_front();
                write_t write;
                if (command.data_edge < next) begin
                    fail($sformatf("ch%0d write slot missed by the model", channel));
                end
                write.id = command.id;
                write.late = command.late;
                write.line = command.line;
                write.kind = command.kind;
                write.data = command.data;
                write.wrcmd_edge = next;
                write.latency = 0;
                write.beats = 0;
                write.tolerant = ($realtime < tolerant_until[channel]);
                write.must_mask = (next_core_edge() < quiet_until[channel]) || command.kind == CMD_DROPPED;
                write.alone = (wr_wait[channel].size() == 0);
                write.captured = '0;
                write.captured_mask = '1;
                wr_wait[channel].push_back(write);
                dfi_wrcmd[channel] = 1'b1;
            end else if (orphan_wrcmd_edge[channel] == next) begin
                write_t write;
                write.id = -1;
                write.late = 1'b0;
                write.line = '0;
                write.kind = CMD_ORPHAN;
                write.data = '0;
                write.wrcmd_edge = next;
                write.latency = 0;
                write.beats = 0;
                write.tolerant = orphan_tolerant[channel];
                write.must_mask = 1'b1;
                write.alone = (wr_wait[channel].size() == 0);
                write.captured = '0;
                write.captured_mask = '1;
                wr_wait[channel].push_back(write);
                dfi_wrcmd[channel] = 1'b1;
            end
        end
        if (dfi_rddata_valid[channel] && in_window) begin
            window_beats[channel]++;
        end
    endtask


    // After a PHY reset the controller carries on with its queue, a few cycles after the release.
    function automatic void dfi_resume(int channel, int first_edge);
        int earliest = 1 << 30;
        if (rd_sched[channel].size() > 0 && rd_beat[channel] == 0) begin
            earliest = rd_sched[channel][0].data_edge - 1;
        end
        if (wr_sched[channel].size() > 0 && wr_sched[channel][0].data_edge < earliest) begin
            earliest = wr_sched[channel][0].data_edge;
        end
        if (earliest < first_edge) begin
            int shift = first_edge - earliest;
            shift += shift % 2;
            foreach (rd_sched[channel][index]) begin
                rd_sched[channel][index].data_edge += shift;
            end
            foreach (wr_sched[channel][index]) begin
                wr_sched[channel][index].data_edge += shift;
            end
            last_slot[channel] += shift;
        end
        dfi_hold[channel] = 1'b0;
    endfunction

    // AXI4-LITE DRIVER
    // clk_cfg is clk_core divided by two inside the block, and cfg_phase is high in the core cycle
    // that ends on a clk_cfg rising edge. AXI inputs change on the falling clk_core edge of the
    // other core cycle, just after a clk_cfg rising edge, so they hold for a whole clk_cfg cycle.
    // AXI outputs are read on the falling clk_core edge before a clk_cfg rising edge.
    task automatic cfg_drive_point();
        int cycles = 0;
        @(negedge clk_core);
        while (cfg_phase !== 1'b0 && cycles < 4) begin
            @(negedge clk_core);
            cycles++;
        end
        if (cfg_phase !== 1'b0) begin
            fail($sformatf("cfg_phase stays %b", cfg_phase));
        end
    endtask

    task automatic cfg_sample_point();
        int cycles = 0;
        -> inputs_changed;
        @(negedge clk_core);
        while (cfg_phase !== 1'b1 && cycles < 4) begin
            @(negedge clk_core);
            cycles++;
        end
        if (cfg_phase !== 1'b1) begin
            fail($sformatf("cfg_phase stays %b", cfg_phase));
        end
        #0;
    endtask

    task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
        bit address_done = 0;
        bit data_done = 0;
        int wait_cycles = 0;
        cfg_drive_point();
        axi_awvalid = 1'b1;
        axi_awaddr = addr;
        axi_wvalid = !axi_random || $urandom_range(1);
        axi_wdata = data;
        axi_wstrb = strobe;
        while (!(address_done && data_done)) begin
            cfg_sample_point();
            if (axi_awvalid && axi_awready === 1'b1) begin
                address_done = 1;
            end
            if (axi_wvalid && axi_wready === 1'b1) begin
                data_done = 1;
            end
            cfg_drive_point();
            if (address_done) begin
                axi_awvalid = 1'b0;
            end
            axi_wvalid = !data_done;
            if (++wait_cycles > 200) begin
                fail($sformatf("AXI write of %h not taken", addr));
                axi_awvalid = 1'b0;
                axi_wvalid = 1'b0;
                return;
            end
        end
        axi_bready = !axi_random || $urandom_range(1);
        wait_cycles = 0;
        forever begin
            cfg_sample_point();
            if (axi_bvalid === 1'b1 && axi_bready) begin
                if (axi_bresp !== 2'b00) begin
                    fail($sformatf("AXI write of %h bresp %b", addr, axi_bresp));
                end
                break;
            end
            cfg_drive_point();
            axi_bready = !axi_random || $urandom_range(1);
            if (++wait_cycles > 200) begin
                fail($sformatf("AXI write of %h has no response", addr));
                break;
            end
        end
        cfg_drive_point();
        axi_bready = 1'b0;
        -> inputs_changed;
    endtask

    task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
        int wait_cycles = 0;
        data = 'x;
        cfg_drive_point();
        axi_arvalid = 1'b1;
        axi_araddr = addr;
        forever begin
            cfg_sample_point();
            if (axi_arready === 1'b1) begin
                break;
            end
            if (++wait_cycles > 200) begin
                fail($sformatf("AXI read of %h not taken", addr));
                cfg_drive_point();
                axi_arvalid = 1'b0;
                return;
            end
        end
        cfg_drive_point();
        axi_arvalid = 1'b0;
        axi_rready = !axi_random || $urandom_range(1);
        wait_cycles = 0;
        forever begin
            cfg_sample_point();
            if (axi_rvalid === 1'b1 && axi_rready) begin
                data = axi_rdata;
                if (axi_rresp !== 2'b00) begin
                    fail($sformatf("AXI read of %h rresp %b", addr, axi_rresp));
                end
                break;
            end
            cfg_drive_point();
            axi_rready = !axi_random || $urandom_range(1);
            if (++wait_cycles > 200) begin
                fail($sformatf("AXI read of %h has no data", addr));
                break;
            end
        end
        cfg_drive_point();
        axi_rready = 1'b0;
        -> inputs_changed;
    endtask

    task automatic expect_register(logic [11:0] addr, logic [31:0] expected, logic [31:0] care = '1);
        logic [31:0] value;
        axi_read(addr, value);
        if ((value & care) !== (expected & care)) begin
            fail($sformatf("register %h reads %h, expected %h (bits %h)", addr, value, expected, care));
        end
    endtask

    // SEQUENCE TASKS
    task automatic wait_core(int cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    function automatic void send(int channel, logic write, logic [28:0] line, logic [255:0] data = '0);
        request_t request;
        request.write = write;
        request.addr = {line, 5'd0};
        request.data = data;
        req_q[channel].push_back(request);
    endfunction

    function automatic logic [255:0] random_line();
        return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic bit channel_idle(int channel);
        bit only_optional = 1'b1;
        foreach (fg_q[channel][index]) begin
            if (!fg_q[channel][index].optional) begin
                only_optional = 1'b0;
            end
        end
        return req_q[channel].size() == 0 && rsp_q[channel].size() == 0 && only_optional
               && order_q[channel].size() == 0 && rd_sched[channel].size() == 0
               && wr_sched[channel].size() == 0 && wr_wait[channel].size() == 0
               && !ctl_req_valid[channel];
    endfunction

    task automatic wait_idle(int limit_cycles, bit [7:0] mask = 8'hFF);
        int cycles = 0;
        bit idle;
        do begin
            wait_core(1);
            idle = 1'b1;
            for (int channel = 0; channel < CHANNELS; channel++) begin
                if (mask[channel]) begin
                    if (!channel_idle(channel)) begin
                        idle = 1'b0;
                    end
                end
            end
            cycles++;
        end while (!idle && cycles < limit_cycles);
        if (!idle) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                if (mask[channel] && !channel_idle(channel)) begin
                    fail($sformatf("ch%0d not idle after %0d cycles: %0d requests, %0d reads, %0d commands, %0d writes",
                                   channel, limit_cycles, req_q[channel].size(), rsp_q[channel].size(),
                                   fg_q[channel].size(), wr_wait[channel].size() + wr_sched[channel].size()));
                end
            end
        end
        wait_core(4);
    endtask

    // Lines written straight into DRAM, with good check bytes, into a group the lane has never seen
    function automatic void preload_group(int channel, logic [28:0] group);
        longint check_key = line_key(channel, check_line_of(group));
        logic [255:0] check_line = dram_get(check_key);
        for (int position = 0; position < 8; position++) begin
            logic [28:0] line = {group[25:0], 3'd0} + position;
            longint key = line_key(channel, line);
            logic [255:0] data = random_line();
            dram[key] = data;
            ref_data[key] = data;
            ref_history.delete(key);
            ref_dflip[key] = '0;
            ref_cflip[key] = '0;
            ref_unknown[key] = 1'b0;
            check_line[32*position +: 32] = encode_line(data);
        end
        dram[check_key] = check_line;
    endfunction

    function automatic void flip_data_bit(int channel, logic [28:0] line, int word, int bit_index);
        longint key = line_key(channel, line);
        logic [255:0] value = dram_get(key);
        logic [255:0] dflip = dflip_of(key);
        value[64*word + bit_index] = ~value[64*word + bit_index];
        dflip[64*word + bit_index] = ~dflip[64*word + bit_index];
        dram[key] = value;
        ref_dflip[key] = dflip;
        if (!ref_data.exists(key)) begin
            ref_data[key] = '0;
        end
    endfunction

    function automatic void flip_check_bit(int channel, logic [28:0] line, int word, int bit_index);
        logic [28:0] group = line >> 3;
        longint check_key = line_key(channel, check_line_of(group));
        longint key = line_key(channel, line);
        logic [255:0] value = dram_get(check_key);
        logic [31:0] cflip = cflip_of(key);
        int position = 32 * line[2:0] + 8 * word + bit_index;
        value[position] = ~value[position];
        cflip[8*word + bit_index] = ~cflip[8*word + bit_index];
        dram[check_key] = value;
        ref_cflip[key] = cflip;
        if (!ref_data.exists(key)) begin
            ref_data[key] = '0;
        end
    endfunction

    // Pattern 0 to 63 flips that data bit, 64 to 71 a check bit, and 72 on the pair of data bits
    // whose columns add up to one even syndrome
    function automatic void inject_pattern(int channel, logic [28:0] line, int word, int pattern);
        if (pattern < 64) begin
            flip_data_bit(channel, line, word, pattern);
        end else if (pattern < 72) begin
            flip_check_bit(channel, line, word, pattern - 64);
        end else begin
            flip_data_bit(channel, line, word, even_pair[pattern - 72][0]);
            flip_data_bit(channel, line, word, even_pair[pattern - 72][1]);
        end
    endfunction

    // Every tracked line against DRAM, after the lanes have written back their dirty check bytes
    task automatic clean_and_check(int limit_cycles = 600);
        logic [31:0] status;
        int cycles = 0;
        int compared = 0;
        wait_idle(2000);
        axi_write(REG_CTRL, {30'd0, 1'b1, patrol_reg});
        do begin
            axi_read(REG_STATUS, status);
            cycles += 8;
        end while (status[7:0] != 8'hFF && cycles < limit_cycles);
        if (status[7:0] != 8'hFF) begin
            fail($sformatf("STATUS.CLEAN_DONE %h after %0d cycles of CLEAN", status[7:0], limit_cycles));
        end
        wait_idle(400);
        axi_write(REG_CTRL, {30'd0, 1'b0, patrol_reg});
        foreach (ref_data[key]) begin
            int channel = int'(key >> 32);
            logic [28:0] line = key[28:0];
            logic [255:0] check_line = dram_get(line_key(channel, check_line_of(line >> 3)));
            logic [31:0] expected_check = encode_line(ref_data[key]) ^ cflip_of(key);
            if (unknown_of(key)) begin
                continue;
            end
            compared++;
            if (dram_get(key) !== (ref_data[key] ^ dflip_of(key))) begin
                fail($sformatf("ch%0d DRAM line %h holds %h, expected %h", channel, line, dram_get(key),
                               ref_data[key] ^ dflip_of(key)));
            end
            if (check_line[32*line[2:0] +: 32] !== expected_check) begin
                fail($sformatf("ch%0d DRAM check bytes of line %h are %h, expected %h", channel, line,
                               check_line[32*line[2:0] +: 32], expected_check));
            end
        end
        dirty_line.delete();
        note($sformatf("DRAM compared on %0d lines", compared));
    endtask

    task automatic check_counters();
        logic [31:0] value;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            axi_read(REG_CE_COUNT + 4 * channel, value);
            if (value < exp_ce_min[channel] || value > exp_ce_max[channel]) begin
                fail($sformatf("CE_COUNT%0d is %0d, expected %0d to %0d", channel, value,
                               exp_ce_min[channel], exp_ce_max[channel]));
            end
            axi_read(REG_UE_COUNT + 4 * channel, value);
            if (value < exp_ue_min[channel] || value > exp_ue_max[channel]) begin
                fail($sformatf("UE_COUNT%0d is %0d, expected %0d to %0d", channel, value,
                               exp_ue_min[channel], exp_ue_max[channel]));
            end
            if (exp_ce_max[channel] != 0) begin
                axi_write(REG_CE_COUNT + 4 * channel, 32'd0);
            end
            if (exp_ue_max[channel] != 0) begin
                axi_write(REG_UE_COUNT + 4 * channel, 32'd0);
            end
            exp_ce_min[channel] = 0;
            exp_ce_max[channel] = 0;
            exp_ue_min[channel] = 0;
            exp_ue_max[channel] = 0;
        end
    endtask

    // RESETS
    // Reads still outstanding may be answered with ERROR, commands not yet issued may never appear,
    // and lines written since the last clean lose their check bytes with the lane's cache.
    function automatic void forget_channel(int channel, bit core);
        foreach (rsp_q[channel][index]) begin
            if (!rsp_q[channel][index].may_error && !rsp_q[channel][index].must_error
                && !rsp_q[channel][index].unchecked) begin
                exp_ce_min[channel] -= rsp_q[channel][index].ce_words;
                exp_ue_min[channel] -= rsp_q[channel][index].ue_words;
            end
            rsp_q[channel][index].may_error = 1'b1;
        end
        foreach (fg_q[channel][index]) begin
            fg_q[channel][index].optional = 1'b1;
            if (fg_q[channel][index].write) begin
                fg_q[channel][index].dropped = !core;
                ref_unknown[line_key(channel, fg_q[channel][index].line)] = 1'b1;
            end
        end
        foreach (wr_sched[channel][index]) begin
            ref_unknown[line_key(channel, wr_sched[channel][index].line)] = 1'b1;
        end
        foreach (wr_wait[channel][index]) begin
            wr_wait[channel][index].tolerant = 1'b1;
            ref_unknown[line_key(channel, wr_wait[channel][index].line)] = 1'b1;
        end
        foreach (dirty_line[key]) begin
            if (int'(key >> 32) == channel) begin
                ref_unknown[key] = 1'b1;
            end
        end
        pending_fill_group[channel] = -1;
        fill_ahead[channel] = 1'b0;
    endfunction

    task automatic reset_core(int cycles);
        real release_ns;
        note("core reset asserted");
        core_in_reset = 1'b1;
        core_reset_ns = $realtime;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            quiet_from[channel] = $realtime + 6 * core_period;
            quiet_until[channel] = 1.0e12;
            forget_channel(channel, 1'b1);
        end
        rst_core_n = 1'b0;
        -> inputs_changed;
        // The lane's write buffer is emptied, so writes not yet answered get fully masked data
        for (int channel = 0; channel < CHANNELS; channel++) begin
            tolerant_until[channel] = $realtime + 10 * core_period;
            disturbed_from[channel] = $realtime;
            disturbed_until[channel] = $realtime + 6 * core_period;
            foreach (wr_sched[channel][index]) begin
                wr_sched[channel][index].kind = CMD_DROPPED;
            end
        end
        wait_core(6);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            forget_channel(channel, 1'b1);
            foreach (wr_sched[channel][index]) begin
                wr_sched[channel][index].kind = CMD_DROPPED;
            end
            rsp_q[channel].delete();
            fg_q[channel].delete();
        end
        scr_expect.delete();
        scr_expect_channel.delete();
        scr_active.delete();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            range_first[channel].delete();
            range_last[channel].delete();
            exp_ce_min[channel] = 0;
            exp_ce_max[channel] = 0;
            exp_ue_min[channel] = 0;
            exp_ue_max[channel] = 0;
        end
        wait_core(cycles - 7);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            first_access(channel, $realtime + core_period - 0.01);
        end
        wait_core(1);
        rst_core_n = 1'b1;
        -> inputs_changed;
        release_ns = $realtime;
        core_in_reset = 1'b0;
        chan_ready_model = 8'h00;
        wrlat_now = 8;
        drain_now = 256;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            quiet_until[channel] = release_ns + drain_now * core_period;
        end
        note("core reset released");
    endtask

    task automatic reset_dfi(int channel, int dfi_cycles);
        real release_ns;
        note($sformatf("DFI reset of channel %0d asserted", channel));
        quiet_from[channel] = $realtime + 6 * DFI_PERIOD + 4 * core_period;
        quiet_until[channel] = 1.0e12;
        @(negedge clk_dfi[channel]);
        dfi_hold[channel] = 1'b1;
        rst_dfi_n[channel] = 1'b0;
        -> inputs_changed;
        disturbed_from[channel] = $realtime;
        disturbed_until[channel] = 1.0e12;
        forget_channel(channel, 1'b0);
        foreach (scr_expect_channel[index]) begin
            if (scr_expect_channel[index] == channel) begin
                scr_expect[index] = 8;
            end
        end
        repeat (dfi_cycles - 1) @(negedge clk_dfi[channel]);
        first_access(channel, $realtime + DFI_PERIOD);
        @(negedge clk_dfi[channel]);
        rst_dfi_n[channel] = 1'b1;
        -> inputs_changed;
        release_ns = $realtime;
        disturbed_until[channel] = release_ns;
        forget_channel(channel, 1'b0);
        chan_ready_model[channel] = 1'b0;
        quiet_until[channel] = release_ns + drain_now * core_period;
        // An orphan wrcmd and read burst in the first cycle after the release, then the queue
        orphan_tolerant[channel] = 1'b1;
        orphan_wrcmd_edge[channel] = edge_floor(channel, $realtime) + 1;
        orphan_read_edge[channel] = edge_floor(channel, $realtime) + 1;
        foreach (wr_sched[channel][index]) begin
            wr_sched[channel][index].kind = CMD_DROPPED;
        end
        dfi_resume(channel, edge_floor(channel, $realtime) + 8);
        note($sformatf("DFI reset of channel %0d released", channel));
    endtask

    // Requests offered from the first core cycle after a reset ends: a read of a line never
    // written, then a write and a read of another line
    function automatic void first_access(int channel, real not_before);
        logic [28:0] line = hot_base(channel) + 29'h100 + channel;
        req_not_before[channel] = not_before;
        send(channel, 1'b0, hot_base(channel) + 29'h300);
        send(channel, 1'b1, line, random_line());
        send(channel, 1'b0, line);
    endfunction

    // CONFIGURATION
    task automatic configure();
        axi_write(REG_CHECK_BASE_LO, CHECK_BASE[31:0]);
        axi_write(REG_CHECK_BASE_HI, {30'd0, CHECK_BASE[33:32]});
        axi_write(REG_CHAN_READY, 32'hFF);
        chan_ready_model = 8'hFF;
    endtask

    task automatic wait_ready(int limit_cycles = 600);
        logic [31:0] status;
        int cycles = 0;
        do begin
            axi_read(REG_STATUS, status);
            cycles += 8;
        end while (status[15:8] != 8'h00 && cycles < limit_cycles);
        if (status[15:8] != 8'h00) begin
            fail($sformatf("STATUS.CHAN_BUSY %h long after reset", status[15:8]));
        end
    endtask

    // Outputs are judged from 8 core cycles after the power-on reset is applied. Until every
    // two-flop reset synchronizer has clocked it through, the logic keeps its start state,
    // which gate-level runs fill with ones or random values. Two edges of the slowest DFI
    // clock, plus its phase, take under 5 core cycles.
    task automatic power_on();
        rst_core_n = 1'b0;
        -> inputs_changed;
        core_in_reset = 1'b1;
        judge_from = $realtime + 8 * core_period;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            rst_dfi_n[channel] = 1'b0;
            -> inputs_changed;
            quiet_from[channel] = 0.0;
            quiet_until[channel] = 1.0e12;
        end
        wait_core(12);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            rst_dfi_n[channel] = 1'b1;
            -> inputs_changed;
        end
        wait_core(12);
        rst_core_n = 1'b1;
        -> inputs_changed;
        core_in_reset = 1'b0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            quiet_until[channel] = $realtime + 256 * core_period;
        end
    endtask

    task automatic init_state();
        errors = 0;
        next_id = 0;
        worst_hit_latency = 0.0;
        hit_reads = 0;
        measure_window = 1'b0;
        patrol_on = 1'b0;
        patrol_reg = 1'b0;
        patrol_lines = 0;
        scrub_cancel_expected = 1'b0;
        chan_ready_model = 8'h00;
        wrlat_now = 8;
        wrlat_old = 8;
        wrlat_changing = 1'b0;
        log_bursts = 1'b0;
        drain_now = 256;
        judge_from = 1.0e12;
        models_paused = 1'b0;
        check_fill_order = 1'b1;
        scr_taken = 1'b0;
        scr_not_before = 0.0;
        scr_dones = 0;
        axi_random = 1'b0;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        scan_cap_en = 2'b00;
        scan_in = '0;
        scr_req_valid = 1'b0;
        scr_req_channel = '0;
        scr_req_addr = '0;
        scr_req_lines = '0;
        axi_awvalid = 1'b0;
        axi_awaddr = '0;
        axi_wvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_bready = 1'b0;
        axi_arvalid = 1'b0;
        axi_araddr = '0;
        axi_rready = 1'b0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            lat_exact[channel] = 1'b0;
            read_limit[channel] = READ_LOOP;
            write_limit[channel] = WRITE_LOOP;
            read_offset[channel] = 16 + $urandom_range(10);
            cmd_ready_pct[channel] = 100;
            cmd_limit[channel] = -1;
            cmd_at_once[channel] = 1'b0;
            rsp_ready_pct[channel] = 100;
            rsp_hold[channel] = 1'b0;
            req_valid_pct[channel] = 100;
            req_not_before[channel] = 0.0;
            req_taken[channel] = 1'b0;
            rd_beat[channel] = 0;
            last_slot[channel] = -100;
            lat_fraction[channel] = 0.5;
            dfi_hold[channel] = 1'b0;
            orphan_read_edge[channel] = -100;
            orphan_wrcmd_edge[channel] = -100;
            orphan_tolerant[channel] = 1'b0;
            pending_fill_group[channel] = -1;
            fill_ahead[channel] = 1'b0;
            rsp_seen[channel] = 1'b0;
            exp_ce_min[channel] = 0;
            exp_ce_max[channel] = 0;
            exp_ue_min[channel] = 0;
            exp_ue_max[channel] = 0;
            responses[channel] = 0;
            requests_taken[channel] = 0;
            req_stalls[channel] = 0;
            commands[channel] = 0;
            window_beats[channel] = 0;
            wrlat_switched[channel] = 1'b0;
            disturbed_from[channel] = 1.0e12;
            disturbed_until[channel] = 0.0;
            tolerant_until[channel] = 0.0;
            writeback_group[channel] = -1;
            port_idle_ns[channel] = 0.0;
            last_command[channel].check = 1'b0;
            last_command[channel].write = 1'b0;
            last_command[channel].line = '0;
            ctl_req_valid[channel] = 1'b0;
            ctl_req_write[channel] = 1'b0;
            ctl_req_addr[channel] = '0;
            ctl_req_data[channel] = '0;
            ctl_rsp_ready[channel] = 1'b0;
            ctl_cmd_ready[channel] = 1'b0;
            dfi_rddata[channel] = '0;
            dfi_rddata_valid[channel] = 1'b0;
            dfi_wrcmd[channel] = 1'b0;
        end
    endtask

    // TRAFFIC
    // Hot groups take most requests, so most reads hit; every cold_every-th request goes to a cold group.
    function automatic void mixed_traffic(int channel, int count, logic [28:0] hot_line, int hot_groups,
                                          logic [28:0] cold_line, int cold_groups, int cold_every,
                                          int read_pct);
        int cold_next = 0;
        for (int index = 0; index < count; index++) begin
            logic [28:0] line;
            bit write = $urandom_range(99) >= read_pct;
            if (cold_every > 0 && index % cold_every == cold_every - 1) begin
                line = cold_line + 8 * (cold_next % cold_groups) + $urandom_range(7);
                cold_next++;
            end else begin
                line = hot_line + $urandom_range(8 * hot_groups - 1);
            end
            send(channel, write, line, random_line());
        end
    endfunction

    function automatic void set_latencies(bit exact, int read_cycles = READ_LOOP, int write_cycles = WRITE_LOOP);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            lat_exact[channel] = exact;
            read_limit[channel] = read_cycles;
            write_limit[channel] = write_cycles;
            if (exact) begin
                read_offset[channel] = $rtoi((read_cycles - write_cycles) * core_period / DFI_PERIOD + 0.5);
            end else begin
                read_offset[channel] = 16 + $urandom_range(10);
            end
        end
    endfunction

    function automatic void scrub(int channel, logic [28:0] first, int lines);
        scrub_t command;
        command.channel = channel;
        command.addr = {first, 5'd0};
        command.lines = lines;
        scr_q.push_back(command);
    endfunction

    task automatic wait_scrubs(int limit_cycles);
        int cycles = 0;
        while ((scr_q.size() != 0 || scr_expect.size() != 0 || scr_req_valid) && cycles < limit_cycles) begin
            wait_core(1);
            cycles++;
        end
        if (scr_expect.size() != 0 || scr_q.size() != 0) begin
            fail($sformatf("%0d scrub commands not done after %0d cycles", scr_expect.size() + scr_q.size(),
                           limit_cycles));
        end
    endtask

    task automatic expect_log(bit valid, bit overflow, logic [1:0] status, int channel, bit source,
                              int word, logic [7:0] syndrome, logic [28:0] line);
        logic [31:0] value;
        axi_read(REG_LOG_STATUS, value);
        if (value[0] !== valid || value[1] !== overflow) begin
            fail($sformatf("LOG_STATUS %h: VALID %b OVERFLOW %b, expected %b %b", value, value[0],
                           value[1], valid, overflow));
        end
        if (valid && (value[3:2] !== status || value[6:4] !== channel[2:0] || value[7] !== source
                      || value[9:8] !== word[1:0] || value[23:16] !== syndrome)) begin
            fail($sformatf("LOG_STATUS %h, expected status %0d channel %0d source %0d word %0d syndrome %h",
                           value, status, channel, source, word, syndrome));
        end
        if (valid) begin
            logic [33:0] addr = {line, 5'd0};
            expect_register(REG_LOG_ADDR_LO, {addr[31:5], 5'd0});
            expect_register(REG_LOG_ADDR_HI, {30'd0, addr[33:32]});
        end
    endtask

    // Each line of a command is read once, and each group it touches has its check line read once
    function automatic void scrubbed_once(int channel, logic [28:0] first, int lines);
        for (int offset = -2; offset < lines + 2; offset++) begin
            int expected = (offset >= 0 && offset < lines) ? 1 : 0;
            int seen = scrub_reads_of(line_key(channel, first + offset));
            if (seen != expected) begin
                fail($sformatf("ch%0d line %h scrubbed %0d times, expected %0d", channel, first + offset,
                               seen, expected));
            end
        end
        for (logic [28:0] group = first >> 3; group <= (first + lines - 1) >> 3; group++) begin
            longint key = line_key(channel, group);
            int seen = 0;
            if (scrub_check_reads.exists(key)) begin
                seen = scrub_check_reads[key];
            end
            if (seen != 1) begin
                fail($sformatf("ch%0d check line of group %h read %0d times by the scrub, expected once",
                               channel, group, seen));
            end
        end
    endfunction

    task automatic expect_irq(logic expected);
        cfg_sample_point();
        if (irq !== expected) begin
            fail($sformatf("irq is %b, expected %b", irq, expected));
        end
    endtask

    function automatic void preload_groups(int channel, logic [28:0] first_group, int groups);
        for (int group = 0; group < groups; group++) begin
            preload_group(channel, first_group + group);
        end
    endfunction

    // Hot data of channel n sits at a line of its own, so runs never share groups by accident
    function automatic logic [28:0] hot_base(int channel);
        return 29'h0001_0000 + 29'h0000_1000 * channel;
    endfunction

    // TESTS
    // Warm-up with cold groups, then a steady stream of hits in a fixed pattern of five requests,
    // then cold groups again. The steady stream gives every slot the same read and write mix, so a
    // window of a multiple of ten DFI cycles counts whole beats, although read data follows its
    // command later than write data does.
    task automatic test_workload();
        int  window_cycles = 600;
        int  warm_requests = 120;
        int  steady_requests = 420;
        real total_bytes = 0.0;
        bit  pattern [5] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
        configure();
        wait_ready();
        set_latencies(1'b1);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            send(channel, 1'b0, hot_base(channel));
            send(channel, 1'b0, hot_base(channel) + 8);
            mixed_traffic(channel, warm_requests - 2, hot_base(channel), 2, hot_base(channel) + 29'h200, 12, 16, 60);
            for (int index = 0; index < steady_requests; index++) begin
                send(channel, pattern[index % 5], hot_base(channel) + $urandom_range(15), random_line());
            end
            mixed_traffic(channel, 40, hot_base(channel), 2, hot_base(channel) + 29'h200, 12, 8, 60);
        end
        measure_window = 1'b1;
        window_start = 1.0e12;
        window_end = 1.0e12;
        begin
            bit steady;
            do begin
                wait_core(1);
                steady = 1'b1;
                for (int channel = 0; channel < CHANNELS; channel++) begin
                    if (requests_taken[channel] < warm_requests + 40) begin
                        steady = 1'b0;
                    end
                end
            end while (!steady);
        end
        window_start = $realtime + 40 * DFI_PERIOD;
        window_end = window_start + window_cycles * DFI_PERIOD;
        #(window_end - $realtime + 2 * DFI_PERIOD);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            total_bytes += 16.0 * window_beats[channel];
            if (window_beats[channel] != window_cycles) begin
                note($sformatf("ch%0d carried data in %0d beats over %0d DFI cycles", channel,
                               window_beats[channel], window_cycles));
            end
            if (requests_taken[channel] >= warm_requests + steady_requests) begin
                fail($sformatf("ch%0d steady stream ended inside the window", channel));
            end
        end
        $display("FIGURE throughput_gbps %0.2f", total_bytes / (window_cycles * DFI_PERIOD));
        wait_idle(3000);
        measure_window = 1'b0;
        if (hit_reads == 0) begin
            fail("no read hit measured");
        end
        $display("FIGURE hit_latency_cycles %0.2f", worst_hit_latency);
        note($sformatf("%0d hit reads measured", hit_reads));
        check_counters();
        clean_and_check();
    endtask

    task automatic test_ready_random();
        configure();
        wait_ready();
        axi_random = 1'b1;
        set_latencies(1'b0);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            logic [28:0] line = hot_base(channel) + 29'h40;
            cmd_ready_pct[channel] = 55 + 5 * channel;
            rsp_ready_pct[channel] = 50 + 5 * channel;
            req_valid_pct[channel] = 60 + 5 * channel;
            // a write then a read of one line, and a read then a write
            send(channel, 1'b1, line, random_line());
            send(channel, 1'b0, line);
            send(channel, 1'b0, line + 1);
            send(channel, 1'b1, line + 1, random_line());
            send(channel, 1'b0, line + 1);
            mixed_traffic(channel, 150, hot_base(channel), 3, hot_base(channel) + 29'h200, 6, 9, 55);
        end
        preload_groups(2, 29'h0004_0000 >> 3, 2);
        preload_groups(6, 29'h0004_0000 >> 3, 2);
        scrub(2, 29'h0004_0000, 16);
        scrub(6, 29'h0004_0000, 16);
        fork
            wait_idle(4000);
            wait_scrubs(4000);
            repeat (12) begin
                expect_register(REG_ID, ID_VALUE);
                expect_register(REG_CHAN_READY, 32'hFF);
            end
        join
        axi_random = 1'b0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            cmd_ready_pct[channel] = 100;
            rsp_ready_pct[channel] = 100;
            req_valid_pct[channel] = 100;
        end
        check_counters();
        clean_and_check();
    endtask

    task automatic test_backpressure();
        bit running = 1'b1;
        configure();
        wait_ready();
        set_latencies(1'b1);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            send(channel, 1'b0, hot_base(channel));
            send(channel, 1'b0, hot_base(channel) + 8);
            mixed_traffic(channel, 260, hot_base(channel), 2, hot_base(channel) + 29'h200, 4, 24, 100);
        end
        wait_core(120);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            fork
                automatic int index = channel;
                begin
                    wait_core(7 * index);
                    while (running) begin
                        rsp_hold[index] = 1'b1;
                        wait_core(40 + $urandom_range(24));
                        rsp_hold[index] = 1'b0;
                        wait_core(16 + $urandom_range(24));
                    end
                end
            join_none
        end
        wait_idle(5000);
        running = 1'b0;
        wait_core(100);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (req_stalls[channel] == 0) begin
                fail($sformatf("ch%0d never held a request back under response back-pressure", channel));
            end
        end
        check_counters();
    endtask

    task automatic test_reset_core();
        logic [31:0] value;
        set_latencies(1'b0);
        configure();
        wait_ready();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            mixed_traffic(channel, 60, hot_base(channel), 2, hot_base(channel) + 29'h200, 4, 8, 50);
        end
        clean_and_check();
        // mid-traffic reset with reads and writes in flight and a scrub running
        for (int channel = 0; channel < CHANNELS; channel++) begin
            mixed_traffic(channel, 160, hot_base(channel), 2, hot_base(channel) + 29'h200, 4, 8, 50);
        end
        preload_groups(4, 29'h0004_0000 >> 3, 8);
        scrub(4, 29'h0004_0000, 64);
        wait_core(150);
        // requests already offered stay on their links through the reset
        for (int channel = 0; channel < CHANNELS; channel++) begin
            req_q[channel].delete();
        end
        scr_q.delete();
        reset_core(16);
        // a register read in the first clk_cfg cycle after the release
        expect_register(REG_ID, ID_VALUE);
        expect_register(REG_CHAN_READY, 32'h00);
        expect_register(REG_STATUS, 32'h0000_FF00, 32'h0000_FF00);
        expect_register(REG_IRQ_STATUS, 32'h0);
        expect_register(REG_CE_COUNT + 4 * 4, 32'h0);
        expect_register(REG_LOG_STATUS, 32'h0);
        axi_write(REG_CHECK_BASE_LO, CHECK_BASE[31:0]);
        axi_write(REG_CHECK_BASE_HI, {30'd0, CHECK_BASE[33:32]});
        // a planned reset: software sets CHAN_READY at once, but channel 7 is left clear
        axi_write(REG_CHAN_READY, 32'h7F);
        chan_ready_model = 8'h7F;
        wait_idle(2000);
        axi_write(REG_CHAN_READY, 32'hFF);
        chan_ready_model = 8'hFF;
        send(7, 1'b0, hot_base(7) + 29'h300);
        send(7, 1'b0, hot_base(7) + 29'h107);
        wait_idle(1000);
        check_counters();
        clean_and_check();
    endtask

    task automatic test_reset_dfi();
        int channel = 3;
        set_latencies(1'b0);
        configure();
        wait_ready();
        axi_write(REG_DRAIN, 160);
        drain_now = 160;
        for (int index = 0; index < CHANNELS; index++) begin
            mixed_traffic(index, 60, hot_base(index), 2, hot_base(index) + 29'h200, 4, 8, 50);
        end
        clean_and_check();
        for (int index = 0; index < CHANNELS; index++) begin
            mixed_traffic(index, 160, hot_base(index), 2, hot_base(index) + 29'h200, 4, 8, 50);
        end
        preload_groups(channel, 29'h0004_0000 >> 3, 16);
        scrub(channel, 29'h0004_0000, 128);
        wait_core(150);
        req_q[channel].delete();
        reset_dfi(channel, 12);
        expect_register(REG_CHAN_READY, 32'hFF & ~(32'h1 << channel));
        expect_register(REG_STATUS, 32'h1 << (8 + channel), 32'h1 << (8 + channel));
        expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_CHAN_RESET, 32'h1 << IRQ_CHAN_RESET);
        wait_idle(3000);
        wait_scrubs(2000);
        axi_write(REG_IRQ_STATUS, 32'h1F);
        axi_write(REG_CHAN_READY, 32'hFF);
        chan_ready_model = 8'hFF;
        send(channel, 1'b0, hot_base(channel) + 29'h300);
        send(channel, 1'b0, hot_base(channel) + 29'h100 + channel);
        wait_idle(1000);
        expect_register(REG_IRQ_STATUS, 32'h0);
        check_counters();
        clean_and_check();
    endtask

    task automatic test_collisions();
        logic [28:0] trial_line [CHANNELS];
        configure();
        wait_ready();
        set_latencies(1'b0);

        // DR-1: a read in flight and then a write of its line, on a cached and an uncached group
        for (int channel = 0; channel < CHANNELS; channel++) begin
            logic [28:0] line = hot_base(channel) + 3;
            preload_groups(channel, hot_base(channel) >> 3, 4);
            send(channel, 1'b0, line);
        end
        wait_idle(1000);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            logic [28:0] hit_line = hot_base(channel) + 3;
            logic [28:0] miss_line = hot_base(channel) + 8 * (1 + channel % 3) + 5;
            send(channel, 1'b0, hit_line);
            send(channel, 1'b1, hit_line, random_line());
            send(channel, 1'b0, hit_line);
            send(channel, 1'b0, miss_line);
            send(channel, 1'b1, miss_line, random_line());
            send(channel, 1'b0, miss_line);
            send(channel, 1'b1, hit_line + 1, random_line());
            send(channel, 1'b0, hit_line + 1);
        end
        wait_idle(1500);

        // DR-3: scrub of a group whose check line is dirty, under writes that evict it
        note("DR-3 scrub of a dirty group under evicting writes");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            logic [28:0] group_line = 29'h0004_0000 + 29'h100 * channel;
            preload_groups(channel, group_line >> 3, 1);
            send(channel, 1'b1, group_line + 2, random_line());
        end
        wait_idle(1000);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            scrub(channel, 29'h0004_0000 + 29'h100 * channel, 8);
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            req_not_before[channel] = $realtime + (channel % 4) * 12 * core_period;
            for (int group = 0; group < 10; group++) begin
                send(channel, 1'b1, 29'h0004_0040 + 29'h100 * channel + 8 * group + channel % 8, random_line());
            end
        end
        wait_idle(2000);
        wait_scrubs(2000);

        // DR-4: foreground write against the scrub write-back of its line, swept over the cycle
        note("DR-4 foreground write against scrub write-back");
        scrub_cancel_expected = 1'b1;
        for (int round = 0; round < 4; round++) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                trial_line[channel] = 29'h0006_0000 + 29'h100 * channel + 8 * round + 1;
                preload_groups(channel, trial_line[channel] >> 3, 1);
                flip_data_bit(channel, trial_line[channel], 1, 13 + round);
                scrub(channel, trial_line[channel], 1);
            end
            // the forks are waited for inside a process of their own, which has no other children
            fork
                begin
                    for (int channel = 0; channel < CHANNELS; channel++) begin
                        fork
                            automatic int index = channel;
                            automatic int offset = 2 + round * CHANNELS + index;
                            automatic longint key = line_key(index, trial_line[index]);
                            begin
                                int cycles = 0;
                                while (!scrub_read_ns.exists(key) && cycles < 1500) begin
                                    wait_core(1);
                                    cycles++;
                                end
                                if (!scrub_read_ns.exists(key)) begin
                                    fail($sformatf("ch%0d no scrub read of line %h", index, trial_line[index]));
                                end else begin
                                    req_not_before[index] = scrub_read_ns[key] + offset * core_period;
                                    send(index, 1'b1, trial_line[index], random_line());
                                end
                            end
                        join_none
                    end
                    wait fork;
                end
            join
            wait_idle(2000);
            wait_scrubs(2000);
            // a cancelled line is not counted; one whose write-back went out first is
            begin
                string outcome = "";
                for (int channel = 0; channel < CHANNELS; channel++) begin
                    longint key = line_key(channel, trial_line[channel]);
                    bit written_back = scrub_writes.exists(key) && scrub_writes[key] > 0;
                    if (!written_back) begin
                        exp_ce_min[channel]--;
                        exp_ce_max[channel]--;
                    end
                    outcome = {outcome, $sformatf(" %0d:%s", 2 + round * CHANNELS + channel,
                                                  written_back ? "kept" : "cancelled")};
                end
                note({"DR-4 offsets:", outcome});
            end
        end
        scrub_cancel_expected = 1'b0;
        check_counters();
        clean_and_check();
    endtask

    task automatic test_errors();
        logic [28:0] group [CHANNELS];
        logic [28:0] first;
        configure();
        wait_ready();
        set_latencies(1'b0);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            group[channel] = (29'h0005_0000 + 29'h100 * channel) >> 3;
            preload_groups(channel, group[channel], 2);
        end

        // Every error is in DRAM before the lane first reads its group, so the cached check bytes
        // carry the check-bit errors too
        for (int channel = 0; channel < CHANNELS; channel++) begin
            logic [28:0] line = {group[channel][25:0], 3'd0};
            flip_data_bit(channel, line + 1, 0, 0);
            flip_data_bit(channel, line + 1, 1, 63);
            flip_data_bit(channel, line + 1, 2, 17);
            flip_data_bit(channel, line + 1, 3, 56);
            flip_check_bit(channel, line + 2, 1, 4);
            flip_data_bit(channel, line + 3, 0, 3);
            flip_data_bit(channel, line + 3, 0, 9);
            flip_data_bit(channel, line + 3, 3, 60);
            flip_data_bit(channel, line + 4, 1, 5);
            flip_data_bit(channel, line + 4, 1, 6);
            flip_data_bit(channel, line + 4, 2, 7);
            flip_check_bit(channel, line + 4, 2, 2);
            flip_check_bit(channel, line + 6, 0, 7);
            flip_check_bit(channel, line + 6, 3, 0);
            flip_data_bit(channel, line + 7, 2, 1);
            flip_data_bit(channel, line + 7, 2, 2);
            flip_data_bit(channel, line + 7, 2, 3);
            flip_data_bit(channel, line + 8, 0, 40);
            flip_data_bit(channel, line + 9, 3, 30);
            flip_data_bit(channel, line + 9, 3, 31);
        end

        // one corrected word, alone, so the log holds it
        first = {group[3][25:0], 3'd0};
        flip_data_bit(3, first, 2, 37);
        send(3, 1'b0, first);
        wait_idle(1000);
        expect_log(1'b1, 1'b0, ST_CORRECTED, 3, 1'b0, 2, columns[37], first);
        expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_CE);

        // error lines read on every channel in the same cycles, then again from the cache
        for (int pass = 0; pass < 2; pass++) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                for (int position = 1; position < 8; position++) begin
                    send(channel, 1'b0, {group[channel][25:0], 3'd0} + position);
                end
            end
        end
        wait_idle(2000);
        expect_log(1'b1, 1'b1, ST_CORRECTED, 3, 1'b0, 2, columns[37], first);
        expect_register(REG_IRQ_STATUS, (32'h1 << IRQ_CE) | (32'h1 << IRQ_UE) | (32'h1 << IRQ_LOG_OVERFLOW));
        check_counters();

        // a cleared log takes the next line, an uncorrectable one, and keeps it
        axi_write(REG_LOG_STATUS, 32'h1);
        expect_log(1'b0, 1'b0, 0, 0, 0, 0, 0, 0);
        send(6, 1'b0, {group[6][25:0], 3'd0} + 9);
        wait_idle(1000);
        expect_log(1'b1, 1'b0, ST_UNCORRECTABLE, 6, 1'b0, 3,
                   columns[30] ^ columns[31], {group[6][25:0], 3'd0} + 9);
        send(1, 1'b0, {group[1][25:0], 3'd0} + 8);
        // an error in the last word alone still counts
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (channel != 6) begin
                send(channel, 1'b0, {group[channel][25:0], 3'd0} + 9);
            end
        end
        wait_idle(1000);
        expect_log(1'b1, 1'b1, ST_UNCORRECTABLE, 6, 1'b0, 3,
                   columns[30] ^ columns[31], {group[6][25:0], 3'd0} + 9);

        // interrupt line and W1C
        expect_irq(1'b0);
        axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_UE);
        expect_irq(1'b1);
        axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_UE);
        expect_register(REG_IRQ_STATUS, (32'h1 << IRQ_CE) | (32'h1 << IRQ_LOG_OVERFLOW));
        expect_irq(1'b0);
        axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_LOG_OVERFLOW);
        expect_irq(1'b1);
        axi_write(REG_IRQ_STATUS, 32'h1F);
        expect_irq(1'b0);
        expect_register(REG_IRQ_STATUS, 32'h0);
        axi_write(REG_IRQ_ENABLE, 32'h0);
        check_counters();

        // Every pattern in every word of every lane. A double error leaves an even syndrome one bit
        // from some column, which a decoder that drops one syndrome bit would take for a single error.
        note("every error pattern in every word");
        for (int channel = 0; channel < CHANNELS; channel++) begin
            first = 29'h0005_8000 + 29'h100 * channel;
            preload_groups(channel, first >> 3, (PATTERNS + 7) / 8);
            for (int offset = 0; offset < PATTERNS; offset++) begin
                for (int word = 0; word < 4; word++) begin
                    inject_pattern(channel, first + offset, word, (offset + 50 * word + 7 * channel) % PATTERNS);
                end
                send(channel, 1'b0, first + offset);
            end
        end
        wait_idle(3000);

        // The scrub pipe sees every pattern too, a quarter from each of four channels at once.
        // Channel n's patterns are rotated by 7n, so its quarter from pattern 50n starts at line 43n.
        for (int channel = 0; channel < 4; channel++) begin
            scrub(channel, 29'h0005_8000 + 29'h100 * channel + 43 * channel, channel == 3 ? PATTERNS - 150 : 50);
        end
        wait_scrubs(3000);
        wait_idle(1000);
        check_counters();
        clean_and_check();
    endtask

    task automatic test_scrub();
        logic [28:0] group_line = 29'h0004_0000;
        logic [28:0] line_a = group_line + 1;
        logic [28:0] span_line = 29'h0005_0000;
        logic [28:0] pair_line = 29'h0006_0000;
        logic [28:0] gap_line = 29'h0007_0000;
        logic [31:0] value;
        real scrub_times [$];
        configure();
        wait_ready();
        set_latencies(1'b0);

        // windows from a group boundary
        preload_groups(7, span_line >> 3, 8);
        scrub(7, span_line, 64);

        // one line with a corrected and an uncorrectable word, a check-bit error, a data-bit error
        preload_groups(2, group_line >> 3, 1);
        flip_data_bit(2, line_a, 0, 11);
        flip_data_bit(2, line_a, 1, 20);
        flip_data_bit(2, line_a, 1, 21);
        flip_check_bit(2, group_line + 4, 3, 6);
        flip_data_bit(2, group_line + 6, 2, 50);
        scrub(2, group_line, 8);

        // windows split at 56 lines from the start, and a command of zero lines
        preload_groups(5, span_line >> 3, 13);
        scrub(5, span_line + 4, 70);
        scrub(5, span_line + 100, 0);

        // two commands for one channel
        preload_groups(0, pair_line >> 3, 3);
        scrub(0, pair_line, 16);
        scrub(0, pair_line + 16, 8);
        wait_scrubs(3000);
        wait_idle(1000);
        scrubbed_once(5, span_line + 4, 70);
        scrubbed_once(7, span_line, 64);
        if (scrub_writes.exists(line_key(2, group_line + 4))) begin
            fail("ch2 line with only a check-bit error was written back instead of merged");
        end
        if (!scrub_reads.exists(line_key(5, span_line + 100))
            || scrub_writes.exists(line_key(5, span_line + 100))) begin
            fail("ch5 scrub of zero lines did not read exactly its line");
        end
        if (scr_accept_ns.size() >= 6 && scr_done_ns.size() >= 6) begin
            // acceptance order: ch7, ch2, ch5, ch5, ch0, ch0; the second ch0 command waits for the first
            real first_done = 0.0;
            int dones = 0;
            foreach (scr_done_ns[index]) begin
                dones++;
            end
            if (scr_accept_ns[5] < scr_done_ns[0]) begin
                fail("second scrub command of channel 0 accepted before any command was done");
            end
        end

        // the uncorrectable word stays, its check byte too, and a foreground read still sees it
        clean_and_check();
        send(2, 1'b0, line_a);
        wait_idle(1000);
        check_counters();

        // SCRUB_GAP under foreground load, so lines reach staging slower than they are decoded
        axi_write(REG_SCRUB_GAP, 24);
        for (int channel = 0; channel < 2; channel++) begin
            preload_groups(channel, gap_line >> 3, 2);
            send(channel, 1'b0, hot_base(channel));
        end
        wait_idle(500);
        for (int channel = 0; channel < 2; channel++) begin
            mixed_traffic(channel, 90, hot_base(channel), 1, 0, 1, 0, 100);
        end
        wait_core(40);
        scrub(0, gap_line, 16);
        scrub(1, gap_line, 16);
        wait_scrubs(2000);
        wait_idle(2000);
        scrubbed_once(0, gap_line, 16);
        scrubbed_once(1, gap_line, 16);
        axi_write(REG_SCRUB_GAP, 16);

        // patrol over lines 0 to 63 of every channel, two windows a pass, one corrected word on channel 4
        for (int channel = 0; channel < CHANNELS; channel++) begin
            preload_groups(channel, 0, 8);
        end
        flip_data_bit(4, 9, 3, 22);
        exp_ce_min[4] += 1;
        exp_ce_max[4] += 1;
        patrol_on = 1'b1;
        patrol_lines = 64;
        fg_write_cmds.delete();
        axi_write(REG_PATROL_LINES, 64);
        axi_write(REG_CTRL, 32'h1);
        patrol_reg = 1'b1;
        scr_dones = 0;
        begin
            int cycles = 0;
            do begin
                axi_read(REG_CE_COUNT + 4 * 4, value);
                cycles += 8;
            end while (value == 0 && cycles < 2000);
            if (value == 0) begin
                fail("patrol did not correct the word on channel 4");
            end
        end
        begin
            int cycles = 0;
            bit seen;
            do begin
                wait_core(20);
                cycles += 20;
                seen = 1'b1;
                for (int channel = 0; channel < CHANNELS; channel++) begin
                    if (!scrub_reads.exists(line_key(channel, patrol_lines - 1))) begin
                        seen = 1'b0;
                    end
                end
            end while (!seen && cycles < 2000);
        end
        wait_core(150);
        axi_write(REG_CTRL, 32'h0);
        patrol_reg = 1'b0;
        wait_core(150);
        scrub_settled(4, 9, 1);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            for (int line = 0; line < patrol_lines; line++) begin
                if (!scrub_reads.exists(line_key(channel, line))) begin
                    fail($sformatf("ch%0d patrol never read line %0d", channel, line));
                end
            end
        end
        if (scr_dones != 0) begin
            fail("patrol windows gave scr_done");
        end
        check_counters();
        clean_and_check();
    endtask

    // While requests wait, the multiplexer lets a channel's scrub reads through at least SCRUB_GAP + 1
    // cycles apart. The lane's delay to ctl_cmd varies from read to read, so one pair can arrive closer
    // than SCRUB_GAP. The span from the first read to the last is checked instead, and the extra cycle
    // of every gap covers that variation.
    task automatic scrub_under_load(int channel, logic [28:0] first, int lines, int gap);
        int reads = lines + ((first + lines - 1) >> 3) - (first >> 3) + 1;
        int stalls_before = req_stalls[channel];
        real start_ns = $realtime;
        scrub_cmd_ns[channel].delete();
        scrub_cmd_line[channel].delete();
        scrub_cmd_check[channel].delete();
        scrub(channel, first, lines);
        wait_scrubs(2 * reads * gap + 500);
        scrubbed_once(channel, first, lines);
        if (scrub_cmd_ns[channel].size() != reads) begin
            fail($sformatf("ch%0d %0d scrub reads at ctl_cmd, expected %0d", channel,
                           scrub_cmd_ns[channel].size(), reads));
        end else begin
            real first_ns = scrub_cmd_ns[channel][0];
            real last_ns = scrub_cmd_ns[channel][reads - 1];
            int span = $rtoi((last_ns - first_ns) / core_period + 0.5);
            int closest = span;
            int stalls = req_stalls[channel] - stalls_before;
            for (int index = 1; index < reads; index++) begin
                int spacing = $rtoi((scrub_cmd_ns[channel][index] - scrub_cmd_ns[channel][index - 1])
                                    / core_period + 0.5);
                if (spacing < closest) begin
                    closest = spacing;
                end
            end
            note($sformatf("ch%0d SCRUB_GAP %0d: %0d scrub reads at ctl_cmd over %0d cycles, closest pair %0d",
                           channel, gap, reads, span, closest));
            note($sformatf("ch%0d request stalled at the port in %0d of those cycles", channel, stalls));
            if (span < (reads - 1) * gap) begin
                fail($sformatf("ch%0d %0d scrub reads under load within %0d cycles, expected at least %0d",
                               channel, reads, span, (reads - 1) * gap));
            end
            // the rule holds only while requests wait, so the load itself is checked too
            if (port_idle_ns[channel] >= start_ns) begin
                fail($sformatf("ch%0d no request offered at %0.3f ns, during the scrub", channel,
                               port_idle_ns[channel]));
            end
            if (2 * stalls < span) begin
                fail($sformatf("ch%0d request stalled in only %0d of %0d cycles", channel, stalls, span));
            end
        end
    endtask

    task automatic test_scrub_gap_load();
        int channel = 6;
        logic [28:0] far_line = 29'h0008_0000;
        logic [28:0] second_line = 29'h0009_0000;
        configure();
        wait_ready();
        set_latencies(1'b1);
        cmd_at_once[channel] = 1'b1;

        // sixteen hot lines cached
        preload_groups(channel, hot_base(channel) >> 3, 2);
        for (int offset = 0; offset < 16; offset++) begin
            send(channel, 1'b0, hot_base(channel) + offset);
        end
        wait_idle(1000);

        // back-to-back requests, 30% writes, and scrubs far from them
        preload_groups(channel, far_line >> 3, 5);
        preload_groups(channel, second_line >> 3, 4);
        axi_write(REG_SCRUB_GAP, 30);
        mixed_traffic(channel, 2500, hot_base(channel), 2, 0, 1, 0, 70);
        wait_core(60);
        scrub_under_load(channel, far_line, 40, 30);
        axi_write(REG_SCRUB_GAP, 24);
        wait_core(8);
        scrub_under_load(channel, second_line, 32, 24);

        // the rest of the stream is dropped to keep the run short
        req_q[channel].delete();
        axi_write(REG_SCRUB_GAP, 16);
        wait_idle(3000);
        check_counters();
        clean_and_check();
    endtask

    // Offers a scrub command so that it is taken on a fixed phase of the DFI clocks against
    // clk_core (45 core cycles are 32 DFI cycles), which keeps the run's timing repeatable.
    task automatic scrub_aligned(int channel, logic [28:0] first, int lines, output real accepted_ns);
        int taken = scr_accept_ns.size();
        int cycles = 0;
        while ($rtoi($realtime / core_period) % 45 != 0) begin
            wait_core(1);
        end
        scrub(channel, first, lines);
        while (scr_accept_ns.size() == taken && cycles < 600) begin
            wait_core(1);
            cycles++;
        end
        if (scr_accept_ns.size() == taken) begin
            fail($sformatf("ch%0d scrub command not taken", channel));
            accepted_ns = $realtime;
        end else begin
            accepted_ns = scr_accept_ns[taken];
        end
    endtask

    // After a DFI reset the command ends with status 3, its remaining lines are never read, and the
    // done of a later command on another channel follows it
    task automatic reset_ends_scrub(int channel);
        int reads;
        reset_dfi(channel, 7);
        wait_scrubs(drain_now + 300);
        reads = scrub_cmd_ns[channel].size();
        wait_idle(drain_now + 600);
        axi_write(REG_CHAN_READY, 32'hFF);
        chan_ready_model = 8'hFF;
        wait_scrubs(2000);
        wait_idle(1000);
        if (scrub_cmd_ns[channel].size() != reads) begin
            fail($sformatf("ch%0d %0d scrub reads after the reset", channel,
                           scrub_cmd_ns[channel].size() - reads));
        end
        scrub_cmd_ns[channel].delete();
        scrub_cmd_line[channel].delete();
        scrub_cmd_check[channel].delete();
    endtask

    task automatic test_scrub_reset_idle();
        int channel = 5;
        int other = 2;
        logic [28:0] first = 29'h0004_0000;
        logic [28:0] other_line = 29'h0005_0000;
        logic [28:0] second_check = check_line_of((first >> 3) + 7);
        int leads [] = '{11, 12, 13, 14};
        int boundary = 0;
        real accepted_ns;
        configure();
        wait_ready();
        set_latencies(1'b1);
        axi_write(REG_DRAIN, 160);
        drain_now = 160;
        preload_groups(channel, first >> 3, 8);
        preload_groups(other, other_line >> 3, 1);

        // a 62-line command (windows of 56 and 6 lines) without a reset, to time its second window
        scrub_aligned(channel, first, 62, accepted_ns);
        wait_scrubs(3000);
        foreach (scrub_cmd_line[channel][index]) begin
            if (scrub_cmd_check[channel][index] && scrub_cmd_line[channel][index] == second_check) begin
                boundary = $rtoi((scrub_cmd_ns[channel][index] - accepted_ns) / core_period + 0.5);
            end
        end
        if (boundary == 0) begin
            fail($sformatf("ch%0d second scrub window never reached ctl_cmd", channel));
        end
        note($sformatf("ch%0d second window's first read at ctl_cmd %0d cycles after the command", channel,
                       boundary));
        scrub_cmd_ns[channel].delete();
        scrub_cmd_line[channel].delete();
        scrub_cmd_check[channel].delete();

        // A: reset a few cycles either side of the gap between the two windows
        foreach (leads[index]) begin
            scrub_aligned(channel, first, 62, accepted_ns);
            scrub(other, other_line, 8);
            wait_core(boundary - leads[index] - $rtoi(($realtime - accepted_ns) / core_period + 0.5));
            note($sformatf("ch%0d DFI reset %0d cycles ahead of the second window", channel, leads[index]));
            reset_ends_scrub(channel);
        end

        // B: reset while the command waits for CHAN_READY
        axi_write(REG_CHAN_READY, 32'hFF & ~(32'h1 << channel));
        chan_ready_model[channel] = 1'b0;
        scrub_aligned(channel, first, 20, accepted_ns);
        scrub(other, other_line, 8);
        wait_core(100);
        if (scrub_cmd_ns[channel].size() != 0) begin
            fail($sformatf("ch%0d scrub read with CHAN_READY clear", channel));
        end
        reset_ends_scrub(channel);
        check_counters();
        clean_and_check();
    endtask

    task automatic test_wrlat_change();
        int values [5] = '{12, 3, 15, 2, 8};
        configure();
        wait_ready();
        set_latencies(1'b0);
        for (int step = 0; step < 5; step++) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                mixed_traffic(channel, 50, hot_base(channel), 2, hot_base(channel) + 29'h200, 4, 10, 30);
            end
            wait_core(60);
            wrlat_old = wrlat_now;
            wrlat_now = values[step];
            for (int channel = 0; channel < CHANNELS; channel++) begin
                wrlat_switched[channel] = 1'b0;
            end
            wrlat_change_ns = $realtime;
            wrlat_changing = 1'b1;
            axi_write(REG_WRLAT, values[step]);
            wait_idle(3000);
            wait_core(40);
            wrlat_changing = 1'b0;
            expect_register(REG_WRLAT, values[step]);
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            mixed_traffic(channel, 30, hot_base(channel), 2, hot_base(channel) + 29'h200, 4, 10, 30);
        end
        check_counters();
        clean_and_check();
    endtask

    // The controller takes five write commands of a stream and holds their wrcmd pulses back while
    // WRLAT changes. Every write taken before the change keeps the old value, the new one follows
    // only once the last old burst has been driven, and it must come while the stream still runs.
    task automatic test_wrlat_waiting();
        int values [4] = '{12, 13, 14, 15};
        int channel = 3;
        configure();
        wait_ready();
        for (int step = 0; step < 4; step++) begin
            logic [28:0] first = hot_base(channel) + 29'h100 * step;
            int base = commands[channel];
            int taken;
            int held_edge;
            int first_new = -1;
            int old_end;

            // stream, five commands, pulses held
            burst_latency[channel].delete();
            burst_edge[channel].delete();
            burst_id[channel].delete();
            log_bursts = 1'b1;
            cmd_limit[channel] = 5;
            dfi_hold[channel] = 1'b1;
            for (int index = 0; index < 30; index++) begin
                send(channel, 1'b1, first + index, random_line());
            end
            for (int cycles = 0; commands[channel] - base < 5 && cycles < 400; cycles++) begin
                wait_core(1);
            end
            if (commands[channel] - base < 5) begin
                fail($sformatf("ch%0d took %0d of five write commands", channel, commands[channel] - base));
            end
            held_edge = edge_floor(channel, $realtime) + 24;

            // new value before the first pulse
            wrlat_old = wrlat_now;
            wrlat_now = values[step];
            wrlat_switched[channel] = 1'b0;
            wrlat_change_ns = $realtime;
            wrlat_changing = 1'b1;
            axi_write(REG_WRLAT, values[step]);
            taken = commands[channel] - base;
            while (edge_floor(channel, $realtime) < held_edge) begin
                wait_core(1);
            end
            if (wr_wait[channel].size() != 0 || burst_latency[channel].size() != 0) begin
                fail($sformatf("ch%0d write pulsed while the model held it", channel));
            end

            // pulses in order, two DFI cycles apart at least
            cmd_limit[channel] = -1;
            dfi_resume(channel, edge_floor(channel, $realtime) + 2);
            wait_idle(3000, 8'h01 << channel);
            wait_core(40);
            wrlat_changing = 1'b0;
            log_bursts = 1'b0;

            // order of latencies
            foreach (burst_latency[channel][index]) begin
                int latency = burst_latency[channel][index];
                if (latency == wrlat_now && first_new < 0) begin
                    first_new = index;
                end
                if (index < taken && latency != wrlat_old) begin
                    fail($sformatf("ch%0d burst %0d of %0d taken before WRLAT %0d came %0d cycles after its pulse, expected %0d",
                                   channel, index, taken, wrlat_now, latency, wrlat_old));
                end else if (first_new >= 0 && latency != wrlat_now) begin
                    fail($sformatf("ch%0d burst %0d came %0d cycles after its pulse, after WRLAT %0d was in use",
                                   channel, index, latency, wrlat_now));
                end
            end
            if (first_new < 0) begin
                fail($sformatf("ch%0d WRLAT %0d not in use by the end of %0d bursts", channel, wrlat_now,
                               burst_latency[channel].size()));
            end else if (first_new > 0) begin
                old_end = burst_edge[channel][first_new - 1] + wrlat_old + 1;
                if (burst_edge[channel][first_new] <= old_end) begin
                    fail($sformatf("ch%0d first pulse at WRLAT %0d on edge %0d, last old burst ends on edge %0d",
                                   channel, wrlat_now, burst_edge[channel][first_new], old_end));
                end
            end
            note($sformatf("ch%0d WRLAT %0d to %0d: %0d commands taken before, %0d bursts at the old value, %0d in all",
                           channel, wrlat_old, wrlat_now, taken, first_new, burst_latency[channel].size()));

            // back to 8 while idle
            wrlat_old = wrlat_now;
            wrlat_now = 8;
            wrlat_change_ns = $realtime;
            wrlat_changing = 1'b1;
            axi_write(REG_WRLAT, 8);
            wait_core(60);
            wrlat_changing = 1'b0;
        end
        check_counters();
        clean_and_check();
    endtask

    // Writes stream into the block's port while WRLAT changes, with their wrcmd pulses held back. Every
    // write that ctl<n>_req takes up to the B handshake of the register write, including those that the
    // top still holds when the write completes, is driven at the old value, and every write taken more
    // than four core cycles after the handshake at the new one.
    task automatic test_wrlat_port();
        int values [3] = '{13, 15, 12};
        int after [3] = '{2, 3, 5};
        int channel = 2;
        configure();
        wait_ready();
        cmd_at_once[channel] = 1'b1;
        for (int step = 0; step < 3; step++) begin
            logic [28:0] first = hot_base(channel) + 29'h100 * step;
            int base = commands[channel];
            int held_edge;
            int up_to = 0;
            int late = 0;
            int at_old = 0;
            real b_edge;

            // stream of writes, pulses held
            burst_latency[channel].delete();
            burst_edge[channel].delete();
            burst_id[channel].delete();
            log_bursts = 1'b1;
            dfi_hold[channel] = 1'b1;
            for (int index = 0; index < 30; index++) begin
                send(channel, 1'b1, first + index, random_line());
            end
            for (int cycles = 0; commands[channel] - base < after[step] && cycles < 400; cycles++) begin
                wait_core(1);
            end
            if (commands[channel] - base < after[step]) begin
                fail($sformatf("ch%0d took %0d of %0d write commands", channel, commands[channel] - base,
                               after[step]));
            end

            // register write while the stream runs; axi_write returns half a core cycle after the
            // clk_cfg edge of the B handshake
            wrlat_old = wrlat_now;
            wrlat_now = values[step];
            wrlat_switched[channel] = 1'b0;
            wrlat_change_ns = $realtime;
            wrlat_changing = 1'b1;
            axi_write(REG_WRLAT, values[step]);
            b_edge = $realtime - core_period / 2.0;
            held_edge = edge_floor(channel, $realtime) + 24;
            while (edge_floor(channel, $realtime) < held_edge) begin
                wait_core(1);
            end
            dfi_resume(channel, edge_floor(channel, $realtime) + 2);
            wait_idle(3000, 8'h01 << channel);
            wait_core(40);
            wrlat_changing = 1'b0;
            log_bursts = 1'b0;

            // each foreground write against the time that the port took it
            foreach (burst_latency[channel][index]) begin
                int id = burst_id[channel][index];
                int latency = burst_latency[channel][index];
                real taken_ns;
                if (id < 0 || !req_accept_ns.exists(id)) begin
                    continue;
                end
                taken_ns = req_accept_ns[id];
                if (taken_ns <= b_edge + 0.001) begin
                    up_to++;
                    if (taken_ns > b_edge - 4.0 * core_period) begin
                        late++;
                    end
                    if (latency == wrlat_old) begin
                        at_old++;
                    end else begin
                        fail($sformatf("ch%0d write taken %0.1f core cycles before the B handshake of WRLAT %0d came %0d cycles after its pulse, expected %0d",
                                       channel, (b_edge - taken_ns) / core_period, wrlat_now, latency, wrlat_old));
                    end
                end else if (taken_ns > b_edge + 4.0 * core_period + 0.001 && latency != wrlat_now) begin
                    fail($sformatf("ch%0d write taken %0.1f core cycles after the B handshake of WRLAT %0d came %0d cycles after its pulse",
                                   channel, (taken_ns - b_edge) / core_period, wrlat_now, latency));
                end
            end
            // the case needs writes taken in the last cycles before the handshake
            if (late == 0) begin
                fail($sformatf("ch%0d no write taken in the four core cycles up to the B handshake of WRLAT %0d",
                               channel, wrlat_now));
            end
            note($sformatf("ch%0d WRLAT %0d to %0d after %0d commands: %0d writes taken up to the B handshake (%0d in its last four cycles), %0d of them at the old value",
                           channel, wrlat_old, wrlat_now, after[step], up_to, late, at_old));

            // back to 8 while idle
            wrlat_old = wrlat_now;
            wrlat_now = 8;
            wrlat_change_ns = $realtime;
            wrlat_changing = 1'b1;
            axi_write(REG_WRLAT, 8);
            wait_core(60);
            wrlat_changing = 1'b0;
        end
        cmd_at_once[channel] = 1'b0;
        check_counters();
        clean_and_check();
    endtask

    // A WRLAT change waits in channel 5 while the controller keeps pulsing wrcmd with no line waiting,
    // so the DFI half never gets an idle cycle to load it. Core and DFI resets then fall together, and
    // every pulse answered after the core reset must use the reset value 8, not the value left waiting.
    // The lane pairs pulses with lines in order, so the stream starts only after the last write's pulse.
    task automatic test_wrlat_reset();
        int channel = 5;
        int spacing = 6;                // DFI cycles between pulses, short enough to keep the drive busy
        logic [28:0] first = hot_base(channel) + 29'h400;
        int base = requests_taken[channel];
        bit streaming = 1'b0;
        bit stream_done = 1'b0;
        int checked = 0;
        int before_reset;
        real release_ns;
        configure();
        wait_ready();
        log_bursts = 1'b1;
        burst_latency[channel].delete();
        burst_edge[channel].delete();
        burst_id[channel].delete();
        fork
            // pulses with no line waiting
            // Each pulse takes a command slot, so the model's own write commands keep two cycles away.
            // Pulses made during the core reset may go unanswered, so they are not judged.
            begin
                int pulse_edge = -100;
                while (!streaming) begin
                    @(negedge clk_dfi[channel]);
                end
                while (!stream_done) begin
                    int now_edge;
                    @(negedge clk_dfi[channel]);
                    now_edge = edge_floor(channel, $realtime);
                    if (!dfi_hold[channel] && orphan_wrcmd_edge[channel] < now_edge) begin
                        pulse_edge = pulse_edge + spacing;
                        if (pulse_edge < now_edge + 2) begin
                            pulse_edge = now_edge + 2;
                        end
                        if (pulse_edge < last_slot[channel] + 2) begin
                            pulse_edge = last_slot[channel] + 2;
                        end
                        last_slot[channel] = pulse_edge;
                        orphan_wrcmd_edge[channel] = pulse_edge;
                        orphan_tolerant[channel] = core_in_reset;
                        if (!core_in_reset) begin
                            checked++;
                        end
                    end
                end
            end

            begin
                // writes taken, then the new value while they drain
                for (int index = 0; index < 4; index++) begin
                    send(channel, 1'b1, first + index, random_line());
                end
                for (int cycles = 0; requests_taken[channel] - base < 4 && cycles < 400; cycles++) begin
                    wait_core(1);
                end
                wrlat_old = 8;
                wrlat_now = 12;
                wrlat_switched[channel] = 1'b0;
                wrlat_change_ns = $realtime;
                wrlat_changing = 1'b1;
                axi_write(REG_WRLAT, 12);
                for (int cycles = 0; (fg_q[channel].size() != 0 || wr_sched[channel].size() != 0)
                                     && cycles < 600; cycles++) begin
                    wait_core(1);
                end
                if (fg_q[channel].size() != 0 || wr_sched[channel].size() != 0) begin
                    fail($sformatf("ch%0d writes taken before the WRLAT change not pulsed", channel));
                end
                streaming = 1'b1;
                wait_core(60);
                if (order_q[channel].size() != 0) begin
                    fail($sformatf("ch%0d writes taken before the WRLAT change not driven", channel));
                end
                before_reset = burst_latency[channel].size();
                foreach (burst_latency[channel][index]) begin
                    if (burst_latency[channel][index] != 8) begin
                        note($sformatf("ch%0d WRLAT 12 loaded before the resets, so the case is not reached",
                                       channel));
                        break;
                    end
                end
                burst_latency[channel].delete();
                burst_edge[channel].delete();
                burst_id[channel].delete();

                // both resets, the core's 24 cycles and the DFI's 8
                wrlat_changing = 1'b0;
                wrlat_old = 8;
                wrlat_now = 8;
                checked = 0;
                fork
                    reset_core(24);
                    reset_dfi(channel, 8);
                join
                release_ns = $realtime;

                // pulses go on into the drain, then stop well within DRAIN
                configure();
                while ($realtime < release_ns + 200 * core_period) begin
                    wait_core(1);
                end
                stream_done = 1'b1;
            end
        join
        wait_idle(2000);
        log_bursts = 1'b0;
        note($sformatf("ch%0d WRLAT 12 pending at the resets: %0d bursts before, then %0d pulses with no line, %0d bursts at 8",
                       channel, before_reset, checked, burst_latency[channel].size()));
        expect_register(REG_WRLAT, 8);
        check_counters();
        clean_and_check();
    endtask

    task automatic test_registers();
        logic [31:0] value;
        logic [28:0] line = 29'h0005_0000;
        logic [28:0] high_line = 29'h0800_0040;
        logic [11:0] unlisted [8] = '{12'h028, 12'h02C, 12'h038, 12'h03C, 12'h08C, 12'h0A0, 12'h400, 12'hFFC};

        // reset values, read in the drain after power-on
        expect_register(REG_ID, ID_VALUE);
        expect_register(REG_CTRL, 32'h0);
        expect_register(REG_STATUS, 32'h0000_FF00, 32'h00FF_FF00);
        expect_register(REG_CHAN_READY, 32'h0);
        expect_register(REG_CHECK_BASE_LO, 32'h0);
        expect_register(REG_CHECK_BASE_HI, 32'h0);
        expect_register(REG_WRLAT, 32'd8);
        expect_register(REG_DRAIN, 32'd256);
        expect_register(REG_SCRUB_GAP, 32'd16);
        expect_register(REG_PATROL_LINES, 32'h0);
        expect_register(REG_IRQ_STATUS, 32'h0);
        expect_register(REG_IRQ_ENABLE, 32'h0);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            expect_register(REG_CE_COUNT + 4 * channel, 32'h0);
            expect_register(REG_UE_COUNT + 4 * channel, 32'h0);
        end
        expect_register(REG_LOG_STATUS, 32'h0);
        expect_register(REG_LOG_ADDR_LO, 32'h0);
        expect_register(REG_LOG_ADDR_HI, 32'h0);
        expect_irq(1'b0);

        // read-write fields; bits outside the fields are assumed to read as zero
        axi_write(REG_CHECK_BASE_LO, 32'hFFFF_FFFF);
        expect_register(REG_CHECK_BASE_LO, 32'hFFFF_FFE0);
        axi_write(REG_CHECK_BASE_HI, 32'hFFFF_FFFF);
        expect_register(REG_CHECK_BASE_HI, 32'h3);
        axi_write(REG_CHAN_READY, 32'hFFFF_FF5A);
        expect_register(REG_CHAN_READY, 32'h5A);
        axi_write(REG_WRLAT, 32'hFFFF_FFF5);
        expect_register(REG_WRLAT, 32'h5);
        axi_write(REG_WRLAT, 32'd15);
        expect_register(REG_WRLAT, 32'd15);
        axi_write(REG_DRAIN, 32'hFFFF_FFFF);
        expect_register(REG_DRAIN, 32'h3FF);
        axi_write(REG_SCRUB_GAP, 32'hFFFF_FFA5);
        expect_register(REG_SCRUB_GAP, 32'hA5);
        axi_write(REG_PATROL_LINES, 32'hFFFF_FFFF);
        expect_register(REG_PATROL_LINES, 32'h1FFF_FFFF);
        axi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        expect_register(REG_IRQ_ENABLE, 32'h1F);
        axi_write(REG_CTRL, 32'hFFFF_FFFE);
        expect_register(REG_CTRL, 32'h2);
        axi_write(REG_CTRL, 32'h0);
        // write strobes are ignored
        axi_write(REG_SCRUB_GAP, 32'h0000_0033, 4'h0);
        expect_register(REG_SCRUB_GAP, 32'h33);
        // read-only and unlisted offsets
        axi_write(REG_ID, 32'h0);
        expect_register(REG_ID, ID_VALUE);
        axi_write(REG_LOG_STATUS, 32'hFFFF_FFFE);
        expect_register(REG_LOG_STATUS, 32'h0);
        foreach (unlisted[index]) begin
            axi_write(unlisted[index], 32'hFFFF_FFFF);
            expect_register(unlisted[index], 32'h0);
        end
        axi_write(REG_IRQ_ENABLE, 32'h0);
        axi_write(REG_WRLAT, 32'd8);
        axi_write(REG_SCRUB_GAP, 32'd16);
        axi_write(REG_PATROL_LINES, 32'h0);
        axi_write(REG_DRAIN, 32'd120);
        drain_now = 120;
        configure();
        wait_ready();
        set_latencies(1'b0);

        // CHAN_READY: reads of a channel whose bit is clear get ERROR, writes are carried out
        axi_write(REG_CHAN_READY, 32'hFB);
        chan_ready_model = 8'hFB;
        send(2, 1'b1, line, random_line());
        send(2, 1'b0, line);
        wait_idle(1000);
        axi_write(REG_CHAN_READY, 32'hFF);
        chan_ready_model = 8'hFF;
        send(2, 1'b0, line);
        wait_idle(1000);

        // counters clear on a write, not on a read
        preload_groups(0, line >> 3, 1);
        flip_data_bit(0, line + 1, 0, 1);
        flip_data_bit(0, line + 2, 1, 2);
        flip_data_bit(0, line + 2, 1, 3);
        send(0, 1'b0, line + 1);
        send(0, 1'b0, line + 2);
        wait_idle(1000);
        expect_register(REG_CE_COUNT, 32'd1);
        expect_register(REG_CE_COUNT, 32'd1);
        expect_register(REG_UE_COUNT, 32'd1);
        axi_write(REG_CE_COUNT, 32'h0);
        axi_write(REG_UE_COUNT, 32'h0);
        expect_register(REG_CE_COUNT, 32'd0);
        expect_register(REG_UE_COUNT, 32'd0);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            exp_ce_min[channel] = 0;
            exp_ce_max[channel] = 0;
            exp_ue_min[channel] = 0;
            exp_ue_max[channel] = 0;
        end

        // log of an address above 4 GB, and interrupts of every kind
        axi_write(REG_LOG_STATUS, 32'h1);
        axi_write(REG_IRQ_STATUS, 32'h1F);
        preload_groups(5, high_line >> 3, 1);
        flip_check_bit(5, high_line + 3, 2, 5);
        send(5, 1'b0, high_line + 3);
        wait_idle(1000);
        expect_log(1'b1, 1'b0, ST_CORRECTED, 5, 1'b0, 2, 8'h20, high_line + 3);
        axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CE);
        expect_irq(1'b1);
        axi_write(REG_IRQ_ENABLE, 32'h1E);
        expect_irq(1'b0);
        preload_groups(7, (line >> 3) + 4, 1);
        scrub(7, line + 32, 8);
        wait_scrubs(1000);
        expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_SCRUB_DONE, 32'h1 << IRQ_SCRUB_DONE);
        expect_irq(1'b1);
        axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_SCRUB_DONE);
        expect_irq(1'b0);
        flip_data_bit(5, high_line + 4, 1, 9);
        send(5, 1'b0, high_line + 4);
        wait_idle(1000);
        expect_register(REG_IRQ_STATUS, (32'h1 << IRQ_CE) | (32'h1 << IRQ_LOG_OVERFLOW));
        expect_irq(1'b1);
        axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_LOG_OVERFLOW);
        expect_irq(1'b0);

        // SCRUB_ACTIVE while a command runs
        preload_groups(6, (line >> 3) + 8, 8);
        axi_write(REG_SCRUB_GAP, 32'd200);
        for (int index = 0; index < 60; index++) begin
            send(6, 1'b0, line + 64 + index % 32);
        end
        scrub(6, line + 64, 64);
        wait_core(60);
        expect_register(REG_STATUS, 32'h1 << (16 + 6), 32'h00FF_0000);
        wait_scrubs(3000);
        wait_idle(1000);
        expect_register(REG_STATUS, 32'h0, 32'h00FF_0000);
        axi_write(REG_SCRUB_GAP, 32'd16);

        // DFI reset clears its CHAN_READY bit alone, raises CHAN_RESET, and lasts DRAIN cycles
        reset_dfi(6, 10);
        expect_register(REG_CHAN_READY, 32'hBF);
        expect_register(REG_STATUS, 32'h1 << 14, 32'h0000_FF00);
        send(6, 1'b1, line + 200, random_line());
        wait_idle(1000);
        expect_register(REG_STATUS, 32'h0, 32'h0000_FF00);
        axi_write(REG_CHAN_READY, 32'hFF);
        chan_ready_model = 8'hFF;
        send(6, 1'b0, line + 200);
        wait_idle(500);
        expect_register(REG_IRQ_STATUS, (32'h1 << IRQ_CHAN_RESET) | (32'h1 << IRQ_CE) | (32'h1 << IRQ_SCRUB_DONE));
        expect_irq(1'b1);
        axi_write(REG_IRQ_STATUS, 32'h1F);
        expect_irq(1'b0);
        axi_write(REG_IRQ_ENABLE, 32'h0);

        // CLEAN with dirty lines on every channel. While the controller takes no command, the
        // write-backs cannot leave, so CLEAN_DONE stays low.
        for (int channel = 0; channel < CHANNELS; channel++) begin
            mixed_traffic(channel, 40, hot_base(channel), 4, hot_base(channel) + 29'h200, 4, 5, 20);
            send(channel, 1'b1, hot_base(channel) + 1, random_line());
        end
        wait_idle(1500);
        check_counters();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            cmd_ready_pct[channel] = 0;
        end
        axi_write(REG_CTRL, 32'h2);
        wait_core(8);
        expect_register(REG_STATUS, 32'h0, 32'h0000_00FF);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            cmd_ready_pct[channel] = 100;
        end
        clean_and_check();
        test_capture();
    endtask

    task automatic set_wrcmd(logic value);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            dfi_wrcmd[channel] = value;
        end
        -> inputs_changed;
    endtask

    // CAPTURE MODE
    // With scan_mode high and scan_en low, scan_clk replaces clk_core and every lane's DFI tree
    // runs from it, pulsing only with scan_cap_en[1]. The core trees are held (scan_cap_en[0]
    // low) and the PHY clocks keep running. The block is left in this mode, so it ends the run.
    task automatic test_capture();
        int  latency = wrlat_now;
        bit  reported [CHANNELS];
        note("capture mode, DFI trees on scan_clk");
        wait_idle(400);
        models_paused = 1'b1;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            dfi_rddata_valid[channel] = 1'b0;
            reported[channel] = 1'b0;
        end
        set_wrcmd(1'b0);

        // switch while clk_core and scan_clk are both low, so that no tree sees a short pulse
        @(negedge scan_clk);
        @(negedge clk_core);
        scan_cap_en = 2'b10;
        scan_mode = 1'b1;
        scan_en = 1'b0;
        -> inputs_changed;
        repeat (4) @(posedge scan_clk);

        // wrcmd held over one scan_clk edge: fully masked data WRLAT scan_clk cycles later
        #1.0;
        set_wrcmd(1'b1);
        @(posedge scan_clk);
        #1.0;
        set_wrcmd(1'b0);
        for (int cycle = 0; cycle < latency + 4; cycle++) begin
            @(negedge scan_clk);
            for (int channel = 0; channel < CHANNELS; channel++) begin
                logic expected = (cycle == latency || cycle == latency + 1);
                if (dfi_wrdata_en[channel] !== expected
                    || (expected && dfi_wrdata_mask[channel] !== 16'hFFFF)) begin
                    fail($sformatf("ch%0d capture: dfi_wrdata_en %b mask %h %0d scan_clk cycles after wrcmd",
                                   channel, dfi_wrdata_en[channel], dfi_wrdata_mask[channel], cycle));
                end
            end
        end

        // a wrcmd pulse of two PHY cycles between scan_clk edges is never registered
        @(posedge scan_clk);
        #2.0;
        set_wrcmd(1'b1);
        #(2 * DFI_PERIOD);
        set_wrcmd(1'b0);
        repeat ((latency + 6) * 40) begin
            #(SCAN_PERIOD / 40.0);
            for (int channel = 0; channel < CHANNELS; channel++) begin
                if (dfi_wrdata_en[channel] !== 1'b0 && !reported[channel]) begin
                    fail($sformatf("ch%0d capture: write data driven for a wrcmd between scan_clk edges",
                                   channel));
                    reported[channel] = 1'b1;
                end
            end
        end
    endtask

    task automatic test_full();
        logic [28:0] scrub_line = 29'h0008_0000;
        logic [31:0] value;
        configure();
        wait_ready();
        set_latencies(1'b0);

        // cache full with evictions on channels 0 to 3
        for (int channel = 0; channel < 4; channel++) begin
            mixed_traffic(channel, 100, hot_base(channel), 12, 0, 1, 0, 50);
        end
        // read slots full: slow read return on 4 and 5, held responses on 6
        note("read slots and write buffer full");
        for (int channel = 4; channel < 7; channel++) begin
            send(channel, 1'b0, hot_base(channel));
            mixed_traffic(channel, 90, hot_base(channel), 2, 0, 1, 0, 100);
        end
        lat_exact[4] = 1'b1;
        read_limit[4] = 160;
        read_offset[4] = $rtoi((160 - WRITE_LOOP) * core_period / DFI_PERIOD + 0.5);
        lat_exact[5] = 1'b1;
        read_limit[5] = 200;
        read_offset[5] = $rtoi((200 - WRITE_LOOP) * core_period / DFI_PERIOD + 0.5);
        rsp_hold[6] = 1'b1;
        // write buffer full: a slow write return on 7
        lat_exact[7] = 1'b1;
        write_limit[7] = 150;
        read_offset[7] = 100;
        read_limit[7] = 150 + 100;
        mixed_traffic(7, 90, hot_base(7), 2, 0, 1, 0, 0);
        wait_core(250);
        rsp_hold[6] = 1'b0;
        wait_idle(3000);
        for (int channel = 4; channel < 8; channel++) begin
            if (req_stalls[channel] == 0) begin
                fail($sformatf("ch%0d never held a request back with its buffer full", channel));
            end
        end
        set_latencies(1'b0);

        // all locks taken by eight commands, patrol waiting, foreground traffic going on;
        note("all locks taken, staging under load");
        // channels 0 and 1 share a staging bank and have a corrected word in every line
        for (int channel = 0; channel < CHANNELS; channel++) begin
            preload_groups(channel, scrub_line >> 3, 7);
            if (channel < 2) begin
                for (int offset = 0; offset < 56; offset++) begin
                    flip_data_bit(channel, scrub_line + offset, offset % 4, (offset * 7) % 64);
                end
            end
            scrub(channel, scrub_line, 56);
            preload_groups(channel, 0, 2);
        end
        patrol_on = 1'b1;
        patrol_lines = 16;
        fg_write_cmds.delete();
        axi_write(REG_PATROL_LINES, 16);
        axi_write(REG_CTRL, 32'h1);
        patrol_reg = 1'b1;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            mixed_traffic(channel, 80, hot_base(channel), 2, 0, 1, 0, 60);
        end
        wait_scrubs(4000);
        wait_idle(2000);
        begin
            int cycles = 0;
            bit seen;
            do begin
                wait_core(20);
                cycles += 20;
                seen = 1'b1;
                for (int channel = 0; channel < CHANNELS; channel++) begin
                    if (!scrub_reads.exists(line_key(channel, 15))) begin
                        seen = 1'b0;
                    end
                end
            end while (!seen && cycles < 2000);
            if (!seen) begin
                fail("patrol did not run after the scrub commands released their locks");
            end
        end
        axi_write(REG_CTRL, 32'h0);
        patrol_reg = 1'b0;
        wait_core(200);
        check_counters();
        clean_and_check();
    endtask

    // Counterexamples of the protocol models, starting from the collision table of the interface
    task automatic test_model_cases();
        logic [28:0] base = 29'h0004_0000;
        configure();
        wait_ready();
        set_latencies(1'b0);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            preload_groups(channel, (base >> 3) + 32 * channel, 6);
        end

        // read in flight, then a write to its line, with the group cached (0) and not (1)
        send(0, 1'b0, base + 1);
        begin
            logic [28:0] line0 = base + 1;
            logic [28:0] line1 = base + 256 + 3;
            wait_idle(800, 8'h01);
            send(0, 1'b0, line0);
            send(0, 1'b1, line0, random_line());
            send(0, 1'b0, line0);
            send(1, 1'b0, line1);
            send(1, 1'b1, line1, random_line());
            send(1, 1'b0, line1);
        end

        // write, then read of the same line
        send(2, 1'b1, base + 512 + 6, random_line());
        send(2, 1'b0, base + 512 + 6);

        // scrub of a group cached dirty: the masked write-back goes directly ahead of the check read
        send(3, 1'b1, base + 768 + 2, random_line());
        send(4, 1'b1, base + 1024 + 2, random_line());
        wait_idle(1000);
        writeback_group[3] = (base + 768) >> 3;
        scrub(3, base + 768, 8);
        // eviction between a scrub check read and its return
        scrub(4, base + 1024, 8);
        wait_core(2);
        for (int group = 1; group < 6; group++) begin
            send(4, 1'b1, base + 1024 + 8 * group + group, random_line());
            send(4, 1'b1, base + 1024 + 8 * group + 16 * 8 + group, random_line());
        end

        // uncorrectable word in a foreground read and in a scrub
        flip_data_bit(5, base + 1280 + 1, 2, 3);
        flip_data_bit(5, base + 1280 + 1, 2, 4);
        flip_data_bit(5, base + 1280 + 8 + 2, 0, 30);
        flip_data_bit(5, base + 1280 + 8 + 2, 0, 31);
        send(5, 1'b0, base + 1280 + 1);
        scrub(5, base + 1280 + 8, 8);

        // check-bit error read by the foreground and merged by a scrub
        flip_check_bit(6, base + 1536 + 1, 1, 3);
        flip_check_bit(6, base + 1536 + 8 + 5, 2, 6);
        send(6, 1'b0, base + 1536 + 1);
        scrub(6, base + 1536 + 8, 8);

        // two scrub commands for one channel
        scrub(7, base + 1792, 8);
        scrub(7, base + 1792 + 8, 8);
        wait_scrubs(3000);
        wait_idle(2000);
        if (writeback_group[3] != -1) begin
            fail("ch3 scrub of the dirty group never read its check line");
        end
        if (scrub_writes.exists(line_key(6, base + 1536 + 8 + 5))) begin
            fail("ch6 line with only a check-bit error was written back instead of merged");
        end
        if (scrub_writes.exists(line_key(5, base + 1280 + 8 + 2))) begin
            fail("ch5 line with an uncorrectable word was written back by the scrub");
        end

        // read slots full and write buffer full
        send(0, 1'b0, base + 16);
        wait_idle(500, 8'h01);
        rsp_hold[0] = 1'b1;
        for (int index = 0; index < 48; index++) begin
            send(0, 1'b0, base + 16 + index % 8);
        end
        lat_exact[1] = 1'b1;
        write_limit[1] = 160;
        read_offset[1] = 120;
        read_limit[1] = 260;
        for (int index = 0; index < 48; index++) begin
            send(1, 1'b1, base + 256 + 16 + index % 16, random_line());
        end
        wait_core(200);
        rsp_hold[0] = 1'b0;
        wait_idle(2000);
        if (req_stalls[0] == 0 || req_stalls[1] == 0) begin
            fail("read slots or write buffer never held a request back");
        end

        // Two fills in flight, then a read of each group that lacks bytes: neither read issues a fill
        // of its own. The writes keep both groups dirty, so an eviction would show as a write-back,
        // and the read loop is held at its limit so that both fills are still out.
        note("reads behind two fills in flight");
        set_latencies(1'b1);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            logic [28:0] first = base + 256 * channel + 192;
            preload_groups(channel, first >> 3, 2);
            send(channel, 1'b1, first + 2, random_line());
            send(channel, 1'b1, first + 8 + 2, random_line());
            send(channel, 1'b0, first);
            send(channel, 1'b0, first + 8);
            send(channel, 1'b0, first + 1);
            send(channel, 1'b0, first + 8 + 1);
        end
        wait_idle(1500);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            int judged = 0;
            for (int index = 0; index < 2; index++) begin
                logic [28:0] group = ((base + 256 * channel + 192) >> 3) + index;
                longint key = line_key(channel, group);
                int fills = fill_reads.exists(key) ? fill_reads[key] : 0;
                if (!check_writes.exists(key)) begin
                    judged++;
                    if (fills != 1) begin
                        fail($sformatf("ch%0d group %h, cached with a fill pending, was filled %0d times",
                                       channel, group, fills));
                    end
                end
            end
            if (judged == 0) begin
                fail($sformatf("ch%0d both groups of the fill case were evicted, so it judged nothing", channel));
            end
        end
        set_latencies(1'b0);
        check_counters();
        clean_and_check();
    endtask

    function automatic real watchdog_ns(string name);
        case (name)
            "scrub":        return 36000.0 * core_period;
            "wrlat_change": return 24000.0 * core_period;
            default:        return 12000.0 * core_period;
        endcase
    endfunction

    // Sign-off takes twelve runs at most, so some runs go on into further tests after a reset of both
    // domains, keeping the errors counted so far.
    task automatic restart();
        int kept_errors = errors;
        init_state();
        errors = kept_errors;
        power_on();
    endtask

    task automatic run_test(string name);
        case (name)
            "workload":     test_workload();
            "ready_random": test_ready_random();
            "backpressure": test_backpressure();
            "reset_core":   test_reset_core();
            "reset_dfi":    test_reset_dfi();
            "collisions":   test_collisions();
            "errors":       test_errors();
            "scrub": begin
                test_scrub();
                restart();
                test_scrub_gap_load();
                restart();
                test_scrub_reset_idle();
            end
            "scrub_gap_load":   test_scrub_gap_load();
            "scrub_reset_idle": test_scrub_reset_idle();
            "wrlat_change": begin
                test_wrlat_change();
                restart();
                test_wrlat_waiting();
                restart();
                test_wrlat_port();
                restart();
                test_wrlat_reset();
            end
            "wrlat_waiting": test_wrlat_waiting();
            "wrlat_port":    test_wrlat_port();
            "wrlat_reset":   test_wrlat_reset();
            "registers":    test_registers();
            "full":         test_full();
            "model_cases":  test_model_cases();
            default:        fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // CODE
    logic [7:0] columns [64];

    function automatic int ones8(logic [7:0] value);
        int count = 0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            count += value[bit_index];
        end
        return count;
    endfunction

    // Weight-3 patterns in increasing order for bits 0 to 55, then the first eight of weight 5
    function automatic void init_columns();
        int next = 0;
        for (int pattern = 0; pattern < 256; pattern++) begin
            if (ones8(pattern[7:0]) == 3) begin
                columns[next] = pattern[7:0];
                next++;
            end
        end
        for (int pattern = 0; pattern < 256 && next < 64; pattern++) begin
            if (ones8(pattern[7:0]) == 5) begin
                columns[next] = pattern[7:0];
                next++;
            end
        end
    endfunction

    // First pair of data bits whose columns add up to each even syndrome, in increasing order
    int even_pair [127][2];

    function automatic void init_pairs();
        int next = 0;
        for (int syndrome = 1; syndrome < 256; syndrome++) begin
            if (ones8(syndrome[7:0]) % 2 == 0) begin
                even_pair[next][0] = -1;
                even_pair[next][1] = -1;
                for (int low = 0; low < 64 && even_pair[next][0] < 0; low++) begin
                    for (int high = low + 1; high < 64; high++) begin
                        if ((columns[low] ^ columns[high]) == syndrome[7:0]) begin
                            even_pair[next][0] = low;
                            even_pair[next][1] = high;
                            break;
                        end
                    end
                end
                if (even_pair[next][0] < 0) begin
                    fail($sformatf("no pair of columns gives syndrome %h", syndrome[7:0]));
                end
                next++;
            end
        end
    endfunction

    function automatic logic [7:0] encode_word(logic [63:0] data);
        logic [7:0] check = 8'd0;
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (data[bit_index]) begin
                check ^= columns[bit_index];
            end
        end
        return check;
    endfunction

    // Check bytes of a line, byte w for word w
    function automatic logic [31:0] encode_line(logic [255:0] data);
        logic [31:0] check;
        for (int word = 0; word < 4; word++) begin
            check[8*word +: 8] = encode_word(data[64*word +: 64]);
        end
        return check;
    endfunction

    function automatic int decode_word(input logic [63:0] data, input logic [7:0] check,
                                       output logic [63:0] fixed, output logic [7:0] syndrome);
        syndrome = encode_word(data) ^ check;
        fixed = data;
        if (syndrome == 8'd0) begin
            return WORD_OK;
        end
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (columns[bit_index] == syndrome) begin
                fixed[bit_index] = ~data[bit_index];
                return WORD_DATA;
            end
        end
        if (ones8(syndrome) == 1) begin
            return WORD_CHECK;
        end
        return WORD_UE;
    endfunction

    task automatic main();
        init_columns();
        init_pairs();
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("trace=%d", trace_channel)) begin
            trace_channel = -1;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        init_state();
        clocks_running = 1'b1;
        fork
            begin
                #(watchdog_ns(test_name));
                fail($sformatf("watchdog: test %s still running", test_name));
                $display("BENCH FAIL");
                $error("watchdog");
                $finish;
            end
        join_none
        note($sformatf("test %s, clk_core period %0.4f ns, seed %0d", test_name, core_period, seed));
        power_on();
        run_test(test_name);
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (rsp_q[channel].size() != 0) begin
                fail($sformatf("ch%0d %0d reads never answered", channel, rsp_q[channel].size()));
            end
        end
        if (scr_expect.size() != 0) begin
            fail($sformatf("%0d scrub commands never done", scr_expect.size()));
        end
        note($sformatf("%0d errors", errors));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d errors", errors);
        end
        $finish;
    endtask

endclass

bench_model bench;

// The clocks are driven from module code, because a clock written from a class
// method does not reach the clock gates of the block in every simulator.
function automatic real core_period_ns();
    real period;
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", period)) begin
        period = 0.8889;
    end
    period_ps = longint'(period * 1000.0 + 0.5);
    return real'(period_ps) / 1000.0;
endfunction

initial begin
    core_period = core_period_ns();
    core_high = real'($rtoi(core_period * 500.0)) / 1000.0;
    core_low = core_period - core_high;
    clk_core = 1'b0;
    forever begin
        #(core_low) clk_core = 1'b1;
        #(core_high) clk_core = 1'b0;
    end
end

// scan_clk runs at its own period, although only the end of the registers run selects it
initial begin
    scan_clk = 1'b0;
    forever begin
        #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    end
end

for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_clock
    initial begin
        dfi_phase[channel] = 0.625 + 0.156 * channel;
        clk_dfi[channel] = 1'b0;
        #(dfi_phase[channel]) clk_dfi[channel] = 1'b1;
        forever begin
            #(DFI_PERIOD / 2.0) clk_dfi[channel] = 1'b0;
            #(DFI_PERIOD / 2.0) clk_dfi[channel] = 1'b1;
        end
    end
end

// Inputs for the next rising edge are driven on the falling edge, and the transfers of that
// edge are read once the block's combinational outputs have followed them.
always @(negedge clk_core) begin
    if (bench != null && bench.clocks_running) begin
        bench.core_drive();
        copy_inputs();
        #0;
        bench.core_sample();
    end
end

always @(inputs_changed) begin
    copy_inputs();
end

for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_dfi
    always @(negedge clk_dfi[channel]) begin
        if (bench != null && bench.clocks_running) begin
            bench.dfi_cycle(channel);
            in_dfi_rddata[channel] = bench.dfi_rddata[channel];
            in_dfi_rddata_valid[channel] = bench.dfi_rddata_valid[channel];
            in_dfi_wrcmd[channel] = bench.dfi_wrcmd[channel];
        end
    end
end

initial begin
    bench = new();
    #0.001;
    bench.main();
end

endmodule
