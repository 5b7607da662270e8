// AXI4-Lite register file, with counters, error log and interrupt kept on the core clock.
module config_registers (
    input  wire            clk_core,
    input  wire            core_rst_n,
    input  wire            clk_cfg,
    input  wire            cfg_rst_n,
    input  wire            cfg_divider,   // high in the core cycle before a clk_cfg edge

    // AXI4-Lite, clk_cfg
    input  wire            axi_awvalid,
    output wire            axi_awready,
    input  wire [11:0]     axi_awaddr,
    input  wire            axi_wvalid,
    output wire            axi_wready,
    input  wire [31:0]     axi_wdata,
    output reg             axi_bvalid,
    input  wire            axi_bready,
    output wire [1:0]      axi_bresp,
    input  wire            axi_arvalid,
    output reg             axi_arready,
    input  wire [11:0]     axi_araddr,
    output reg             axi_rvalid,
    input  wire            axi_rready,
    output reg  [31:0]     axi_rdata,
    output wire [1:0]      axi_rresp,
    output reg             irq,

    // configuration, clk_core
    output reg             patrol_enable,
    output reg             clean,
    output reg  [7:0]      channel_ready,
    output reg  [28:0]     check_base,
    output reg  [3:0]      write_latency,
    output reg             write_latency_written,  // WRLAT was written in the cycle before
    output reg  [9:0]      drain,
    output reg  [7:0]      scrub_gap,
    output reg  [28:0]     patrol_lines,

    // status, clk_core
    input  wire [7:0]      clean_done,
    input  wire [7:0]      channel_busy,
    input  wire [7:0]      scrub_active,
    input  wire [7:0]      dfi_reset,
    input  wire            scrub_done,

    // foreground read events of the lanes, registered
    input  wire [7:0]      lane_event,
    input  wire [8*3-1:0]  lane_corrected_words,
    input  wire [8*3-1:0]  lane_uncorrectable_words,
    input  wire [8*2-1:0]  lane_word,
    input  wire [8*8-1:0]  lane_syndrome,
    input  wire [8*29-1:0] lane_line,

    // errors of scrubbed lines, registered in each channel
    input  wire [7:0]      scrub_event,
    input  wire [8*3-1:0]  scrub_corrected_words,
    input  wire [8*3-1:0]  scrub_uncorrectable_words,
    input  wire [8*2-1:0]  scrub_word,
    input  wire [8*8-1:0]  scrub_syndrome,
    input  wire [8*29-1:0] scrub_line
);

localparam [31:0] ID_VALUE = 32'h5045_0001;

localparam OFFSET_ID = 10'h000;
localparam OFFSET_CTRL = 10'h001;
localparam OFFSET_STATUS = 10'h002;
localparam OFFSET_CHAN_READY = 10'h003;
localparam OFFSET_CHECK_BASE_LO = 10'h004;
localparam OFFSET_CHECK_BASE_HI = 10'h005;
localparam OFFSET_WRLAT = 10'h006;
localparam OFFSET_DRAIN = 10'h007;
localparam OFFSET_SCRUB_GAP = 10'h008;
localparam OFFSET_PATROL_LINES = 10'h009;
localparam OFFSET_IRQ_STATUS = 10'h00c;
localparam OFFSET_IRQ_ENABLE = 10'h00d;
localparam OFFSET_LOG_STATUS = 10'h020;
localparam OFFSET_LOG_ADDR_LO = 10'h021;
localparam OFFSET_LOG_ADDR_HI = 10'h022;

localparam IRQ_CE = 0;
localparam IRQ_UE = 1;
localparam IRQ_SCRUB_DONE = 2;
localparam IRQ_CHAN_RESET = 3;
localparam IRQ_LOG_OVERFLOW = 4;

genvar channel;
integer candidate;

// AXI WRITE, clk_cfg
// Address and data are taken together, one cycle after both are offered. The ready
// register rises only for channels already valid, which hold valid until taken, so it
// marks the transfer alone and the inputs go straight into registers.
reg        write_ready;
reg        write_pulse;
reg [9:0]  write_offset;
reg [31:0] write_data;

wire write_accept;

assign axi_awready = write_ready;
assign axi_wready = write_ready;
assign axi_bresp = 2'b00;
assign axi_rresp = 2'b00;
assign write_accept = write_ready;

always @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
        write_ready <= 1'b0;
        write_pulse <= 1'b0;
        axi_bvalid <= 1'b0;
    end else begin
        write_ready <= axi_awvalid & axi_wvalid & ~write_ready & ~axi_bvalid;
        write_pulse <= write_accept;
        if (write_accept) begin
            axi_bvalid <= 1'b1;
        end else if (axi_bready) begin
            axi_bvalid <= 1'b0;
        end
    end
