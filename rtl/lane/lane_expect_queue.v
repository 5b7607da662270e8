// Expected-read queue: one entry per read command in flight, in command order, and the read slot count.
module lane_expect_queue #(
    parameter WIDTH = 75
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_entry,
    output wire [4:0]       push_index,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire [4:0]       head_index,
    output wire             empty,
    input  wire             release_response,
    input  wire             release_fill,
    output wire             slot_free,
    input  wire             scan_en
);

localparam DEPTH = 32;

reg  [5:0] write_pointer;
reg  [5:0] read_pointer;
reg  [5:0] slots_used;      // reads issued whose line has not left the lane
wire [WIDTH*DEPTH-1:0] storage;

// POINTERS AND SLOTS
always @(posedge clk) begin
    if (!rst_n) begin
        write_pointer <= 6'd0;
        read_pointer <= 6'd0;
        slots_used <= 6'd0;
    end else begin
        if (push) begin
            write_pointer <= write_pointer + 6'd1;
        end
        if (pop) begin
            read_pointer <= read_pointer + 6'd1;
        end
        slots_used <= slots_used + {5'd0, push} - {5'd0, release_response} - {5'd0, release_fill};
    end
end

assign push_index = write_pointer[4:0];
assign head_index = read_pointer[4:0];
assign empty = (write_pointer == read_pointer);
assign slot_free = ~slots_used[5];

// STORAGE
genvar entry;

generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
        wire             entry_clock;
        reg  [WIDTH-1:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push & (write_pointer[4:0] == entry)),
            .test_enable (scan_en),
            .gclk        (entry_clock)
        );

        always @(posedge entry_clock) begin
            value <= push_entry;
        end

        assign storage[WIDTH*entry +: WIDTH] = value;
    end
endgenerate

assign head = storage[WIDTH*read_pointer[4:0] +: WIDTH];

endmodule
