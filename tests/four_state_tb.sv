// Four-state check that no control output of the block is unknown after reset.
`timescale 1ns/1ps

`define CHANNEL_PORTS(n) \
    logic         clk_dfi``n; \
    logic         rst_dfi``n``_n; \
    logic [127:0] dfi``n``_rddata; \
    logic         dfi``n``_rddata_valid; \
    logic         dfi``n``_wrcmd; \
    logic [127:0] dfi``n``_wrdata; \
    logic         dfi``n``_wrdata_en; \
    logic [15:0]  dfi``n``_wrdata_mask; \
    logic         ctl``n``_req_valid; \
    logic         ctl``n``_req_ready; \
    logic         ctl``n``_req_write; \
    logic [33:0]  ctl``n``_req_addr; \
    logic [255:0] ctl``n``_req_data; \
    logic         ctl``n``_rsp_valid; \
    logic         ctl``n``_rsp_ready; \
    logic [33:0]  ctl``n``_rsp_addr; \
    logic [255:0] ctl``n``_rsp_data; \
    logic [1:0]   ctl``n``_rsp_status; \
    logic         ctl``n``_cmd_valid; \
    logic         ctl``n``_cmd_ready; \
    logic         ctl``n``_cmd_write; \
    logic         ctl``n``_cmd_check; \
    logic [33:0]  ctl``n``_cmd_addr;

`define CHANNEL_IDLE(n) \
    clk_dfi``n = 1'b0; \
    rst_dfi``n``_n = 1'b0; \
    dfi``n``_rddata = '0; \
    dfi``n``_rddata_valid = 1'b0; \
    dfi``n``_wrcmd = 1'b0; \
    ctl``n``_req_valid = 1'b0; \
    ctl``n``_req_write = 1'b0; \
    ctl``n``_req_addr = '0; \
    ctl``n``_req_data = '0; \
    ctl``n``_rsp_ready = 1'b1; \
    ctl``n``_cmd_ready = 1'b1;

// Each PHY slice clock starts at its own phase, as the slices are asynchronous
`define CHANNEL_CLOCK(n) \
    initial begin \
        #(0.013 + 0.071 * n); \
        forever #(DFI_HALF) clk_dfi``n = ~clk_dfi``n; \
    end \
    always @(negedge clk_dfi``n) \
        if (checking) \
            check(dfi``n``_wrdata_en, `"dfi``n``_wrdata_en`");

`define CHANNEL_CHECK(n) \
    check(ctl``n``_req_ready, `"ctl``n``_req_ready`"); \
    check(ctl``n``_rsp_valid, `"ctl``n``_rsp_valid`"); \
    check(ctl``n``_cmd_valid, `"ctl``n``_cmd_valid`"); \
    check(dfi``n``_wrdata_en, `"dfi``n``_wrdata_en`");

