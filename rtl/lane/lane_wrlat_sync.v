// Write latency hand-off from clk_core to clk_dfi, loaded only between write bursts.
module lane_wrlat_sync (
    // core side
    input  wire       clk_core,
    input  wire       core_rst_n,
    input  wire [3:0] cfg_wrlat,
    input  wire       resend,           // the DFI half was reset and holds its default
    output wire       idle,
    // DFI side
    input  wire       clk_dfi,
    input  wire       dfi_rst_n,
    input  wire       load_ok,
    output reg  [3:0] wrlat
);

reg  [3:0] hold;
reg  [3:0] sent;
reg        request;
reg        stale;
reg        ack;
wire       request_sync;
wire       ack_sync;
wire       start = ~request & ~ack_sync & (stale | (cfg_wrlat != sent));

// CORE SIDE
sync_bit #(.STAGES(2)) u_ack_sync (
    .clk (clk_core),
    .d   (ack),
    .q   (ack_sync)
);

always @(posedge clk_core) begin
    if (!core_rst_n) begin
        request <= 1'b0;
        stale <= 1'b1;
        sent <= 4'd8;
        hold <= 4'd8;
    end else begin
        stale <= resend | (stale & ~start);
        if (start) begin
            request <= 1'b1;
            hold <= cfg_wrlat;
        end else if (request && ack_sync) begin
            request <= 1'b0;
            sent <= hold;
        end
    end
end

assign idle = ~request & ~ack_sync & ~stale & (cfg_wrlat == sent);

// DFI SIDE
// hold is stable while request is high, so it is sampled only after request_sync rises.
sync_bit #(.STAGES(2)) u_request_sync (
    .clk (clk_dfi),
    .d   (request),
    .q   (request_sync)
);

always @(posedge clk_dfi) begin
    if (!dfi_rst_n) begin
        ack <= 1'b0;
        wrlat <= 4'd8;
    end else if (request_sync && !ack && load_ok) begin
        ack <= 1'b1;
        wrlat <= (hold < 4'd2) ? 4'd2 : hold;
    end else if (!request_sync) begin
        ack <= 1'b0;
    end
end

endmodule
