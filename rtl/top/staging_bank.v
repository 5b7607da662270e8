// Staging bank of one channel pair, with registered macro inputs and the write arbiter.
module staging_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // reads from the pipe scheduler
    input  wire         read_enable,
    input  wire [6:0]   read_address,
    output wire [255:0] read_data,

    // corrected lines and merge bytes from the pipe, never refused
    input  wire         pipe_write,
    input  wire [6:0]   pipe_address,
    input  wire [255:0] pipe_data,

    // raw scrub lines of the even and odd channel
    input  wire [1:0]   line_valid,
    input  wire [11:0]  line_tag,
    input  wire [511:0] line_data,
    output wire [1:0]   line_taken
);

reg         read_enable_q;
reg [6:0]   read_address_q;
reg         write_enable_q;
reg [6:0]   write_address_q;
reg [255:0] write_data_q;
reg         favour_odd;

wire        take_even;
wire        take_odd;
wire        write_load;
wire        write_clk;

// WRITE ARBITER
assign take_even = ~pipe_write & line_valid[0] & (~line_valid[1] | ~favour_odd);
assign take_odd = ~pipe_write & line_valid[1] & ~take_even;
assign line_taken = {take_odd, take_even};
assign write_load = pipe_write | take_even | take_odd;

always @(posedge clk) begin
    if (!rst_n) begin
        favour_odd <= 1'b0;
        write_enable_q <= 1'b0;
        read_enable_q <= 1'b0;
    end else begin
        if (take_even) begin
            favour_odd <= 1'b1;
        end else if (take_odd) begin
            favour_odd <= 1'b0;
        end
        write_enable_q <= write_load;
        read_enable_q <= read_enable;
    end
end

// MACRO INPUT REGISTERS
always @(posedge clk) begin
    if (read_enable) begin
        read_address_q <= read_address;
    end
end

clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gclk        (write_clk)
);

always @(posedge write_clk) begin
    if (pipe_write) begin
        write_address_q <= pipe_address;
        write_data_q <= pipe_data;
    end else if (take_odd) begin
        write_address_q <= {1'b1, line_tag[11:6]};
        write_data_q <= line_data[511:256];
    end else begin
        write_address_q <= {1'b0, line_tag[5:0]};
        write_data_q <= line_data[255:0];
    end
end

staging_ram u_ram (
    .clk           (clk),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_data),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q)
);

endmodule
