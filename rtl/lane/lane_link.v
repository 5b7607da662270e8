// Core-side link control: reset hand-off with the DFI half, drain and run.
module lane_link (
    input  wire       clk,
    input  wire       core_rst_n,
    input  wire       dfi_rst_n,        // DFI reset, synchronized to clk_core
    input  wire       dfi_ack,          // DFI half running, synchronized to clk_core
    input  wire [9:0] cfg_drain,
    input  wire       quiet,            // no request, expected read or line left to flush
    input  wire       wrlat_idle,
    output reg        go,
    output reg        run,
    output wire       run_ending,       // run falls at the next edge
    output wire       pointer_clear,
    output reg        dfi_reset_seen
);

localparam [1:0] DOWN  = 2'd0;
localparam [1:0] DRAIN = 2'd1;
localparam [1:0] START = 2'd2;
localparam [1:0] RUN   = 2'd3;

reg [1:0] state;
reg [9:0] drain_count;        // core cycles of drain still to go
reg       report_armed;

wire dfi_lost = ~dfi_rst_n | ((state == RUN) & ~dfi_ack);

// STATE
always @(posedge clk) begin
    if (!core_rst_n) begin
        state <= DOWN;
        go <= 1'b0;
        run <= 1'b0;
        drain_count <= 10'd0;
    end else begin
        case (state)
            DOWN: begin
                drain_count <= cfg_drain;
                if (dfi_rst_n && !dfi_ack && quiet) begin
                    state <= DRAIN;
                end
            end
            DRAIN: begin
                if (!dfi_rst_n) begin
                    state <= DOWN;
                end else if (drain_count == 10'd0 && wrlat_idle) begin
                    state <= START;
                    go <= 1'b1;
                end else if (drain_count != 10'd0) begin
                    drain_count <= drain_count - 10'd1;
                end
            end
            START: begin
                if (!dfi_rst_n) begin
                    state <= DOWN;
                    go <= 1'b0;
                end else if (dfi_ack) begin
                    state <= RUN;
                    run <= 1'b1;
                end
            end
            default: begin
                if (dfi_lost) begin
                    state <= DOWN;
                    go <= 1'b0;
                    run <= 1'b0;
                end
            end
        endcase
    end
end

// DFI RESET REPORT
// One pulse per DFI reset: the ack can drop a cycle before the synchronized reset, so the
// report is re-armed only once both halves have been seen idle again. A DFI reset that
// overlaps a core reset is not reported.
always @(posedge clk) begin
    if (!core_rst_n) begin
        report_armed <= 1'b0;
        dfi_reset_seen <= 1'b0;
    end else begin
        dfi_reset_seen <= report_armed & dfi_lost;
        if (report_armed && dfi_lost) begin
            report_armed <= 1'b0;
        end else if (state == DOWN && dfi_rst_n && !dfi_ack && quiet) begin
            report_armed <= 1'b1;
        end
    end
end

// The core's pointers are cleared only once the DFI half has stopped reading them
assign pointer_clear = ~dfi_ack;
assign run_ending = (state == RUN) & dfi_lost;

endmodule
