// DFI write drive: answers each dfi_wrcmd with two cycles of write data WRLAT cycles later.
module lane_write_drive (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         run,
    input  wire         wrcmd,
    input  wire [3:0]   wrlat,
    input  wire         claimable,
    output wire         claim,
    output wire         pop,
    input  wire [287:0] line,           // {mask, data} of the oldest claimed line
    output wire         idle,
    output wire [127:0] wrdata,
    output reg          wrdata_en,
    output reg  [15:0]  wrdata_mask,
    input  wire         scan_en
);

reg          wrcmd_q;
reg  [13:1]  command_delay;     // bit k: a write command sampled k cycles ago
reg  [13:1]  line_delay;        // bit k: that command carries a line
reg          first_half;        // the command sampled WRLAT - 1 cycles ago
reg          first_line;
reg          second_half;
reg          second_line;
wire         data_clock;
reg  [127:0] data_q;

// The halves are picked one cycle early, so the wide data select starts from flops
// Taps 14 and 15 are never picked, because WRLAT 0 and 1 are loaded as 2. They read zero so that
// every value of early_tap selects a defined bit.
wire [15:0] command_tap = {2'b00, command_delay, wrcmd_q};
wire [15:0] line_tap = {2'b00, line_delay, claim};
wire [3:0]  early_tap = wrlat - 4'd2;
wire        drive = first_half | second_half;

// The buffer's pointers clear a cycle before run falls, so a half picked just before that is masked
wire        first_data = first_line & run;
wire        second_data = second_line & run;

assign claim = wrcmd_q & run & claimable;
assign pop = second_half & second_data;
assign idle = ~wrcmd_q & ~(|command_delay) & ~first_half & ~second_half;

// COMMAND DELAY LINE
always @(posedge clk) begin
    if (!rst_n) begin
        wrcmd_q <= 1'b0;
        command_delay <= 13'd0;
        line_delay <= 13'd0;
        first_half <= 1'b0;
        first_line <= 1'b0;
        second_half <= 1'b0;
        second_line <= 1'b0;
    end else begin
        wrcmd_q <= wrcmd;
        command_delay <= {command_delay[12:1], wrcmd_q};
        line_delay <= {line_delay[12:1], claim} & {13{run}};
        first_half <= command_tap[early_tap];
        first_line <= line_tap[early_tap];
        second_half <= first_half;
        second_line <= first_line;
    end
end

// OUTPUT REGISTERS
// A command with no line behind it, or during drain, gets fully masked data.
always @(posedge clk) begin
    if (!rst_n) begin
        wrdata_en <= 1'b0;
        wrdata_mask <= 16'hffff;
    end else begin
        wrdata_en <= drive;
        if (first_data) begin
            wrdata_mask <= line[271:256];
        end else if (second_data) begin
            wrdata_mask <= line[287:272];
        end else begin
            wrdata_mask <= 16'hffff;
        end
    end
end

clock_gate u_data_gate (
    .clk         (clk),
    .enable      (drive),
    .test_enable (scan_en),
    .gclk        (data_clock)
);

always @(posedge data_clock) begin
    if (first_data) begin
        data_q <= line[127:0];
    end else if (second_data) begin
        data_q <= line[255:128];
    end else begin
        data_q <= 128'd0;
    end
end

assign wrdata = data_q;

endmodule
