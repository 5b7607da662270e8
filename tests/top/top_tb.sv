`timescale 1ns/1ps
// Unit testbench of the top with transaction models of the lanes.
module top_tb;

import top_tb_pkg::*;

localparam real CORE_PERIOD = 0.8889;

localparam logic [11:0] REG_ID = 12'h000;
localparam logic [11:0] REG_CTRL = 12'h004;
localparam logic [11:0] REG_STATUS = 12'h008;
localparam logic [11:0] REG_CHAN_READY = 12'h00C;
localparam logic [11:0] REG_CHECK_BASE_LO = 12'h010;
localparam logic [11:0] REG_CHECK_BASE_HI = 12'h014;
localparam logic [11:0] REG_WRLAT = 12'h018;
localparam logic [11:0] REG_DRAIN = 12'h01C;
localparam logic [11:0] REG_SCRUB_GAP = 12'h020;
localparam logic [11:0] REG_PATROL_LINES = 12'h024;
localparam logic [11:0] REG_IRQ_STATUS = 12'h030;
localparam logic [11:0] REG_IRQ_ENABLE = 12'h034;
localparam logic [11:0] REG_CE_COUNT = 12'h040;
localparam logic [11:0] REG_UE_COUNT = 12'h060;
localparam logic [11:0] REG_LOG_STATUS = 12'h080;
localparam logic [11:0] REG_LOG_ADDR_LO = 12'h084;
localparam logic [11:0] REG_LOG_ADDR_HI = 12'h088;

// PORTS
logic         clk_core = 1'b0;
logic         clk_dfi = 1'b0;
logic         rst_core_n = 1'b0;
wire          cfg_phase;
wire          irq;
logic         req_valid [8];
wire          req_ready [8];
logic         req_write [8];
logic [33:0]  req_addr [8];
logic [255:0] req_data [8];
wire          rsp_valid [8];
logic         rsp_ready [8];
wire  [33:0]  rsp_addr [8];
wire  [255:0] rsp_data [8];
wire  [1:0]   rsp_status [8];
wire          cmd_valid [8];
logic         cmd_ready [8];
wire          cmd_write [8];
wire          cmd_check [8];
wire  [33:0]  cmd_addr [8];
logic         scr_req_valid = 1'b0;
wire          scr_req_ready;
logic [2:0]   scr_req_channel = 3'd0;
logic [33:0]  scr_req_addr = 34'd0;
logic [15:0]  scr_req_lines = 16'd0;
wire          scr_done_valid;
wire  [1:0]   scr_done_status;
logic         axi_awvalid = 1'b0;
wire          axi_awready;
logic [11:0]  axi_awaddr = 12'd0;
logic         axi_wvalid = 1'b0;
wire          axi_wready;
logic [31:0]  axi_wdata = 32'd0;
wire          axi_bvalid;
logic         axi_bready = 1'b0;
wire  [1:0]   axi_bresp;
logic         axi_arvalid = 1'b0;
wire          axi_arready;
logic [11:0]  axi_araddr = 12'd0;
wire          axi_rvalid;
logic         axi_rready = 1'b0;
wire  [31:0]  axi_rdata;
wire  [1:0]   axi_rresp;
wire  [139:0] scan_out;

always #(CORE_PERIOD / 2) clk_core = ~clk_core;
always #0.625 clk_dfi = ~clk_dfi;

pinto_ecc dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .cfg_phase(cfg_phase),
    .clk_dfi0(clk_dfi), .rst_dfi0_n(1'b1), .dfi0_rddata(128'd0), .dfi0_rddata_valid(1'b0),
    .dfi0_wrcmd(1'b0), .dfi0_wrdata(), .dfi0_wrdata_en(), .dfi0_wrdata_mask(),
    .ctl0_req_valid(req_valid[0]), .ctl0_req_ready(req_ready[0]), .ctl0_req_write(req_write[0]),
    .ctl0_req_addr(req_addr[0]), .ctl0_req_data(req_data[0]),
    .ctl0_rsp_valid(rsp_valid[0]), .ctl0_rsp_ready(rsp_ready[0]), .ctl0_rsp_addr(rsp_addr[0]),
    .ctl0_rsp_data(rsp_data[0]), .ctl0_rsp_status(rsp_status[0]),
    .ctl0_cmd_valid(cmd_valid[0]), .ctl0_cmd_ready(cmd_ready[0]), .ctl0_cmd_write(cmd_write[0]),
    .ctl0_cmd_check(cmd_check[0]), .ctl0_cmd_addr(cmd_addr[0]),
    .clk_dfi1(clk_dfi), .rst_dfi1_n(1'b1), .dfi1_rddata(128'd0), .dfi1_rddata_valid(1'b0),
    .dfi1_wrcmd(1'b0), .dfi1_wrdata(), .dfi1_wrdata_en(), .dfi1_wrdata_mask(),
    .ctl1_req_valid(req_valid[1]), .ctl1_req_ready(req_ready[1]), .ctl1_req_write(req_write[1]),
    .ctl1_req_addr(req_addr[1]), .ctl1_req_data(req_data[1]),
    .ctl1_rsp_valid(rsp_valid[1]), .ctl1_rsp_ready(rsp_ready[1]), .ctl1_rsp_addr(rsp_addr[1]),
    .ctl1_rsp_data(rsp_data[1]), .ctl1_rsp_status(rsp_status[1]),
    .ctl1_cmd_valid(cmd_valid[1]), .ctl1_cmd_ready(cmd_ready[1]), .ctl1_cmd_write(cmd_write[1]),
    .ctl1_cmd_check(cmd_check[1]), .ctl1_cmd_addr(cmd_addr[1]),
    .clk_dfi2(clk_dfi), .rst_dfi2_n(1'b1), .dfi2_rddata(128'd0), .dfi2_rddata_valid(1'b0),
    .dfi2_wrcmd(1'b0), .dfi2_wrdata(), .dfi2_wrdata_en(), .dfi2_wrdata_mask(),
    .ctl2_req_valid(req_valid[2]), .ctl2_req_ready(req_ready[2]), .ctl2_req_write(req_write[2]),
    .ctl2_req_addr(req_addr[2]), .ctl2_req_data(req_data[2]),
    .ctl2_rsp_valid(rsp_valid[2]), .ctl2_rsp_ready(rsp_ready[2]), .ctl2_rsp_addr(rsp_addr[2]),
    .ctl2_rsp_data(rsp_data[2]), .ctl2_rsp_status(rsp_status[2]),
    .ctl2_cmd_valid(cmd_valid[2]), .ctl2_cmd_ready(cmd_ready[2]), .ctl2_cmd_write(cmd_write[2]),
    .ctl2_cmd_check(cmd_check[2]), .ctl2_cmd_addr(cmd_addr[2]),
    .clk_dfi3(clk_dfi), .rst_dfi3_n(1'b1), .dfi3_rddata(128'd0), .dfi3_rddata_valid(1'b0),
    .dfi3_wrcmd(1'b0), .dfi3_wrdata(), .dfi3_wrdata_en(), .dfi3_wrdata_mask(),
    .ctl3_req_valid(req_valid[3]), .ctl3_req_ready(req_ready[3]), .ctl3_req_write(req_write[3]),
    .ctl3_req_addr(req_addr[3]), .ctl3_req_data(req_data[3]),
    .ctl3_rsp_valid(rsp_valid[3]), .ctl3_rsp_ready(rsp_ready[3]), .ctl3_rsp_addr(rsp_addr[3]),
    .ctl3_rsp_data(rsp_data[3]), .ctl3_rsp_status(rsp_status[3]),
    .ctl3_cmd_valid(cmd_valid[3]), .ctl3_cmd_ready(cmd_ready[3]), .ctl3_cmd_write(cmd_write[3]),
    .ctl3_cmd_check(cmd_check[3]), .ctl3_cmd_addr(cmd_addr[3]),
    .clk_dfi4(clk_dfi), .rst_dfi4_n(1'b1), .dfi4_rddata(128'd0), .dfi4_rddata_valid(1'b0),
    .dfi4_wrcmd(1'b0), .dfi4_wrdata(), .dfi4_wrdata_en(), .dfi4_wrdata_mask(),
    .ctl4_req_valid(req_valid[4]), .ctl4_req_ready(req_ready[4]), .ctl4_req_write(req_write[4]),
    .ctl4_req_addr(req_addr[4]), .ctl4_req_data(req_data[4]),
    .ctl4_rsp_valid(rsp_valid[4]), .ctl4_rsp_ready(rsp_ready[4]), .ctl4_rsp_addr(rsp_addr[4]),
    .ctl4_rsp_data(rsp_data[4]), .ctl4_rsp_status(rsp_status[4]),
    .ctl4_cmd_valid(cmd_valid[4]), .ctl4_cmd_ready(cmd_ready[4]), .ctl4_cmd_write(cmd_write[4]),
    .ctl4_cmd_check(cmd_check[4]), .ctl4_cmd_addr(cmd_addr[4]),
    .clk_dfi5(clk_dfi), .rst_dfi5_n(1'b1), .dfi5_rddata(128'd0), .dfi5_rddata_valid(1'b0),
    .dfi5_wrcmd(1'b0), .dfi5_wrdata(), .dfi5_wrdata_en(), .dfi5_wrdata_mask(),
    .ctl5_req_valid(req_valid[5]), .ctl5_req_ready(req_ready[5]), .ctl5_req_write(req_write[5]),
    .ctl5_req_addr(req_addr[5]), .ctl5_req_data(req_data[5]),
    .ctl5_rsp_valid(rsp_valid[5]), .ctl5_rsp_ready(rsp_ready[5]), .ctl5_rsp_addr(rsp_addr[5]),
    .ctl5_rsp_data(rsp_data[5]), .ctl5_rsp_status(rsp_status[5]),
    .ctl5_cmd_valid(cmd_valid[5]), .ctl5_cmd_ready(cmd_ready[5]), .ctl5_cmd_write(cmd_write[5]),
    .ctl5_cmd_check(cmd_check[5]), .ctl5_cmd_addr(cmd_addr[5]),
    .clk_dfi6(clk_dfi), .rst_dfi6_n(1'b1), .dfi6_rddata(128'd0), .dfi6_rddata_valid(1'b0),
    .dfi6_wrcmd(1'b0), .dfi6_wrdata(), .dfi6_wrdata_en(), .dfi6_wrdata_mask(),
    .ctl6_req_valid(req_valid[6]), .ctl6_req_ready(req_ready[6]), .ctl6_req_write(req_write[6]),
    .ctl6_req_addr(req_addr[6]), .ctl6_req_data(req_data[6]),
    .ctl6_rsp_valid(rsp_valid[6]), .ctl6_rsp_ready(rsp_ready[6]), .ctl6_rsp_addr(rsp_addr[6]),
    .ctl6_rsp_data(rsp_data[6]), .ctl6_rsp_status(rsp_status[6]),
    .ctl6_cmd_valid(cmd_valid[6]), .ctl6_cmd_ready(cmd_ready[6]), .ctl6_cmd_write(cmd_write[6]),
    .ctl6_cmd_check(cmd_check[6]), .ctl6_cmd_addr(cmd_addr[6]),
    .clk_dfi7(clk_dfi), .rst_dfi7_n(1'b1), .dfi7_rddata(128'd0), .dfi7_rddata_valid(1'b0),
    .dfi7_wrcmd(1'b0), .dfi7_wrdata(), .dfi7_wrdata_en(), .dfi7_wrdata_mask(),
    .ctl7_req_valid(req_valid[7]), .ctl7_req_ready(req_ready[7]), .ctl7_req_write(req_write[7]),
    .ctl7_req_addr(req_addr[7]), .ctl7_req_data(req_data[7]),
    .ctl7_rsp_valid(rsp_valid[7]), .ctl7_rsp_ready(rsp_ready[7]), .ctl7_rsp_addr(rsp_addr[7]),
    .ctl7_rsp_data(rsp_data[7]), .ctl7_rsp_status(rsp_status[7]),
    .ctl7_cmd_valid(cmd_valid[7]), .ctl7_cmd_ready(cmd_ready[7]), .ctl7_cmd_write(cmd_write[7]),
    .ctl7_cmd_check(cmd_check[7]), .ctl7_cmd_addr(cmd_addr[7]),
    .scr_req_valid(scr_req_valid), .scr_req_ready(scr_req_ready), .scr_req_channel(scr_req_channel),
    .scr_req_addr(scr_req_addr), .scr_req_lines(scr_req_lines), .scr_done_valid(scr_done_valid),
    .scr_done_status(scr_done_status),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr), .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(4'hf), .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready), .axi_bresp(axi_bresp), .axi_arvalid(axi_arvalid), .axi_arready(axi_arready),
    .axi_araddr(axi_araddr), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp), .irq(irq),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_cap_en(2'b00), .scan_in(140'd0),
    .scan_out(scan_out)
);

initial begin
    dut.u_lane0.channel = 0;
    dut.u_lane1.channel = 1;
    dut.u_lane2.channel = 2;
    dut.u_lane3.channel = 3;
    dut.u_lane4.channel = 4;
    dut.u_lane5.channel = 5;
    dut.u_lane6.channel = 6;
    dut.u_lane7.channel = 7;
end

// CLOCK EDGES OF clk_cfg
// cfg_phase is taken at the falling edge, so after a rising edge it tells whether that
// edge was also a clk_cfg edge.
bit cfg_edge_now = 1'b0;

always @(negedge clk_core) begin
    cfg_edge_now = cfg_phase;
end

task automatic cfg_edge();
    do begin
        @(posedge clk_core);
    end while (!cfg_edge_now);
endtask

task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
endtask

// AXI4-LITE
task automatic axi_write(logic [11:0] address, logic [31:0] value);
    cfg_edge();
    axi_awvalid <= 1'b1;
    axi_awaddr <= address;
    axi_wvalid <= 1'b1;
    axi_wdata <= value;
    do begin
        cfg_edge();
    end while (!axi_awready);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_bready <= 1'b1;
    do begin
        cfg_edge();
    end while (!axi_bvalid);
    axi_bready <= 1'b0;
endtask

task automatic axi_read(logic [11:0] address, output logic [31:0] value);
    cfg_edge();
    axi_arvalid <= 1'b1;
    axi_araddr <= address;
    do begin
        cfg_edge();
    end while (!axi_arready);
    axi_arvalid <= 1'b0;
    axi_rready <= 1'b1;
    do begin
        cfg_edge();
    end while (!axi_rvalid);
    value = axi_rdata;
    axi_rready <= 1'b0;
endtask

task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
endtask

// CONTROLLER REQUESTS
typedef struct {
    logic         write;
    logic [28:0]  line;
    logic [255:0] data;
} fg_t;

fg_t send_q [8][$];
fg_t sent [8][$];
int  ctl_ready_percent = 100;
int  request_percent = 100;

task automatic send(int channel, logic write, logic [28:0] line, logic [255:0] data = '0);
    fg_t entry;
    entry.write = write;
    entry.line = line;
    entry.data = data;
    send_q[channel].push_back(entry);
endtask

function automatic logic [255:0] random_line();
    logic [255:0] value;
    for (int part = 0; part < 8; part++) begin
        value[32*part +: 32] = $urandom();
    end
    return value;
endfunction

// Output links that hold valid must hold their payload
logic         rsp_held [8];
logic [291:0] rsp_last [8];
logic         cmd_held [8];
logic [35:0]  cmd_last [8];
int           cmd_seen [8];

always @(posedge clk_core) begin
    for (int channel = 0; channel < 8; channel++) begin
        if (!rst_core_n) begin
            req_valid[channel] <= 1'b0;
            rsp_ready[channel] <= 1'b0;
            cmd_ready[channel] <= 1'b0;
            rsp_held[channel] <= 1'b0;
            cmd_held[channel] <= 1'b0;
        end else begin
            // requests
            if (req_valid[channel] && req_ready[channel]) begin
                sent[channel].push_back(send_q[channel].pop_front());
            end
            if (!req_valid[channel] || req_ready[channel]) begin
                if (send_q[channel].size() > (req_valid[channel] && req_ready[channel] ? 0 : 0)
                    && $urandom_range(99) < request_percent) begin
                    req_valid[channel] <= 1'b1;
                    req_write[channel] <= send_q[channel][0].write;
                    req_addr[channel] <= {send_q[channel][0].line, 5'd0};
                    req_data[channel] <= send_q[channel][0].data;
                end else begin
                    req_valid[channel] <= 1'b0;
                end
            end

            // responses
            if (rsp_held[channel] && (!rsp_valid[channel]
                                      || rsp_last[channel] !== {rsp_addr[channel], rsp_data[channel], rsp_status[channel]})) begin
                fail($sformatf("ch%0d response withdrawn or changed while waiting", channel));
            end
            if (rsp_valid[channel] && rsp_ready[channel]) begin
                if (fg_responses[channel].size() == 0) begin
                    fail($sformatf("ch%0d response with no read at the lane", channel));
                end else begin
                    response_t expected;
                    expected = fg_responses[channel].pop_front();
                    if (rsp_addr[channel] !== {expected.line, 5'd0} || rsp_data[channel] !== expected.data
                        || rsp_status[channel] !== expected.status) begin
                        fail($sformatf("ch%0d response %h status %0d, expected %h status %0d", channel,
                                       rsp_addr[channel], rsp_status[channel], {expected.line, 5'd0},
                                       expected.status));
                    end
                end
            end
            rsp_held[channel] <= rsp_valid[channel] && !rsp_ready[channel];
            rsp_last[channel] <= {rsp_addr[channel], rsp_data[channel], rsp_status[channel]};
            rsp_ready[channel] <= ($urandom_range(99) < ctl_ready_percent);

            // commands
            if (cmd_held[channel] && (!cmd_valid[channel]
                                      || cmd_last[channel] !== {cmd_write[channel], cmd_check[channel], cmd_addr[channel]})) begin
                fail($sformatf("ch%0d command withdrawn or changed while waiting", channel));
            end
            if (cmd_valid[channel] && cmd_ready[channel]) begin
                if (cmd_seen[channel] >= commands[channel].size()) begin
                    fail($sformatf("ch%0d command the lane never issued", channel));
                end else if (cmd_write[channel] !== commands[channel][cmd_seen[channel]].write
                             || cmd_addr[channel] !== {commands[channel][cmd_seen[channel]].line, 5'd0}) begin
                    fail($sformatf("ch%0d command %0d is %h, expected %h", channel, cmd_seen[channel],
                                   cmd_addr[channel], {commands[channel][cmd_seen[channel]].line, 5'd0}));
                end
                cmd_seen[channel]++;
            end
            cmd_held[channel] <= cmd_valid[channel] && !cmd_ready[channel];
            cmd_last[channel] <= {cmd_write[channel], cmd_check[channel], cmd_addr[channel]};
            cmd_ready[channel] <= ($urandom_range(99) < ctl_ready_percent);
        end
    end
end

// A write-back never wins while a foreground write of its line is registered in the
// request stage, and drops decided in the cycle itself are counted.
int same_cycle_drops = 0;

for (genvar watch = 0; watch < 8; watch++) begin : g_watch
    always @(posedge clk_core) begin
        if (dut.g_channel[watch].u_request_mux.take_write_back) begin
            if ((dut.g_channel[watch].fg_entry_write[0]
                 && dut.g_channel[watch].fg_entry_line[28:0] == dut.g_channel[watch].write_back_line)
                || (dut.g_channel[watch].fg_entry_write[1]
                    && dut.g_channel[watch].fg_entry_line[57:29] == dut.g_channel[watch].write_back_line)) begin
                fail($sformatf("ch%0d write-back of line %h wins beside a foreground write to it", watch,
                               dut.g_channel[watch].write_back_line));
            end
        end
        if (dut.g_channel[watch].write_back_valid && !dut.g_channel[watch].u_scrub_channel.candidate_cancel
            && dut.g_channel[watch].u_scrub_channel.head_hit) begin
            same_cycle_drops++;
        end
    end
end

// Foreground requests reach the lane in the order they were accepted, between scrub requests
task automatic check_order();
    for (int channel = 0; channel < 8; channel++) begin
        int index = 0;
        foreach (accepted[channel][position]) begin
            request_t request;
            request = accepted[channel][position];
            if (request.kind <= 3'd1) begin
                if (index >= sent[channel].size()) begin
                    fail($sformatf("ch%0d lane took a foreground request never sent", channel));
                end else if (request.line !== sent[channel][index].line
                             || request.kind[0] !== sent[channel][index].write
                             || (request.kind == 3'd1 && request.data !== sent[channel][index].data)) begin
                    fail($sformatf("ch%0d foreground request %0d is line %h, expected %h", channel, index,
                                   request.line, sent[channel][index].line));
                end
                index++;
            end
        end
        if (index != sent[channel].size()) begin
            fail($sformatf("ch%0d %0d requests sent, %0d reached the lane", channel, sent[channel].size(), index));
        end
    end
endtask

task automatic wait_traffic(int limit);
    int cycles = 0;
    bit busy;
    do begin
        core_cycles(10);
        cycles += 10;
        busy = 1'b0;
        for (int channel = 0; channel < 8; channel++) begin
            busy |= (send_q[channel].size() != 0) || (fg_responses[channel].size() != 0)
                  || (cmd_seen[channel] != commands[channel].size());
        end
    end while (busy && cycles < limit);
    if (busy) begin
        fail("traffic did not drain");
    end
endtask

// SCRUB COMMANDS
typedef struct {
    int           channel;
    logic [28:0]  line;
    int           lines;
} scrub_t;

scrub_t scrub_q [$];
int     done_channels [$];
int     done_status [$];
int     accepted_scrubs [$];

task automatic scrub(int channel, logic [28:0] line, int lines);
    scrub_t entry;
    entry.channel = channel;
    entry.line = line;
    entry.lines = lines;
    scrub_q.push_back(entry);
endtask

always @(posedge clk_core) begin
    if (!rst_core_n) begin
        scr_req_valid <= 1'b0;
    end else begin
        if (scr_req_valid && scr_req_ready) begin
            accepted_scrubs.push_back(scrub_q[0].channel);
            void'(scrub_q.pop_front());
        end
        if (!scr_req_valid || scr_req_ready) begin
            if (scrub_q.size() > 0) begin
                scr_req_valid <= 1'b1;
                scr_req_channel <= 3'(scrub_q[0].channel);
                scr_req_addr <= {scrub_q[0].line, 5'd0};
                scr_req_lines <= 16'(scrub_q[0].lines);
            end else begin
                scr_req_valid <= 1'b0;
            end
        end
        if (scr_done_valid) begin
            done_channels.push_back(accepted_scrubs.size() > done_channels.size()
                                    ? accepted_scrubs[done_channels.size()] : -1);
            done_status.push_back(scr_done_status);
        end
    end
end

task automatic wait_scrubs(int count, int limit);
    int cycles = 0;
    while (done_status.size() < count && cycles < limit) begin
        core_cycles(10);
        cycles += 10;
    end
    if (done_status.size() < count) begin
        fail($sformatf("%0d of %0d scrub commands done", done_status.size(), count));
    end
endtask

// ERROR INJECTION
function automatic void flip_data(int channel, logic [28:0] line, int word, int position);
    touch(channel, line);
    data_mem[key(channel, line)][64*word + position] ^= 1'b1;
endfunction

function automatic void flip_check(int channel, logic [28:0] line, int word, int position);
    touch(channel, line);
    check_mem[key(channel, line)][8*word + position] ^= 1'b1;
endfunction

function automatic void expect_stored(int channel, logic [28:0] line, logic [255:0] data, logic [31:0] check);
    longint k = key(channel, line);
    if (data_mem[k] !== data || check_mem[k] !== check) begin
        fail($sformatf("ch%0d line %h holds %h / %h, expected %h / %h", channel, line, data_mem[k],
                       check_mem[k], data, check));
    end
endfunction

function automatic logic [31:0] clean_check(logic [255:0] data);
    logic [31:0] check;
    for (int word = 0; word < 4; word++) begin
        check[8*word +: 8] = encode(data[64*word +: 64]);
    end
    return check;
endfunction

// SET-UP
task automatic configure();
    axi_write(REG_CHECK_BASE_LO, 32'h0000_0000);
    axi_write(REG_CHECK_BASE_HI, 32'h2);
    axi_write(REG_CHAN_READY, 32'hff);
endtask

task automatic wait_scrub_idle(int limit);
    logic [31:0] value;
    int cycles = 0;
    do begin
        axi_read(REG_STATUS, value);
        cycles += 8;
    end while (value[23:16] != 8'd0 && cycles < limit);
    if (value[23:16] != 8'd0) begin
        fail($sformatf("scrub still active: %h", value[23:16]));
    end
endtask

// TESTS
task automatic test_traffic();
    configure();
    for (int channel = 0; channel < 8; channel++) begin
        for (int line = 0; line < 64; line += 5) begin
            flip_data(channel, 29'(line), line % 4, (line * 7) % 64);
        end
    end
    axi_write(REG_SCRUB_GAP, 32'd3);
    axi_write(REG_PATROL_LINES, 32'd64);
    axi_write(REG_CTRL, 32'h1);
    ctl_ready_percent = 70;
    ready_percent = 80;
    request_percent = 80;
    for (int channel = 0; channel < 8; channel++) begin
        for (int index = 0; index < 500; index++) begin
            logic [28:0] line;
            line = 29'($urandom_range(63));
            send(channel, $urandom_range(99) < 40, line, random_line());
        end
    end
    wait_traffic(40000);
    axi_write(REG_CTRL, 32'h0);
    wait_scrub_idle(4000);
    ctl_ready_percent = 100;
    wait_traffic(2000);
    check_order();
endtask

task automatic test_scrub();
    logic [28:0] start = 29'h1003;
    logic [28:0] second = 29'h5000;
    logic [255:0] original [logic [28:0]];
    logic [31:0]  check_original [logic [28:0]];
    logic [255:0] expected_data;
    logic [31:0]  expected_check;
    configure();
    for (int offset = 0; offset < 130; offset++) begin
        touch(3, start + 29'(offset));
        original[start + 29'(offset)] = data_mem[key(3, start + 29'(offset))];
        check_original[start + 29'(offset)] = check_mem[key(3, start + 29'(offset))];
    end
    flip_data(3, start + 1, 0, 5);
    flip_check(3, start + 10, 2, 3);
    flip_data(3, start + 20, 1, 7);
    flip_data(3, start + 20, 1, 9);
    flip_data(3, start + 30, 0, 0);
    flip_data(3, start + 30, 3, 40);
    flip_data(3, start + 30, 3, 41);
    flip_data(3, start + 100, 3, 63);
    flip_check(3, second + 4, 1, 7);
    scrub(3, start, 130);
    scrub(4, 29'h2000, 8);
    scrub(5, 29'h3000, 0);
    scrub(3, second, 10);
    wait_scrubs(4, 20000);
    wait_scrub_idle(2000);

    // completion in acceptance order
    if (accepted_scrubs.size() != 4 || accepted_scrubs[0] != 3 || accepted_scrubs[3] != 3) begin
        fail("scrub commands accepted out of order");
    end
    for (int index = 0; index < done_status.size(); index++) begin
        int expected [4];
        expected = '{2, 0, 0, 1};
        if (done_status[index] != expected[index]) begin
            fail($sformatf("scrub command %0d done with status %0d, expected %0d", index, done_status[index],
                           expected[index]));
        end
    end

    // each line once, each group's check line once per window
    for (int offset = -2; offset < 132; offset++) begin
        longint k;
        int expected;
        int seen;
        k = key(3, start + 29'(offset));
        expected = (offset >= 0 && offset < 130) ? 1 : 0;
        seen = scrub_reads.exists(k) ? scrub_reads[k] : 0;
        if (seen != expected) begin
            fail($sformatf("ch3 line %h scrubbed %0d times", start + 29'(offset), seen));
        end
    end
    for (logic [28:0] group = start >> 3; group <= (start + 129) >> 3; group++) begin
        longint k;
        k = key(3, group);
        if (!check_reads.exists(k) || check_reads[k] != 1) begin
            fail($sformatf("ch3 check line of group %h read %0d times", group,
                           check_reads.exists(k) ? check_reads[k] : 0));
        end
    end
    if (!scrub_reads.exists(key(5, 29'h3000)) || scrub_reads.exists(key(5, 29'h3001))) begin
        fail("ch5 scrub of zero lines did not read exactly one line");
    end

    // stored results
    expect_stored(3, start + 1, original[start + 1], check_original[start + 1]);
    expect_stored(3, start + 10, original[start + 10], check_original[start + 10]);
    expected_data = original[start + 20];
    expected_data[64 + 7] ^= 1'b1;
    expected_data[64 + 9] ^= 1'b1;
    expect_stored(3, start + 20, expected_data, check_original[start + 20]);
    expected_data = original[start + 30];
    expected_data[192 + 40] ^= 1'b1;
    expected_data[192 + 41] ^= 1'b1;
    expect_stored(3, start + 30, expected_data, check_original[start + 30]);
    expect_stored(3, start + 100, original[start + 100], check_original[start + 100]);
    if (!merges.exists(key(3, start + 10)) || write_backs.exists(key(3, start + 10))) begin
        fail("check-bit error not repaired by a merge alone");
    end
    if (write_backs.exists(key(3, start + 20)) || merges.exists(key(3, start + 20))) begin
        fail("uncorrectable line written back");
    end
    if (write_backs.exists(key(3, start + 2))) begin
        fail("clean line written back");
    end

    // counters, log and interrupt status
    expect_register(REG_CE_COUNT + 12, 32'd5);
    expect_register(REG_UE_COUNT + 12, 32'd2);
    expect_register(REG_CE_COUNT + 16, 32'd0);
    expect_register(REG_LOG_STATUS, {8'd0, column(5), 6'd0, 2'd0, 1'b1, 3'd3, 2'd1, 1'b1, 1'b1});
    expect_register(REG_LOG_ADDR_LO, {start[26:0] + 27'd1, 5'd0});
    expect_register(REG_IRQ_STATUS, 32'h17);
    axi_write(REG_IRQ_STATUS, 32'h05);
    expect_register(REG_IRQ_STATUS, 32'h12);
    axi_write(REG_CE_COUNT + 12, 32'd0);
    expect_register(REG_CE_COUNT + 12, 32'd0);
    expect_register(REG_UE_COUNT + 12, 32'd2);
    axi_write(REG_LOG_STATUS, 32'd1);
    expect_register(REG_LOG_STATUS, 32'd0, 32'h3);
endtask

// A foreground write of a line with a pending write-back, swept over the cycles around it
task automatic test_cancel();
    configure();
    axi_write(REG_SCRUB_GAP, 32'd0);
    latency = 4;
    for (int round = 0; round < 24; round++) begin
        logic [28:0] line [8];
        logic [255:0] value [8];
        for (int channel = 0; channel < 8; channel++) begin
            line[channel] = 29'h8000 + 29'(64 * round) + 29'(channel);
            value[channel] = random_line();
            flip_data(channel, line[channel], channel % 4, round);
            scrub(channel, line[channel], 1);
        end
        core_cycles(4);
        for (int channel = 0; channel < 8; channel++) begin
            fork
                automatic int index = channel;
                automatic int delay = 2 * round + index % 3;
                begin
                    core_cycles(delay);
                    send(index, 1'b1, line[index], value[index]);
                end
            join_none
        end
        wait_scrubs(8 * (round + 1), 4000);
        wait_traffic(2000);
        for (int channel = 0; channel < 8; channel++) begin
            expect_stored(channel, line[channel], value[channel], clean_check(value[channel]));
        end
    end
    check_order();
    $display("NOTE %0d write-backs dropped in the cycle of the foreground write", same_cycle_drops);
    if (same_cycle_drops == 0) begin
        fail("the sweep never met a write-back and its foreground write in one cycle");
    end
endtask

task automatic test_registers();
    logic [31:0] value;
    expect_register(REG_ID, 32'h5045_0001);
    expect_register(REG_CTRL, 32'd0);
    expect_register(REG_CHAN_READY, 32'd0);
    expect_register(REG_WRLAT, 32'd8);
    expect_register(REG_DRAIN, 32'd256);
    expect_register(REG_SCRUB_GAP, 32'd16);
    expect_register(REG_PATROL_LINES, 32'd0);
    expect_register(REG_IRQ_STATUS, 32'd0);
    expect_register(REG_LOG_STATUS, 32'd0);
    axi_write(REG_CHECK_BASE_LO, 32'hffff_ffff);
    expect_register(REG_CHECK_BASE_LO, 32'hffff_ffe0);
    axi_write(REG_CHECK_BASE_HI, 32'hffff_ffff);
    expect_register(REG_CHECK_BASE_HI, 32'h3);
    axi_write(REG_WRLAT, 32'hffff_fff5);
    expect_register(REG_WRLAT, 32'h5);
    axi_write(REG_DRAIN, 32'hffff_ffff);
    expect_register(REG_DRAIN, 32'h3ff);
    axi_write(REG_PATROL_LINES, 32'hffff_ffff);
    expect_register(REG_PATROL_LINES, 32'h1fff_ffff);
    axi_write(REG_IRQ_ENABLE, 32'hffff_ffff);
    expect_register(REG_IRQ_ENABLE, 32'h1f);
    axi_write(REG_ID, 32'd0);
    expect_register(REG_ID, 32'h5045_0001);
    expect_register(12'h0fc, 32'd0);
    if (irq !== 1'b0) begin
        fail("interrupt with no status");
    end
    axi_write(REG_CHAN_READY, 32'hff);
    axi_write(REG_PATROL_LINES, 32'd0);
    flip_data(6, 29'h40, 2, 3);
    send(6, 1'b0, 29'h40);
    wait_traffic(1000);
    core_cycles(4);
    expect_register(REG_CE_COUNT + 24, 32'd1);
    expect_register(REG_IRQ_STATUS, 32'h1);
    cfg_edge();
    cfg_edge();
    if (irq !== 1'b1) begin
        fail("no interrupt for an enabled status bit");
    end
    axi_write(REG_IRQ_STATUS, 32'h1);
    cfg_edge();
    cfg_edge();
    if (irq !== 1'b0) begin
        fail("interrupt after its status bit was cleared");
    end
    axi_read(REG_LOG_STATUS, value);
    if (value[1:0] != 2'b01 || value[6:4] != 3'd6 || value[7] != 1'b0) begin
        fail($sformatf("log status %h after one foreground error on channel 6", value));
    end
endtask

// DFI reset of one channel while its scrub command runs
task automatic test_dfi_reset();
    logic [31:0] value;
    configure();
    latency = 60;
    scrub(2, 29'h9000, 300);
    core_cycles(300);
    for (int channel = 0; channel < 8; channel++) begin
        send(channel, 1'b0, 29'h100);
    end
    // a read and a write held in the request stage when the reset comes
    stall[2] = 1'b1;
    send(2, 1'b0, 29'h180);
    send(2, 1'b1, 29'h181, random_line());
    core_cycles(20);
    if (send_q[2].size() != 0) begin
        fail("ch2 requests not all taken before the DFI reset");
    end
    in_reset[2] = 1'b1;
    reset_pulse[2] = 1'b1;
    core_cycles(1);
    reset_pulse[2] = 1'b0;
    core_cycles(3);
    for (int cycle = 0; cycle < 40; cycle++) begin
        if (req_ready[2] !== 1'b0 || cmd_valid[2] !== 1'b0) begin
            fail("channel 2 port open while its lane is in reset");
        end
        core_cycles(1);
    end
    in_reset[2] = 1'b0;
    stall[2] = 1'b0;
    wait_scrubs(1, 4000);
    if (done_status.size() > 0 && done_status[0] != 3) begin
        fail($sformatf("scrub cut by a DFI reset done with status %0d", done_status[0]));
    end
    expect_register(REG_CHAN_READY, 32'hfb);
    axi_read(REG_IRQ_STATUS, value);
    if (value[3] !== 1'b1 || value[2] !== 1'b1) begin
        fail($sformatf("interrupt status %h after a DFI reset", value));
    end
    axi_write(REG_CHAN_READY, 32'hff);
    latency = 20;
    scrub(2, 29'ha000, 16);
    wait_scrubs(2, 4000);
    if (done_status.size() > 1 && done_status[1] != 0) begin
        fail($sformatf("scrub after the DFI reset done with status %0d", done_status[1]));
    end
    wait_traffic(2000);

    // writes taken before the reset never reach the lane, the read is answered
    foreach (accepted[2][position]) begin
        if (accepted[2][position].kind == 3'd1 && accepted[2][position].line == 29'h181) begin
            fail($sformatf("ch2 write of line %h taken before the DFI reset reached the lane",
                           accepted[2][position].line));
        end
    end
    for (int index = sent[2].size() - 1; index >= 0; index--) begin
        if (sent[2][index].write && sent[2][index].line == 29'h181) begin
            sent[2].delete(index);
        end
    end
    check_order();
endtask

// Core reset in mid-traffic, then an access in the first cycle after it
task automatic test_reset_core();
    configure();
    axi_write(REG_PATROL_LINES, 32'd64);
    axi_write(REG_CTRL, 32'h1);
    ctl_ready_percent = 80;
    for (int channel = 0; channel < 8; channel++) begin
        for (int index = 0; index < 200; index++) begin
            send(channel, $urandom_range(99) < 40, 29'($urandom_range(63)), random_line());
        end
    end
    scrub(3, 29'h1000, 100);
    core_cycles(300);
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    core_cycles(6);
    for (int cycle = 0; cycle < 20; cycle++) begin
        for (int channel = 0; channel < 8; channel++) begin
            if (req_ready[channel] !== 1'b0 || rsp_valid[channel] !== 1'b0 || cmd_valid[channel] !== 1'b0) begin
                fail($sformatf("ch%0d link active in core reset", channel));
            end
        end
        if (scr_req_ready !== 1'b0 || scr_done_valid !== 1'b0 || axi_awready !== 1'b0 || axi_arready !== 1'b0
            || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
            fail("scrub or register port active in core reset");
        end
        core_cycles(1);
    end
    for (int channel = 0; channel < 8; channel++) begin
        send_q[channel].delete();
        sent[channel].delete();
        fg_responses[channel].delete();
        accepted[channel].delete();
        cmd_seen[channel] = 0;
    end
    scrub_q.delete();
    accepted_scrubs.delete();
    done_channels.delete();
    done_status.delete();
    rst_core_n <= 1'b1;
    for (int channel = 0; channel < 8; channel++) begin
        send(channel, 1'b0, 29'h20);
        send(channel, 1'b1, 29'h21, random_line());
    end
    wait_traffic(3000);
    expect_register(REG_CTRL, 32'd0);
    expect_register(REG_PATROL_LINES, 32'd0);
    expect_register(REG_CE_COUNT + 12, 32'd0);
    expect_register(REG_STATUS, 32'd0, 32'h00ff_0000);
    configure();
    scrub(3, 29'h2000, 8);
    wait_scrubs(1, 3000);
    if (done_status.size() > 0 && done_status[0] != 0) begin
        fail($sformatf("scrub after the core reset done with status %0d", done_status[0]));
    end
    check_order();
endtask

// MAIN
string test_name;

initial begin
    for (int channel = 0; channel < 8; channel++) begin
        req_valid[channel] = 1'b0;
        rsp_ready[channel] = 1'b0;
        cmd_ready[channel] = 1'b0;
        cmd_seen[channel] = 0;
        in_reset[channel] = 1'b0;
        reset_pulse[channel] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "traffic";
    end
    fork
        begin
            #400000;
            fail("watchdog");
            $display("TOP_TB FAIL");
            $finish;
        end
    join_none
    rst_core_n = 1'b0;
    core_cycles(30);
    rst_core_n = 1'b1;
    core_cycles(20);
    case (test_name)
        "traffic": test_traffic();
        "scrub": test_scrub();
        "cancel": test_cancel();
        "registers": test_registers();
        "dfi_reset": test_dfi_reset();
        "reset_core": test_reset_core();
        default: fail({"unknown test ", test_name});
    endcase
    core_cycles(20);
    if (errors == 0) begin
        $display("TOP_TB PASS %s", test_name);
    end else begin
        $display("TOP_TB FAIL %s, %0d errors", test_name, errors);
    end
    $finish;
end

endmodule
