// Scrub sequencer of one channel: windows, reads, decode order and write-backs.
module scrub_channel (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // configuration and lane state
    input  wire        patrol_enable,
    input  wire [28:0] patrol_lines,
    input  wire [7:0]  scrub_gap,
    input  wire        channel_ready,
    input  wire        lane_busy,
    input  wire        lane_dfi_reset,

    // scrub command
    input  wire        command_start,
    input  wire [28:0] command_line,
    input  wire [15:0] command_lines,
    output reg         command_done,
    output reg  [1:0]  command_status,
    output wire        active,

    // lock entry of the channel
    output wire        lock_open,
    output wire [28:0] lock_first,
    output wire [28:0] lock_last,
    output wire        lock_close,
    input  wire [63:0] cancel_bits,

    // foreground request stage
    input  wire        fg_valid,
    input  wire        fg_port_waiting,
    input  wire        fg_write,
    input  wire [28:0] fg_line,
    input  wire        fg_spare_write,
    input  wire [28:0] fg_spare_line,

    // scrub reads to the multiplexer
    output wire        read_valid,
    output wire        read_check,
    output wire [28:0] read_line,
    output wire [5:0]  read_tag,
    input  wire        read_taken,

    // raw lines from the lane
    input  wire        line_stored,
    input  wire        line_is_data,
    input  wire        line_error,

    // decode requests
    output wire        decode_valid,
    output wire [2:0]  decode_check_slot,
    output wire [2:0]  decode_byte,
    output wire [5:0]  decode_slot,
    output wire [28:0] decode_line,
    input  wire        decode_grant,

    // decode results
    input  wire        result_valid,
    input  wire        result_write,
    input  wire        result_merge,
    input  wire [3:0]  result_mask,
    input  wire [28:0] result_line,
    input  wire [5:0]  result_slot,
    input  wire        result_cancelled,
    input  wire [2:0]  result_corrected_words,
    input  wire [2:0]  result_uncorrectable_words,
    input  wire [1:0]  result_word,
    input  wire [7:0]  result_syndrome,

    // staging reads of write-back lines
    output wire        fetch_request,
    output wire [5:0]  fetch_slot,
    output wire        fetch_hold,
    input  wire        fetch_grant,

    // write-backs and merges to the multiplexer
    output wire        write_back_valid,
    output wire        write_back_drop,
    output wire        write_back_merge,
    output wire [28:0] write_back_line,
    output wire [3:0]  write_back_mask,
    input  wire        write_back_taken,

    // errors of lines whose scrub has completed
    output reg         event_valid,
    output reg  [2:0]  event_corrected_words,
    output reg  [2:0]  event_uncorrectable_words,
    output reg  [1:0]  event_word,
    output reg  [7:0]  event_syndrome,
    output reg  [28:0] event_line
);

localparam WINDOW_LINES = 6'd56;

localparam WINDOW_IDLE = 2'd0;
localparam WINDOW_PREPARE = 2'd1;
localparam WINDOW_SETUP = 2'd2;
localparam WINDOW_RUN = 2'd3;

localparam FETCH_IDLE = 2'd0;
localparam FETCH_REQUEST = 2'd1;
localparam FETCH_WAIT = 2'd2;
localparam FETCH_ARMED = 2'd3;

localparam STATUS_CLEAN = 2'd0;
localparam STATUS_CORRECTED = 2'd1;
localparam STATUS_UNCORRECTABLE = 2'd2;
localparam STATUS_RESET = 2'd3;

// COMMAND AND PATROL STATE
reg        command_active;
reg [28:0] command_next;
reg [16:0] command_remaining;
reg        seen_corrected;
reg        seen_uncorrectable;
reg [28:0] patrol_pointer;

// WINDOW STATE
reg [1:0]  window_state;
reg        window_abort;
reg        window_from_command;
reg [28:0] window_first;
reg [5:0]  window_count;
reg        window_left_large;   // 64 or more lines left
reg [5:0]  window_left_low;

// ISSUE STATE
reg [5:0]  issue_index;
reg [28:0] issue_line;
reg        issue_check;
reg [2:0]  issue_group;
reg [6:0]  outstanding;
reg [7:0]  gap_count;
reg [5:0]  stored_count;

// DECODE STATE
reg [5:0]  decode_index;
reg [28:0] decode_line_next;
reg        decode_busy;

// RESULT QUEUE, two entries of {line, slot, write, merge, mask, corrected, uncorrectable,
// word, syndrome}
reg [56:0] result_entry0;    // head
reg [56:0] result_entry1;
reg [1:0]  result_count;