end

always @(posedge clk_cfg) begin
    if (write_accept) begin
        write_offset <= axi_awaddr[11:2];
        write_data <= axi_wdata;
    end
end

// AXI READ, clk_cfg
reg       read_pending;
reg [9:0] read_offset;
reg [31:0] read_value;

always @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
        axi_arready <= 1'b0;
        read_pending <= 1'b0;
        axi_rvalid <= 1'b0;
        axi_rdata <= 32'd0;
    end else begin
        axi_arready <= axi_arvalid & ~axi_arready & ~read_pending & ~axi_rvalid;
        read_pending <= axi_arready;
        if (read_pending) begin
            axi_rvalid <= 1'b1;
            axi_rdata <= read_value;
        end else if (axi_rready) begin
            axi_rvalid <= 1'b0;
        end
    end
end

always @(posedge clk_cfg) begin
    if (axi_arready) begin
        read_offset <= axi_araddr[11:2];
    end
end

// WRITE STROBES, clk_core
// write_pulse lasts one clk_cfg cycle, which is two core cycles, and is applied in the first.
wire apply;
wire [9:0] apply_offset;

assign apply = write_pulse & ~cfg_divider;
assign apply_offset = write_offset;

wire write_ctrl = apply & (apply_offset == OFFSET_CTRL);
wire write_chan_ready = apply & (apply_offset == OFFSET_CHAN_READY);
wire write_base_low = apply & (apply_offset == OFFSET_CHECK_BASE_LO);
wire write_base_high = apply & (apply_offset == OFFSET_CHECK_BASE_HI);
wire write_wrlat = apply & (apply_offset == OFFSET_WRLAT);
wire write_drain = apply & (apply_offset == OFFSET_DRAIN);
wire write_gap = apply & (apply_offset == OFFSET_SCRUB_GAP);
wire write_patrol = apply & (apply_offset == OFFSET_PATROL_LINES);
wire write_irq_status = apply & (apply_offset == OFFSET_IRQ_STATUS);
wire write_irq_enable = apply & (apply_offset == OFFSET_IRQ_ENABLE);
wire write_log_status = apply & (apply_offset == OFFSET_LOG_STATUS);

// CONFIGURATION
always @(posedge clk_core) begin
    if (!core_rst_n) begin
        patrol_enable <= 1'b0;
        clean <= 1'b0;
        channel_ready <= 8'd0;
        check_base <= 29'd0;
        write_latency <= 4'd8;
        write_latency_written <= 1'b0;
        drain <= 10'd256;
        scrub_gap <= 8'd16;
        patrol_lines <= 29'd0;
    end else begin
        if (write_ctrl) begin
            patrol_enable <= write_data[0];
            clean <= write_data[1];
        end
        // A DFI reset clears the bit even in the cycle that software sets it
        if (write_chan_ready) begin
            channel_ready <= write_data[7:0] & ~dfi_reset;
        end else begin
            channel_ready <= channel_ready & ~dfi_reset;
        end
        if (write_base_low) begin
            check_base[26:0] <= write_data[31:5];
        end
        if (write_base_high) begin
            check_base[28:27] <= write_data[1:0];
        end
        if (write_wrlat) begin
            write_latency <= write_data[3:0];
        end
        write_latency_written <= write_wrlat;
        if (write_drain) begin
            drain <= write_data[9:0];
        end
        if (write_gap) begin
            scrub_gap <= write_data[7:0];
        end
        if (write_patrol) begin
            patrol_lines <= write_data[28:0];
        end
    end
end

// ERROR COUNTERS
// Every word of every line counted in a cycle is added, from all lanes and all scrub
// sequencers.
reg [31:0] corrected_count [0:7];
reg [31:0] uncorrectable_count [0:7];

