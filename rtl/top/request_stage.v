// Two-entry controller request stage whose entries are loaded straight from the port pins.
module request_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         hold,          // take no new request
    input  wire         drop_writes,   // discard writes, keep reads

    // controller port
    input  wire         port_valid,
    output reg          port_ready,
    input  wire         port_write,
    input  wire [28:0]  port_line,
    input  wire [255:0] port_data,

    // oldest entry, offered to the multiplexer
    output wire         head_valid,
    output wire         head_write,
    output wire [28:0]  head_line,
    output wire [255:0] head_data,
    input  wire         head_taken,
    output wire         port_waiting,  // port valid of the cycle before

    // both entries, in either order, for the address compares
    output wire [1:0]   entry_write,
    output wire [57:0]  entry_line
);

// Every cycle with port_ready high writes one entry, in turn, whether or not the port is valid,
// so no logic sits between a pin and its register. The port's valid is registered beside the
// entries and marks the entry written in the cycle before as full.
reg [285:0] entry0;
reg [285:0] entry1;
reg         port_seen;          // port_valid of the cycle before
reg [1:0]   written;            // entry loaded in the cycle before
reg [1:0]   held;               // full entries loaded earlier
reg         write_pointer;

wire [1:0]   full;
wire [1:0]   entry_writes;
wire [1:0]   taken;
wire [1:0]   held_next;
wire         head_index;
wire         next_pointer;
wire [285:0] head_entry;
wire [1:0]   entry_clk;

// ENTRY STATE
assign full = held | (written & {2{port_seen}});
assign entry_writes = {entry1[285], entry0[285]};
assign entry_write = full & entry_writes;
assign entry_line = {entry1[284:256], entry0[284:256]};

// The next entry to be written is the older one whenever both are full
assign head_index = full[write_pointer] ? write_pointer : ~write_pointer;
assign head_entry = head_index ? entry1 : entry0;
assign head_valid = |full;
assign head_write = head_entry[285];
assign head_line = head_entry[284:256];
assign head_data = head_entry[255:0];
assign port_waiting = port_seen;

// A write still held here when its channel's DFI side is reset is never driven, so it is
// discarded like the writes inside the lane. Reads stay and are answered in order.
assign taken = {head_taken & head_index, head_taken & ~head_index};
assign held_next = full & ~taken & ~({2{drop_writes}} & entry_writes);
assign next_pointer = write_pointer ^ port_ready;

// CONTROL
// port_ready rises only when the entry that it would load is empty already. It does not wait for
// the multiplexer's decision, whose inputs come from the lane and the scrub sequencer far along the
// strip, so two requests are taken in three cycles at most.
always @(posedge clk) begin
    if (!rst_n) begin
        port_ready <= 1'b0;
        written <= 2'b00;
        held <= 2'b00;
        write_pointer <= 1'b0;
    end else begin
        port_ready <= ~hold & ~full[next_pointer];
        written <= {port_ready & write_pointer, port_ready & ~write_pointer};
        held <= held_next;
        write_pointer <= next_pointer;
    end
end

always @(posedge clk) begin
    port_seen <= port_valid;
end

// ENTRIES
clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (port_ready & ~write_pointer),
    .test_enable (scan_en),
    .gclk        (entry_clk[0])
);

always @(posedge entry_clk[0]) begin
    entry0 <= {port_write, port_line, port_data};
end

clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (port_ready & write_pointer),
    .test_enable (scan_en),
    .gclk        (entry_clk[1])
);

always @(posedge entry_clk[1]) begin
    entry1 <= {port_write, port_line, port_data};
end

endmodule
