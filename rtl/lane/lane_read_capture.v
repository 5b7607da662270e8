// DFI read capture: registers read data and the data part of each word's syndrome.
module lane_read_capture (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         run,
    input  wire [127:0] rddata,
    input  wire         rddata_valid,
    output wire         write_low,
    output wire         write_high,
    output wire [143:0] write_data,     // {syndrome of upper word, of lower word, data}
    input  wire         scan_en
);

wire        data_clock;
reg [127:0] data_q;
reg         valid_q;
reg         second_half;
wire [7:0]  check_lower;
wire [7:0]  check_upper;

// INPUT REGISTERS
clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rddata_valid),
    .test_enable (scan_en),
    .gclk        (data_clock)
);

always @(posedge data_clock) begin
    data_q <= rddata;
end

// Two valid cycles in a row make a line, low half first. A lone half is dropped.
always @(posedge clk) begin
    if (!rst_n) begin
        valid_q <= 1'b0;
        second_half <= 1'b0;
    end else begin
        valid_q <= rddata_valid;
        second_half <= run & valid_q & ~second_half;
    end
end

// PARTIAL SYNDROMES
ecc_encode64 u_encode_lower (
    .data  (data_q[63:0]),
    .check (check_lower)
);

ecc_encode64 u_encode_upper (
    .data  (data_q[127:64]),
    .check (check_upper)
);

assign write_low = run & valid_q & ~second_half;
assign write_high = run & valid_q & second_half;
assign write_data = {check_upper, check_lower, data_q};

endmodule