generate
    for (channel = 0; channel < 8; channel = channel + 1) begin : g_counter
        wire [3:0]  corrected_add;
        wire [3:0]  uncorrectable_add;
        wire [31:0] corrected_base;
        wire [31:0] uncorrectable_base;
        wire [32:0] corrected_sum;
        wire [32:0] uncorrectable_sum;
        wire        clear_corrected;
        wire        clear_uncorrectable;

        assign corrected_add = (lane_event[channel] ? {1'b0, lane_corrected_words[3*channel +: 3]} : 4'd0)
                             + (scrub_event[channel] ? {1'b0, scrub_corrected_words[3*channel +: 3]} : 4'd0);
        assign uncorrectable_add = (lane_event[channel] ? {1'b0, lane_uncorrectable_words[3*channel +: 3]} : 4'd0)
                                 + (scrub_event[channel] ? {1'b0, scrub_uncorrectable_words[3*channel +: 3]} : 4'd0);
        assign clear_corrected = apply & (apply_offset == 10'h010 + channel);
        assign clear_uncorrectable = apply & (apply_offset == 10'h018 + channel);
        assign corrected_base = clear_corrected ? 32'd0 : corrected_count[channel];
        assign uncorrectable_base = clear_uncorrectable ? 32'd0 : uncorrectable_count[channel];
        assign corrected_sum = {1'b0, corrected_base} + {29'd0, corrected_add};
        assign uncorrectable_sum = {1'b0, uncorrectable_base} + {29'd0, uncorrectable_add};

        always @(posedge clk_core) begin
            if (!core_rst_n) begin
                corrected_count[channel] <= 32'd0;
                uncorrectable_count[channel] <= 32'd0;
            end else begin
                corrected_count[channel] <= corrected_sum[32] ? 32'hffff_ffff : corrected_sum[31:0];
                uncorrectable_count[channel] <= uncorrectable_sum[32] ? 32'hffff_ffff : uncorrectable_sum[31:0];
            end
        end
    end
endgenerate

// ERROR LOG
// The log keeps the first error line, taking lane events in channel order before scrub
// events, and every other error line only sets OVERFLOW.
reg        log_valid;
reg        log_overflow;
reg [1:0]  log_status;
reg [2:0]  log_channel;
reg        log_source;
reg [1:0]  log_word;
reg [7:0]  log_syndrome;
reg [28:0] log_line;

wire [15:0] log_candidates;
reg  [15:0] log_pick;          // one-hot, lowest candidate
reg         log_lower;
wire        log_any;
wire        log_several;
wire        log_clear;
wire        log_take;
wire        log_full;
wire        pick_scrub;
reg  [2:0]  pick_channel;
reg  [2:0]  pick_uncorrectable;
reg  [1:0]  pick_word;
reg  [7:0]  pick_syndrome;
reg  [28:0] pick_line;

assign log_candidates = {scrub_event, lane_event};
assign log_any = |log_candidates;
assign log_several = |(log_candidates & ~log_pick);
assign log_clear = write_log_status & write_data[0];
assign log_full = log_valid & ~log_clear;
assign log_take = log_any & ~log_full;
assign pick_scrub = |log_pick[15:8];

always @(*) begin
    log_lower = 1'b0;
    log_pick = 16'd0;
    for (candidate = 0; candidate < 16; candidate = candidate + 1) begin
        log_pick[candidate] = log_candidates[candidate] & ~log_lower;
        log_lower = log_lower | log_candidates[candidate];
    end
end

always @(*) begin
    pick_channel = 3'd0;
    pick_uncorrectable = 3'd0;
    pick_word = 2'd0;
    pick_syndrome = 8'd0;
    pick_line = 29'd0;
    for (candidate = 0; candidate < 8; candidate = candidate + 1) begin
        pick_channel = pick_channel | ({3{log_pick[candidate] | log_pick[candidate+8]}} & candidate[2:0]);
        pick_uncorrectable = pick_uncorrectable
                           | ({3{log_pick[candidate]}} & lane_uncorrectable_words[3*candidate +: 3])
                           | ({3{log_pick[candidate+8]}} & scrub_uncorrectable_words[3*candidate +: 3]);
        pick_word = pick_word
                  | ({2{log_pick[candidate]}} & lane_word[2*candidate +: 2])
                  | ({2{log_pick[candidate+8]}} & scrub_word[2*candidate +: 2]);
        pick_syndrome = pick_syndrome
                      | ({8{log_pick[candidate]}} & lane_syndrome[8*candidate +: 8])
                      | ({8{log_pick[candidate+8]}} & scrub_syndrome[8*candidate +: 8]);
        pick_line = pick_line
                  | ({29{log_pick[candidate]}} & lane_line[29*candidate +: 29])
                  | ({29{log_pick[candidate+8]}} & scrub_line[29*candidate +: 29]);
    end
end

wire overflow_event = log_any & (log_full | log_several);

always @(posedge clk_core) begin
    if (!core_rst_n) begin
        log_valid <= 1'b0;
        log_overflow <= 1'b0;
    end else begin
        log_valid <= log_take | log_full;
        log_overflow <= (log_overflow & ~log_clear) | overflow_event;
    end
end

always @(posedge clk_core) begin
    if (!core_rst_n) begin
        log_status <= 2'd0;
        log_channel <= 3'd0;
        log_source <= 1'b0;
        log_word <= 2'd0;
        log_syndrome <= 8'd0;
        log_line <= 29'd0;
    end else if (log_take) begin
        log_status <= (pick_uncorrectable != 3'd0) ? 2'd2 : 2'd1;
        log_channel <= pick_channel;
        log_source <= pick_scrub;
        log_word <= pick_word;
        log_syndrome <= pick_syndrome;
        log_line <= pick_line;
    end
end

// INTERRUPT
reg [4:0] irq_status;
reg [4:0] irq_enable;
reg [7:0] busy_q;
reg [7:0] clean_done_q;
reg [7:0] scrub_active_q;

wire [4:0] irq_events;
reg        any_corrected;
reg        any_uncorrectable;

always @(*) begin
    any_corrected = 1'b0;
    any_uncorrectable = 1'b0;
    for (candidate = 0; candidate < 8; candidate = candidate + 1) begin
        any_corrected = any_corrected
                      | (lane_event[candidate] & (lane_corrected_words[3*candidate +: 3] != 3'd0))
                      | (scrub_event[candidate] & (scrub_corrected_words[3*candidate +: 3] != 3'd0));
        any_uncorrectable = any_uncorrectable
                          | (lane_event[candidate] & (lane_uncorrectable_words[3*candidate +: 3] != 3'd0))
                          | (scrub_event[candidate] & (scrub_uncorrectable_words[3*candidate +: 3] != 3'd0));
    end
end

assign irq_events[IRQ_CE] = any_corrected;
assign irq_events[IRQ_UE] = any_uncorrectable;
assign irq_events[IRQ_SCRUB_DONE] = scrub_done;
assign irq_events[IRQ_CHAN_RESET] = |dfi_reset;
assign irq_events[IRQ_LOG_OVERFLOW] = overflow_event;

always @(posedge clk_core) begin
    if (!core_rst_n) begin
        irq_status <= 5'd0;
        irq_enable <= 5'd0;
        busy_q <= 8'd0;
        clean_done_q <= 8'd0;
        scrub_active_q <= 8'd0;
    end else begin
        if (write_irq_status) begin
            irq_status <= (irq_status & ~write_data[4:0]) | irq_events;
        end else begin
            irq_status <= irq_status | irq_events;
        end
        if (write_irq_enable) begin
            irq_enable <= write_data[4:0];
        end
        busy_q <= channel_busy;
        clean_done_q <= clean_done;
        scrub_active_q <= scrub_active;
    end
end

always @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
        irq <= 1'b0;
    end else begin
        irq <= |(irq_status & irq_enable);
    end
end

// READ MULTIPLEXER
// Core registers are sampled on the clk_cfg edge, a synchronous path of one core cycle.
always @(*) begin
    read_value = 32'd0;
    case (read_offset)
        OFFSET_ID: read_value = ID_VALUE;
        OFFSET_CTRL: read_value = {30'd0, clean, patrol_enable};
        OFFSET_STATUS: read_value = {8'd0, scrub_active_q, busy_q, clean_done_q};
        OFFSET_CHAN_READY: read_value = {24'd0, channel_ready};
        OFFSET_CHECK_BASE_LO: read_value = {check_base[26:0], 5'd0};
        OFFSET_CHECK_BASE_HI: read_value = {30'd0, check_base[28:27]};
        OFFSET_WRLAT: read_value = {28'd0, write_latency};
        OFFSET_DRAIN: read_value = {22'd0, drain};
        OFFSET_SCRUB_GAP: read_value = {24'd0, scrub_gap};
        OFFSET_PATROL_LINES: read_value = {3'd0, patrol_lines};
        OFFSET_IRQ_STATUS: read_value = {27'd0, irq_status};
        OFFSET_IRQ_ENABLE: read_value = {27'd0, irq_enable};
        OFFSET_LOG_STATUS: read_value = {8'd0, log_syndrome, 6'd0, log_word, log_source, log_channel,
                                         log_status, log_overflow, log_valid};
        OFFSET_LOG_ADDR_LO: read_value = {log_line[26:0], 5'd0};
        OFFSET_LOG_ADDR_HI: read_value = {30'd0, log_line[28:27]};
        default: begin
            if (read_offset[9:4] == 6'h01) begin
                read_value = read_offset[3] ? uncorrectable_count[read_offset[2:0]]
                                            : corrected_count[read_offset[2:0]];
            end
        end
    endcase
end

endmodule
