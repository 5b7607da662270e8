// Write latency hand-off from clk_core to clk_dfi, loaded only while no write waits.
module lane_wrlat_sync (
    // core side
    input  wire       clk_core,
    input  wire       core_rst_n,
    input  wire [3:0] cfg_wrlat,
    input  wire       resend,           // the DFI half was reset and holds its default
    input  wire       dfi_reset,        // the DFI reset, synchronized to clk_core
    input  wire       write_quiet,      // no write taken, buffered or being pushed
    output wire       idle,
    output reg        closed,           // a new value waits: take no request
    output wire       push_stop,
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
wire       change = stale | (cfg_wrlat != sent);
wire       start = core_rst_n & ~request & ~ack_sync & change & write_quiet;

// CORE SIDE
sync_bit #(.STAGES(2)) u_ack_sync (
    .clk (clk_core),
    .d   (ack),
    .q   (ack_sync)
);

always @(posedge clk_core) begin
    if (!core_rst_n) begin
        stale <= 1'b1;
        sent <= 4'd8;
        closed <= 1'b0;
    end else begin
        stale <= resend | (stale & ~start);
        closed <= change | request;
        if (request && ack_sync) begin
            sent <= hold;
        end
    end
end

// A core reset alone leaves a hand-off under way to finish, because the DFI side may still load hold and
// only its ack tells when it has stopped looking. The request is cleared only while both halves are in reset.
always @(posedge clk_core) begin
    if (!core_rst_n && dfi_reset) begin
        request <= 1'b0;
    end else if (start) begin
        request <= 1'b1;
    end else if (request && ack_sync) begin
        request <= 1'b0;
    end
end

always @(posedge clk_core) begin
    if (start) begin
        hold <= cfg_wrlat;
    end
end

assign idle = ~request & ~ack_sync & ~change;
assign push_stop = request;

// DFI SIDE
// hold is stable while request is high, so it is sampled only after request_sync rises.
sync_bit #(.STAGES(2)) u_request_sync (
    .clk (clk_dfi),
    .d   (request),
    .q   (request_sync)
);

// A DFI reset keeps ack high until the request is seen low, so the core side never takes a reset for
// the end of a hand-off. The value loaded before the reset is then sent again.
always @(posedge clk_dfi) begin
    if (!dfi_rst_n) begin
        wrlat <= 4'd8;
        if (!request_sync) begin
            ack <= 1'b0;
        end
    end else if (request_sync && !ack && load_ok) begin
        ack <= 1'b1;
        wrlat <= (hold < 4'd2) ? 4'd2 : hold;
    end else if (!request_sync) begin
        ack <= 1'b0;
    end
end

endmodule
