module wrlat_sync_check (
    input wire       clk_core,
    input wire       clk_dfi,
    input wire       core_rst_n,
    input wire       dfi_rst_n,
    input wire       dfi_reset,
    input wire [3:0] cfg_wrlat,
    input wire       resend,
    input wire       write_quiet,
    input wire       load_ok
);

wire       idle;
wire       closed;
wire       push_stop;
wire [3:0] wrlat;

lane_wrlat_sync dut (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .cfg_wrlat   (cfg_wrlat),
    .resend      (resend),
    .dfi_reset   (dfi_reset),
    .write_quiet (write_quiet),
    .idle        (idle),
    .closed      (closed),
    .push_stop   (push_stop),
    .clk_dfi     (clk_dfi),
    .dfi_rst_n   (dfi_rst_n),
    .load_ok     (load_ok),
    .wrlat       (wrlat)
);

// POWER-UP
// Both resets are held through two clk_core edges, four clk_dfi edges and four more clk_core edges, so
// that every synchronizer holds a value from the reset state. After that either reset may be asserted
// and released on any edge of its clock.
reg [2:0] core_edges = 3'd0;
reg [2:0] dfi_edges = 3'd0;
wire      powering_up = (core_edges < 3'd6) | (dfi_edges < 3'd4);

always @(posedge clk_core) begin
    if (core_edges < 3'd2 || (core_edges < 3'd7 && dfi_edges >= 3'd4)) begin
        core_edges <= core_edges + 3'd1;
    end
end

always @(posedge clk_dfi) begin
    if (core_edges >= 3'd2 && dfi_edges != 3'd7) begin
        dfi_edges <= dfi_edges + 3'd1;
    end
end

always @(*) begin
    if (powering_up) begin
        assume (!core_rst_n);
        assume (!dfi_rst_n);
        assume (dfi_reset);
    end
end

// RESET OF BOTH HALVES
// A reset that reaches both halves together clears the request. It is taken to last four clk_dfi
// edges and then three clk_core edges from the first clk_core edge that sees both, so that the request
// and its ack have both gone through their synchronizers.
reg       both_reset = 1'b0;
reg [2:0] both_dfi_edges = 3'd0;
reg [1:0] both_core_edges = 2'd0;

always @(posedge clk_core) begin
    if (core_rst_n) begin
        both_reset <= 1'b0;
    end else if (dfi_reset) begin
        both_reset <= 1'b1;
    end
    if (!both_reset) begin
        both_core_edges <= 2'd0;
    end else if (both_dfi_edges == 3'd4 && both_core_edges != 2'd3) begin
        both_core_edges <= both_core_edges + 2'd1;
    end
end

always @(posedge clk_dfi) begin
    if (!both_reset) begin
        both_dfi_edges <= 3'd0;
    end else if (both_dfi_edges != 3'd4) begin
        both_dfi_edges <= both_dfi_edges + 3'd1;
    end
end

// The counters clear on the first edge of their clock after the window, and a new window is not
// begun before that, so that each one counts from its own start.
always @(*) begin
    if (both_reset && both_core_edges != 2'd3) begin
        assume (!core_rst_n);
    end
    if (!both_reset && (both_dfi_edges != 3'd0 || both_core_edges != 2'd0)) begin
        assume (core_rst_n || !dfi_reset);
    end
end

// HOLD AGAINST THE DFI SIDE
// Taken on each clk_core edge from the values just before it, which is when hold can change.
reg [3:0] hold_before;
reg       dfi_clear_before;

always @(posedge clk_core) begin
    hold_before <= dut.hold;
    dfi_clear_before <= !dut.request && dut.u_request_sync.stage == 2'b00;
end

always @(*) begin
    if (!powering_up && dut.hold != hold_before) begin
        assert (dfi_clear_before);
    end
end

// HAND-OFF RING
// Request, its synchronizer, ack and its synchronizer in order round the loop. Outside power-up and a
// reset of both halves the ring holds at most one boundary between ones and zeros, which is what
// makes the check above inductive.
wire [7:0] ring = {dut.request, dut.u_request_sync.sampled, dut.u_request_sync.stage[0],
                   dut.u_request_sync.stage[1], dut.ack, dut.u_ack_sync.sampled, dut.u_ack_sync.stage[0],
                   dut.u_ack_sync.stage[1]};
reg        ring_ok;

always @(*) begin
    ring_ok = 1'b0;
    for (integer index = 0; index <= 8; index = index + 1) begin
        if (ring == (8'hFF << index) || ring == ~(8'hFF << index)) begin
            ring_ok = 1'b1;
        end
    end
end

always @(*) begin
    if (!powering_up && !both_reset) begin
        assert (ring_ok);
    end
end

// WINDOWS
// Each reset window empties the ring one place per edge, request side first. These steps only help
// the induction.
function automatic bit ring_empty_to(input [7:0] value, input integer places);
    ring_empty_to = 1'b1;
    for (integer index = 0; index < 8; index = index + 1) begin
        if (index >= 8 - places && value[index]) begin
            ring_empty_to = 1'b0;
        end
    end
endfunction

always @(*) begin
    if (both_reset) begin
        assert (!dut.request);
        assert (both_dfi_edges <= 3'd4);
        if (both_core_edges != 2'd0) begin
            assert (both_dfi_edges == 3'd4);
        end
        assert (ring_empty_to(ring, 1 + both_dfi_edges + both_core_edges));
    end
    if (core_edges > 3'd2) begin
        assert (dfi_edges >= 3'd4);
    end
    if (dfi_edges != 3'd0) begin
        assert (core_edges >= 3'd2);
    end
    if (core_edges >= 3'd1 && powering_up) begin
        assert (ring_empty_to(ring, 1 + (dfi_edges > 3'd4 ? 4 : dfi_edges)
                                      + (core_edges > 3'd2 ? core_edges - 3'd2 : 0)));
    end
end

// REACH
// A value other than the default is loaded, also after a core reset that met a hand-off under way.
reg reset_in_handoff = 1'b0;

always @(posedge clk_core) begin
    if (!core_rst_n && !dfi_reset && dut.request) begin
        reset_in_handoff <= 1'b1;
    end
end

always @(*) begin
    cover (!powering_up && wrlat == 4'd15);
    cover (reset_in_handoff && core_rst_n && wrlat == 4'd15);
end

endmodule