`define CHANNEL_RELEASE(n) \
    rst_dfi``n``_n = 1'b1;

module four_state_tb;

localparam real CORE_HALF = 0.4444;
localparam real DFI_HALF = 0.625;
localparam real SCAN_HALF = 5.0;
localparam int RESET_CYCLES = 40;
localparam int SETTLE_CYCLES = 24;     // into reset before the first check
localparam int RUN_CYCLES = 600;       // after reset, past the default drain of 256 cycles
localparam int CONTROL_OUTPUTS = 41;

// PORTS
`CHANNEL_PORTS(0)
`CHANNEL_PORTS(1)
`CHANNEL_PORTS(2)
`CHANNEL_PORTS(3)
`CHANNEL_PORTS(4)
`CHANNEL_PORTS(5)
`CHANNEL_PORTS(6)
`CHANNEL_PORTS(7)

logic         scr_req_valid;
logic         scr_req_ready;
logic [2:0]   scr_req_channel;
logic [33:0]  scr_req_addr;
logic [15:0]  scr_req_lines;
logic         scr_done_valid;
logic [1:0]   scr_done_status;

logic         axi_awvalid;
logic         axi_awready;
logic [11:0]  axi_awaddr;
logic         axi_wvalid;
logic         axi_wready;
logic [31:0]  axi_wdata;
logic [3:0]   axi_wstrb;
logic         axi_bvalid;
logic         axi_bready;
logic [1:0]   axi_bresp;
logic         axi_arvalid;
logic         axi_arready;
logic [11:0]  axi_araddr;
logic         axi_rvalid;
logic         axi_rready;
logic [31:0]  axi_rdata;
logic [1:0]   axi_rresp;

logic         clk_core;
logic         rst_core_n;
logic         cfg_phase;
logic         irq;
logic         scan_clk;
logic         scan_mode;
logic         scan_en;
logic [1:0]   scan_cap_en;
logic [139:0] scan_in;
logic [139:0] scan_out;

pinto_ecc u_dut (.*);

// CHECKS
logic checking = 1'b0;
int unknown_samples = 0;
bit unknown_outputs[string];

task automatic check(input logic value, input string name);
    if ($isunknown(value)) begin
        unknown_samples++;
        if (!unknown_outputs.exists(name)) begin
            unknown_outputs[name] = 1'b1;
            $display("four_state: %s is %b at %0.3f ns (%s)", name, value, $realtime,
                     rst_core_n ? "after reset" : "in reset");
        end
    end
endtask

always @(negedge clk_core) begin
    if (checking) begin
        `CHANNEL_CHECK(0)
        `CHANNEL_CHECK(1)
        `CHANNEL_CHECK(2)
        `CHANNEL_CHECK(3)
        `CHANNEL_CHECK(4)
        `CHANNEL_CHECK(5)
        `CHANNEL_CHECK(6)
        `CHANNEL_CHECK(7)
        check(scr_req_ready, "scr_req_ready");
        check(scr_done_valid, "scr_done_valid");
        check(axi_awready, "axi_awready");
        check(axi_wready, "axi_wready");
        check(axi_bvalid, "axi_bvalid");
        check(axi_arready, "axi_arready");
        check(axi_rvalid, "axi_rvalid");
        check(irq, "irq");
        check(cfg_phase, "cfg_phase");
    end
end

// CLOCKS
initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = ~clk_core;
end

initial begin
    scan_clk = 1'b0;
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
end

`CHANNEL_CLOCK(0)
`CHANNEL_CLOCK(1)
`CHANNEL_CLOCK(2)
`CHANNEL_CLOCK(3)
`CHANNEL_CLOCK(4)
`CHANNEL_CLOCK(5)
`CHANNEL_CLOCK(6)
`CHANNEL_CLOCK(7)

// STIMULUS
initial begin
    `CHANNEL_IDLE(0)
    `CHANNEL_IDLE(1)
    `CHANNEL_IDLE(2)
    `CHANNEL_IDLE(3)
    `CHANNEL_IDLE(4)
    `CHANNEL_IDLE(5)
    `CHANNEL_IDLE(6)
    `CHANNEL_IDLE(7)
    scr_req_valid = 1'b0;
    scr_req_channel = '0;
    scr_req_addr = '0;
    scr_req_lines = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    rst_core_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_cap_en = '0;
    scan_in = '0;

    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_core);
    `CHANNEL_RELEASE(0)
    `CHANNEL_RELEASE(1)
    `CHANNEL_RELEASE(2)
    `CHANNEL_RELEASE(3)
    `CHANNEL_RELEASE(4)
    `CHANNEL_RELEASE(5)
    `CHANNEL_RELEASE(6)
    `CHANNEL_RELEASE(7)
    rst_core_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);

    if (unknown_samples != 0) begin
        $error("four_state: FAIL (%0d of %0d control outputs unknown in %0d samples)",
               unknown_outputs.num(), CONTROL_OUTPUTS, unknown_samples);
    end else begin
        $display("four_state: PASS (%0d control outputs known from %0d cycles into reset to %0d cycles after it)",
                 CONTROL_OUTPUTS, SETTLE_CYCLES, RUN_CYCLES);
    end
    $finish;
end

endmodule
