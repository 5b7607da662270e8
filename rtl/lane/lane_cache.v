// Check-line cache: flop entries of 32 check bytes with tag, byte-valid and byte-dirty masks.
module lane_cache #(
    parameter ENTRIES = 4
) (
    input  wire                  clk,
    input  wire                  clear,          // invalidate every entry
    // lookup
    input  wire [25:0]           lookup_group,
    output wire [ENTRIES-1:0]    hit,
    // entry state
    output wire [26*ENTRIES-1:0] tags,
    output wire [256*ENTRIES-1:0] bytes,
    output wire [32*ENTRIES-1:0] valid,
    output wire [32*ENTRIES-1:0] dirty,
    output wire [ENTRIES-1:0]    fill_live,
    output wire [ENTRIES-1:0]    fill_slot,
    // update from the issue logic
    input  wire [ENTRIES-1:0]    update_entry,
    input  wire                  update_allocate,
    input  wire [25:0]           update_group,
    input  wire [31:0]           update_bytes,
    input  wire [31:0]           update_check,   // check bytes of words 0 to 3, placed by update_bytes
    input  wire                  update_clean,
    input  wire                  update_fill,
    input  wire [4:0]            update_fill_id,
    input  wire                  update_fill_slot,
    input  wire                  kill_valid,
    input  wire                  kill_slot,
    // returning fill
    input  wire                  merge_valid,
    input  wire [4:0]            merge_id,
    input  wire [255:0]          merge_data,
    input  wire                  scan_en
);

genvar entry;
genvar byte_index;

generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
        reg        present;
        reg [25:0] tag;
        reg [31:0] byte_valid;
        reg [31:0] byte_dirty;
        reg        pending;         // a fill of this entry's group is in flight
        reg [4:0]  pending_id;
        reg        live;            // new reads may still take missing bytes from that fill
        reg        slot;
        wire       tag_clock;
        wire       selected = update_entry[entry];
        wire       allocate = selected & update_allocate;
        wire       fill_match = merge_valid & pending & (pending_id == merge_id);
        wire [31:0] byte_write = ({32{selected}} & update_bytes) | ({32{fill_match}} & ~byte_valid);

        assign hit[entry] = present & (tag == lookup_group);

        // FLAGS
        always @(posedge clk) begin
            if (clear) begin
                present <= 1'b0;
                byte_valid <= 32'd0;
                byte_dirty <= 32'd0;
                pending <= 1'b0;
                live <= 1'b0;
            end else begin
                if (allocate) begin
                    present <= 1'b1;
                end

                if (allocate) begin
                    byte_valid <= update_bytes;
                end else if (fill_match) begin
                    byte_valid <= 32'hffffffff;
                end else if (selected) begin
                    byte_valid <= byte_valid | update_bytes;
                end

                if (allocate) begin
                    byte_dirty <= update_bytes;
                end else if (selected && update_clean) begin
                    byte_dirty <= 32'd0;
                end else if (selected) begin
                    byte_dirty <= byte_dirty | update_bytes;
                end

                if (selected && update_fill) begin
                    pending <= 1'b1;
                    live <= 1'b1;
                end else if (allocate || fill_match) begin
                    pending <= 1'b0;
                    live <= 1'b0;
                end else if (kill_valid && slot == kill_slot) begin
                    live <= 1'b0;
                end
            end
        end

        always @(posedge clk) begin
            if (selected && update_fill) begin
                pending_id <= update_fill_id;
                slot <= update_fill_slot;
            end
        end

        // TAG
        clock_gate u_tag_gate (
            .clk         (clk),
            .enable      (allocate),
            .test_enable (scan_en),
            .gclk        (tag_clock)
        );

        always @(posedge tag_clock) begin
            tag <= update_group;
        end

        // CHECK BYTES
        // A fill writes only the bytes still invalid, so newer bytes from writes are kept.
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin : g_byte
            wire      byte_clock;
            reg [7:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (byte_write[byte_index]),
                .test_enable (scan_en),
                .gclk        (byte_clock)
            );

            always @(posedge byte_clock) begin
                value <= merge_valid ? merge_data[8*byte_index +: 8] : update_check[8*(byte_index % 4) +: 8];
            end

            assign bytes[256*entry + 8*byte_index +: 8] = value;
        end

        assign tags[26*entry +: 26] = tag;
        assign valid[32*entry +: 32] = byte_valid;
        assign dirty[32*entry +: 32] = byte_dirty;
        assign fill_live[entry] = live;
        assign fill_slot[entry] = slot;
    end
endgenerate

endmodule