reg [1:0]  fetch_state;
reg        candidate_cancel;

// WINDOW CHOICE
// A window ends on a group boundary, at most seven groups from its first line. The lines
// left are taken in one cycle and the window length in the next.
wire        start_ok;
wire        command_window;
wire        patrol_window;
wire        patrol_wrap;
wire [28:0] patrol_left;
wire [5:0]  window_room;
wire [28:0] patrol_sum;

assign start_ok = channel_ready & ~lane_busy;
assign command_window = command_active;
assign patrol_window = patrol_enable & ~command_active & (patrol_pointer < patrol_lines);
assign patrol_wrap = patrol_enable & ~command_active & (patrol_pointer >= patrol_lines)
                   & (patrol_pointer != 29'd0);
assign patrol_left = patrol_lines - patrol_pointer;
assign window_room = WINDOW_LINES - {3'd0, window_first[2:0]};
assign patrol_sum = patrol_pointer + {23'd0, window_count};

// WINDOW END
wire window_run;
wire close_normal;
wire close_abort;
wire window_close;
wire last_window;

assign window_run = (window_state == WINDOW_RUN);
assign close_normal = window_run & ~window_abort & (issue_index == window_count) & (outstanding == 7'd0)
                    & (decode_index == window_count) & ~decode_busy & (result_count == 2'd0)
                    & (fetch_state == FETCH_IDLE);
assign close_abort = window_run & window_abort & (outstanding == 7'd0) & ~decode_busy;
assign window_close = close_normal | close_abort;
assign last_window = (command_remaining == {11'd0, window_count});

assign lock_open = (window_state == WINDOW_SETUP);
assign lock_first = window_first;
assign lock_last = window_first + {23'd0, window_count} - 29'd1;
assign lock_close = window_close;
assign active = command_active | (window_state != WINDOW_IDLE);

always @(posedge clk) begin
    if (!rst_n) begin
        window_state <= WINDOW_IDLE;
        window_abort <= 1'b0;
        window_from_command <= 1'b0;
        command_active <= 1'b0;
        command_done <= 1'b0;
        command_status <= STATUS_CLEAN;
        patrol_pointer <= 29'd0;
    end else begin
        command_done <= 1'b0;

        if (command_start) begin
            command_active <= 1'b1;
        end

        case (window_state)
            // A DFI reset clears CHAN_READY, so a command with no window open at the reset
            // would wait for software instead of ending. It ends here, as does a command
            // whose window closes in the cycle of the reset.
            WINDOW_IDLE: begin
                window_abort <= 1'b0;
                if (lane_dfi_reset && (command_active || command_start)) begin
                    command_done <= 1'b1;
                    command_status <= STATUS_RESET;
                    command_active <= 1'b0;
                end else if (start_ok && (command_window || patrol_window)) begin
                    window_state <= WINDOW_PREPARE;
                    window_from_command <= command_window;
                end else if (patrol_wrap) begin
                    patrol_pointer <= 29'd0;
                end
            end
            WINDOW_PREPARE: begin
                window_state <= WINDOW_SETUP;
                if (lane_dfi_reset) begin
                    window_abort <= 1'b1;
                end
            end
            WINDOW_SETUP: begin
                window_state <= WINDOW_RUN;
                if (lane_dfi_reset) begin
                    window_abort <= 1'b1;
                end
            end
            default: begin
                if (lane_dfi_reset || line_error) begin
                    window_abort <= 1'b1;
                end
                if (window_close) begin
                    window_state <= WINDOW_IDLE;
                    if (window_from_command) begin
                        if (close_abort || lane_dfi_reset) begin
                            command_done <= 1'b1;
                            command_status <= STATUS_RESET;
                            command_active <= 1'b0;
                        end else if (last_window) begin
                            command_done <= 1'b1;
                            command_active <= 1'b0;
                            if (seen_uncorrectable) begin
                                command_status <= STATUS_UNCORRECTABLE;
                            end else if (seen_corrected) begin
                                command_status <= STATUS_CORRECTED;
                            end else begin
                                command_status <= STATUS_CLEAN;
                            end
                        end
                    end else if (!close_abort) begin
                        patrol_pointer <= (patrol_sum >= patrol_lines) ? 29'd0 : patrol_sum;
                    end
                end
            end
        endcase
    end
end

// Window bounds and command progress
always @(posedge clk) begin
    if (command_start) begin
        command_next <= command_line;
        command_remaining <= (command_lines == 16'd0) ? 17'd1 : {1'b0, command_lines};
    end else if (window_close && window_from_command && !close_abort) begin
        command_next <= command_next + {23'd0, window_count};
        command_remaining <= command_remaining - {11'd0, window_count};
    end
end

always @(posedge clk) begin
    if (window_state == WINDOW_IDLE) begin
        window_first <= command_window ? command_next : patrol_pointer;
        window_left_large <= command_window ? (command_remaining[16:6] != 11'd0) : (patrol_left[28:6] != 23'd0);
        window_left_low <= command_window ? command_remaining[5:0] : patrol_left[5:0];
    end
    if (window_state == WINDOW_PREPARE) begin
        window_count <= (window_left_large || window_left_low >= window_room) ? window_room : window_left_low;
    end
end

// ISSUE
// A request held at the pins needs two cycles or more to reach an entry after the multiplexer
// has taken the last one, so the registered port valid keeps the gap closed as well.
wire gap_open;

assign gap_open = (gap_count == 8'd0) | ~(fg_valid | fg_port_waiting);
assign read_valid = window_run & ~window_abort & (issue_index != window_count) & gap_open;
assign read_check = issue_check;
assign read_line = issue_line;
assign read_tag = issue_check ? {3'd0, issue_group} : (issue_index + 6'd8);

always @(posedge clk) begin
    if (window_state == WINDOW_SETUP) begin
        issue_index <= 6'd0;
        issue_line <= window_first;
        issue_check <= 1'b1;
        issue_group <= 3'd0;
    end else if (read_taken) begin
        if (issue_check) begin
            issue_check <= 1'b0;
        end else begin
            issue_index <= issue_index + 6'd1;
            issue_line <= issue_line + 29'd1;
            if (issue_line[2:0] == 3'd7) begin
                issue_check <= 1'b1;
                issue_group <= issue_group + 3'd1;
            end
        end
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        gap_count <= 8'd0;
        outstanding <= 7'd0;
    end else begin
        if (read_taken) begin
            gap_count <= scrub_gap;
        end else if (gap_count != 8'd0) begin
            gap_count <= gap_count - 8'd1;
        end
        outstanding <= outstanding + {6'd0, read_taken} - {6'd0, line_stored | line_error};
    end
end

always @(posedge clk) begin
    if (window_state == WINDOW_SETUP) begin
        stored_count <= 6'd0;
    end else if (line_stored && line_is_data) begin
        stored_count <= stored_count + 6'd1;
    end
end

// DECODE ORDER
// Data lines return in issue order, each after its group's check line, so a line
// may be decoded once it is stored.
wire [5:0] decode_position;

assign decode_position = {3'd0, window_first[2:0]} + decode_index;
assign decode_check_slot = decode_position[5:3];
assign decode_byte = decode_position[2:0];
assign decode_slot = decode_index + 6'd8;
assign decode_line = decode_line_next;
assign decode_valid = window_run & ~window_abort & (decode_index != stored_count) & ~decode_busy
                    & (result_count != 2'd2);

always @(posedge clk) begin
    if (window_state == WINDOW_SETUP) begin
        decode_index <= 6'd0;
        decode_line_next <= window_first;
    end else if (decode_grant) begin
        decode_index <= decode_index + 6'd1;
        decode_line_next <= decode_line_next + 29'd1;
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        decode_busy <= 1'b0;
    end else if (decode_grant) begin
        decode_busy <= 1'b1;
    end else if (result_valid) begin
        decode_busy <= 1'b0;
    end
end

// RESULT QUEUE
// Every line with an error waits here until its scrub completes: a write-back or merge
// when it wins the multiplexer, a line with nothing to write at once. Its errors are
// counted only then, so that a foreground write before that point cancels them too.
wire        result_push;
wire        result_pop;
wire [56:0] head_entry;
wire [28:0] head_line;
wire        head_write;
wire [2:0]  head_corrected;
wire [2:0]  head_uncorrectable;
wire        head_hit;
wire        head_cancel;
wire        head_settle;
wire        event_fire;
wire        entry0_clk;
wire        entry1_clk;
wire        event_clk;

assign result_push = result_valid & ~result_cancelled & ~window_abort
                   & ((result_corrected_words != 3'd0) | (result_uncorrectable_words != 3'd0));
assign head_entry = result_entry0;
assign head_line = head_entry[56:28];
assign head_write = head_entry[21];
assign head_corrected = head_entry[15:13];
assign head_uncorrectable = head_entry[12:10];
assign head_hit = (fg_valid & fg_write & (fg_line == head_line))
                | (fg_spare_write & (fg_spare_line == head_line));
assign head_cancel = cancel_bits[head_line[5:0]] | head_hit;
assign head_settle = (fetch_state == FETCH_IDLE) & (result_count != 2'd0) & ~head_write & ~window_abort;

// The head is always entry 0, so the compare against foreground writes sees a register
// and no multiplexer. A pop moves entry 1 forward.
wire [56:0] result_fields;
wire        entry0_load;
wire        entry1_load;
wire        entry0_shift;

assign result_fields = {result_line, result_slot, result_write, result_merge, result_mask, result_corrected_words,
                        result_uncorrectable_words, result_word, result_syndrome};
assign entry0_shift = result_pop & (result_count == 2'd2);
assign entry0_load = entry0_shift
                   | (result_push & ((result_count == 2'd0) | ((result_count == 2'd1) & result_pop)));
assign entry1_load = result_push & (result_count == 2'd1) & ~result_pop;

clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry0_load),
    .test_enable (scan_en),
    .gclk        (entry0_clk)
);

always @(posedge entry0_clk) begin
    result_entry0 <= entry0_shift ? result_entry1 : result_fields;
end

clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry1_load),
    .test_enable (scan_en),
    .gclk        (entry1_clk)
);

always @(posedge entry1_clk) begin
    result_entry1 <= result_fields;
end

// COUNTED ERRORS
assign event_fire = (head_settle & ~head_cancel) | (write_back_valid & write_back_taken);

always @(posedge clk) begin
    if (!rst_n) begin
        event_valid <= 1'b0;
    end else begin
        event_valid <= event_fire;
    end
end

clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_fire),
    .test_enable (scan_en),
    .gclk        (event_clk)
);

always @(posedge event_clk) begin
    event_corrected_words <= head_corrected;
    event_uncorrectable_words <= head_uncorrectable;
    event_word <= head_entry[9:8];
    event_syndrome <= head_entry[7:0];
    event_line <= head_line;
end

// Command status from the errors counted in its windows
always @(posedge clk) begin
    if (command_start) begin
        seen_corrected <= 1'b0;
        seen_uncorrectable <= 1'b0;
    end else if (event_fire && window_from_command) begin
        seen_corrected <= seen_corrected | (head_corrected != 3'd0);
        seen_uncorrectable <= seen_uncorrectable | (head_uncorrectable != 3'd0);
    end
end

// WRITE-BACK FETCH
// The line is read from staging into the bank's output register, which then holds it
// until the multiplexer takes or drops the write-back.
assign fetch_request = (fetch_state == FETCH_REQUEST);
assign fetch_slot = head_entry[27:22];
assign fetch_hold = (fetch_state == FETCH_WAIT) | (fetch_state == FETCH_ARMED);
assign write_back_valid = (fetch_state == FETCH_ARMED) & ~window_abort;
assign write_back_drop = candidate_cancel | head_hit;
assign write_back_merge = head_entry[20];
assign write_back_line = head_line;
assign write_back_mask = head_entry[19:16];
assign result_pop = head_settle | (write_back_valid & (write_back_taken | write_back_drop));

always @(posedge clk) begin
    if (!rst_n || window_abort) begin
        fetch_state <= FETCH_IDLE;
        result_count <= 2'd0;
    end else begin
        case (fetch_state)
            FETCH_IDLE: begin
                if (result_count != 2'd0 && head_write) begin
                    fetch_state <= FETCH_REQUEST;
                end
            end
            FETCH_REQUEST: begin
                if (fetch_grant) begin
                    fetch_state <= FETCH_WAIT;
                end
            end
            FETCH_WAIT: begin
                fetch_state <= FETCH_ARMED;
            end
            default: begin
                if (result_pop) begin
                    fetch_state <= FETCH_IDLE;
                end
            end
        endcase
        result_count <= result_count + {1'b0, result_push} - {1'b0, result_pop};
    end
end

// The cancel bit is taken once when the fetch starts, and every later foreground write to
// the line is seen in the request stage.
always @(posedge clk) begin
    if (fetch_state == FETCH_IDLE) begin
        candidate_cancel <= head_cancel;
    end else begin
        candidate_cancel <= candidate_cancel | head_hit;
    end
end

endmodule
