// Unit testbench of the ECC lane against a small in-order DRAM and controller model.
`timescale 1ps/1ps
module lane_tb;

localparam int CORE_HALF = 444;
localparam int DFI_HALF = 625;
localparam int LINES = 96;                  // data lines in use, twelve groups
localparam int READ_LATENCY = 18;           // DFI cycles from read issue to the first half
localparam int CONTROLLER_DEPTH = 8;
localparam logic [33:0] CHECK_BASE = 34'h2_0000_0000;

// CLOCKS
logic clk_core = 1'b0;
logic clk_dfi = 1'b0;
always #(CORE_HALF) clk_core = ~clk_core;
initial begin
    #(317);
    forever #(DFI_HALF) clk_dfi = ~clk_dfi;
end

// DUT
logic         rst_core_n = 1'b0;
logic         rst_dfi_n = 1'b0;
logic [127:0] dfi_rddata = '0;
logic         dfi_rddata_valid = 1'b0;
logic         dfi_wrcmd = 1'b0;
wire  [127:0] dfi_wrdata;
wire          dfi_wrdata_en;
wire  [15:0]  dfi_wrdata_mask;
logic         req_valid = 1'b0;
wire          req_ready;
logic [2:0]   req_kind = '0;
logic [33:0]  req_addr = '0;
logic [255:0] req_data = '0;
logic [3:0]   req_wmask = 4'hf;
logic [5:0]   req_tag = '0;
wire          rsp_valid;
logic         rsp_ready = 1'b1;
wire  [1:0]   rsp_kind;
wire  [33:0]  rsp_addr;
wire  [255:0] rsp_data;
wire  [1:0]   rsp_status;
wire  [5:0]   rsp_tag;
wire          cmd_valid;
logic         cmd_ready = 1'b1;
wire          cmd_write;
wire          cmd_check;
wire  [33:0]  cmd_addr;
logic [3:0]   cfg_wrlat = 4'd8;
logic [9:0]   cfg_drain = 10'd120;
logic         cfg_ready = 1'b1;
logic         cfg_clean = 1'b0;
wire          sts_clean_done;
wire          sts_busy;
wire          sts_dfi_reset;
wire          evt_valid;
wire  [2:0]   evt_ce_words;
wire  [2:0]   evt_ue_words;
wire  [1:0]   evt_word;
wire  [7:0]   evt_syndrome;
wire  [33:0]  evt_addr;
wire  [15:0]  scan_out;

ecc_lane dut (
    .clk_dfi(clk_dfi), .rst_dfi_n(rst_dfi_n), .dfi_rddata(dfi_rddata), .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_wrcmd(dfi_wrcmd), .dfi_wrdata(dfi_wrdata), .dfi_wrdata_en(dfi_wrdata_en), .dfi_wrdata_mask(dfi_wrdata_mask),
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .req_valid(req_valid), .req_ready(req_ready), .req_kind(req_kind), .req_addr(req_addr), .req_data(req_data),
    .req_wmask(req_wmask), .req_tag(req_tag),
    .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_kind(rsp_kind), .rsp_addr(rsp_addr), .rsp_data(rsp_data),
    .rsp_status(rsp_status), .rsp_tag(rsp_tag),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_write(cmd_write), .cmd_check(cmd_check), .cmd_addr(cmd_addr),
    .cfg_check_base(CHECK_BASE), .cfg_wrlat(cfg_wrlat), .cfg_drain(cfg_drain), .cfg_ready(cfg_ready),
    .cfg_clean(cfg_clean), .sts_clean_done(sts_clean_done), .sts_busy(sts_busy), .sts_dfi_reset(sts_dfi_reset),
    .evt_valid(evt_valid), .evt_ce_words(evt_ce_words), .evt_ue_words(evt_ue_words), .evt_word(evt_word),
    .evt_syndrome(evt_syndrome), .evt_addr(evt_addr),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_cap_en(2'b00), .scan_in(16'd0), .scan_out(scan_out)
);

// CODE
function automatic logic [7:0] column(int index);
    int found = 0;
    int wanted = (index < 56) ? 3 : 5;
    int rank = (index < 56) ? index : index - 56;
    for (int pattern = 0; pattern < 256; pattern++) begin
        if ($countones(pattern[7:0]) == wanted) begin
            if (found == rank) return pattern[7:0];
            found++;
        end
    end
    return 8'd0;
endfunction

logic [7:0] columns [64];
initial for (int i = 0; i < 64; i++) columns[i] = column(i);

function automatic logic [7:0] encode(logic [63:0] word);
    logic [7:0] check = '0;
    for (int i = 0; i < 64; i++) if (word[i]) check ^= columns[i];
    return check;
endfunction

function automatic logic [28:0] check_line_of(logic [28:0] line);
    return CHECK_BASE[33:5] + {3'd0, line[28:3]};
endfunction

// MEMORIES
logic [255:0] dram [logic [28:0]];          // what the DRAM holds
logic [255:0] reference [logic [28:0]];     // newest accepted write of each data line
int           injected [logic [28:0]];      // 1 single-bit error in DRAM, 2 double-bit error in word 1
logic [31:0]  check_flip [logic [28:0]];    // merged check bytes differ from the data's by these bits
int           errors = 0;
bit           trace = 1'b0;
initial trace = $test$plusargs("trace");

task automatic fail(string text);
    errors++;
    $display("%0t ERROR %s", $time, text);
    if (errors > 20) $fatal(1, "too many errors");
endtask

function automatic logic [255:0] check_line_value(logic [28:0] group_first);
    logic [255:0] value = '0;
    for (int j = 0; j < 8; j++)
        for (int w = 0; w < 4; w++)
            value[8*(4*j+w) +: 8] = encode(reference[group_first + j][64*w +: 64]) ^ check_flip[group_first + j][8*w +: 8];
    return value;
endfunction

function automatic logic [255:0] raw_value(logic [28:0] line);
    logic [255:0] value = reference[line];
    if (injected[line] == 1) value[37] = ~value[37];
    if (injected[line] == 2) value[64 +: 2] = ~value[64 +: 2];
    return value;
endfunction

initial begin
    for (int line = 0; line < LINES; line++) begin
        reference[line] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        dram[line] = reference[line];
        injected[line] = 0;
        check_flip[line] = '0;
    end
    for (int group = 0; group < LINES / 8; group++)
        dram[check_line_of(29'(group * 8))] = check_line_value(29'(group * 8));
end

// CONTROLLER: commands taken on clk_core, issued in order on clk_dfi
typedef struct { logic write; logic check; logic [28:0] line; } command_t;
command_t commands [$];
int       dfi_cycle = 0;
logic     controller_reset = 1'b0;
bit       streaming = 1'b0;
int       busy_dfi_cycles = 0;          // DFI cycles that carried read or write data

// Every process below drives and samples on the falling edge, away from the gated clocks.
always @(negedge clk_core) begin
    cmd_ready = (commands.size() < CONTROLLER_DEPTH - 1) && (streaming || $urandom_range(0, 9) < 8);
    if (cmd_valid && cmd_ready) begin
        commands.push_back('{cmd_write, cmd_check, cmd_addr[33:5]});
        if (trace) $display("%0t command write %0d check %0d line %0h", $time, cmd_write, cmd_check, cmd_addr[33:5]);
        if (cmd_addr[4:0] != 5'd0) fail("command address not line aligned");
    end
end

// Reads wait for earlier write data, so the model keeps DRAM order
typedef struct { logic [255:0] data; int due; logic response; } return_t;
return_t      returns [$];
logic [28:0]  write_lines [$];
int           write_due [$];
int           writes_in_flight = 0;
int           next_issue = 0;
int           wrlat_now = 8;
int           wrlat_old = 8;
int           wrlat_window_end = 0;
int           second_half_due = 0;
logic [255:0] return_data;
logic         return_response;
realtime      second_half_edges [$];
bit           second_half_clear [$];
int           response_lines = 0;
int           responses = 0;
int           write_half = 0;
logic [255:0] write_value;
logic [31:0]  write_mask;

always @(negedge clk_dfi) begin
    dfi_cycle = dfi_cycle + 1;
    if (dfi_rddata_valid || dfi_wrdata_en) busy_dfi_cycles++;
    dfi_wrcmd = 1'b0;
    dfi_rddata_valid = 1'b0;
    if (controller_reset) begin
        commands.delete();
        returns.delete();
        write_lines.delete();
        write_due.delete();
        writes_in_flight = 0;
        second_half_due = 0;
        write_half = 0;
    end else begin
        // write data, checked against WRLAT
        if (dfi_wrdata_en) begin
            if (write_half == 0) begin
                if (write_due.size() == 0) begin
                    fail("write data with no write command");
                end else begin
                    int due;
                    int late;
                    due = write_due.pop_front();
                    late = dfi_cycle - due;
                    if (late != 0 && !(dfi_cycle < wrlat_window_end && late == wrlat_old - wrlat_now))
                        fail($sformatf("write data %0d cycles off WRLAT", late));
                end
                write_value[127:0] = dfi_wrdata;
                write_mask[15:0] = dfi_wrdata_mask;
                write_half = 1;
            end else begin
                logic [28:0] line;
                line = write_lines.pop_front();
                write_value[255:128] = dfi_wrdata;
                write_mask[31:16] = dfi_wrdata_mask;
                write_half = 0;
                if (!dram.exists(line)) dram[line] = '0;
                for (int b = 0; b < 32; b++)
                    if (!write_mask[b]) dram[line][8*b +: 8] = write_value[8*b +: 8];
                if (trace) $display("%0t dram write line %0h mask %h data %h", $time, line, write_mask, write_value);
                writes_in_flight--;
            end
        end else if (write_half == 1) begin
            fail("write data enable not two cycles");
            write_half = 0;
        end
        // issue
        if (commands.size() > 0 && dfi_cycle >= next_issue) begin
            command_t command;
            command = commands[0];
            if (command.write) begin
                commands.pop_front();
                dfi_wrcmd = 1'b1;
                write_lines.push_back(command.line);
                write_due.push_back(dfi_cycle + 1 + wrlat_now);
                writes_in_flight++;
                next_issue = dfi_cycle + 2;
            end else if (writes_in_flight == 0) begin
                commands.pop_front();
                returns.push_back('{dram.exists(command.line) ? dram[command.line] : 256'd0,
                                   dfi_cycle + READ_LATENCY, !command.check});
                next_issue = dfi_cycle + 2;
            end
        end
        // read data, low half first
        if (second_half_due == dfi_cycle) begin
            dfi_rddata = return_data[255:128];
            dfi_rddata_valid = 1'b1;
            // measured only when every earlier response has been taken
            if (return_response) begin
                second_half_edges.push_back($realtime + DFI_HALF);
                second_half_clear.push_back(responses == response_lines);
                response_lines++;
            end
        end else if (returns.size() > 0 && returns[0].due <= dfi_cycle) begin
            return_t value;
            value = returns.pop_front();
            return_data = value.data;
            return_response = value.response;
            dfi_rddata = value.data[127:0];
            dfi_rddata_valid = 1'b1;
            second_half_due = dfi_cycle + 1;
        end
    end
end

// SCOREBOARD
typedef struct {
    logic [28:0]  line;
    logic [255:0] data;
    logic [1:0]   status;
    logic         may_error;
    logic [5:0]   tag;
    logic [1:0]   kind;
    logic [2:0]   ce_words;
    logic [2:0]   ue_words;
    logic [1:0]   word;
    logic [7:0]   syndrome;
} expect_t;
typedef struct { logic [2:0] ce_words; logic [2:0] ue_words; logic [1:0] word; logic [7:0] syndrome; logic [33:0] addr; } event_t;
event_t events [$];
int     reset_quiet_cycles = 0;
int     reset_age = 0;
bit     reset_seen = 1'b0;
localparam int RESET_SEEN = 4;              // core cycles for a DFI reset to reach the request port
expect_t expected [$];
int      error_responses = 0;
int      corrected_events = 0;
realtime worst_latency = 0;
int      measured = 0;
logic    response_seen = 1'b0;
logic    measure = 1'b1;

function automatic expect_t read_expectation(logic [28:0] line, logic [5:0] tag);
    expect_t value;
    value.line = line;
    value.data = reference[line];
    value.tag = tag;
    value.kind = 2'd0;
    value.may_error = !cfg_ready;
    value.status = (injected[line] == 1 || check_flip[line] != '0) ? 2'd1 : (injected[line] == 2) ? 2'd2 : 2'd0;
    if (injected[line] == 2) value.data[64 +: 2] = ~value.data[64 +: 2];
    value.ce_words = 3'(injected[line] == 1);
    value.ue_words = 3'(injected[line] == 2);
    value.word = 2'(injected[line] == 2);
    value.syndrome = (injected[line] == 1) ? columns[37] : (injected[line] == 2) ? columns[0] ^ columns[1] : 8'd0;
    for (int w = 3; w >= 0; w--) begin
        if (check_flip[line][8*w +: 8] != 8'd0) begin
            value.ce_words++;
            value.word = 2'(w);
            value.syndrome = check_flip[line][8*w +: 8];
        end
    end
    return value;
endfunction

function automatic expect_t raw_expectation(logic [1:0] kind, logic [28:0] line, logic [255:0] data, logic [5:0] tag);
    expect_t value;
    value.line = line;
    value.data = data;
    value.tag = tag;
    value.kind = kind;
    value.may_error = !cfg_ready;
    value.status = 2'd0;
    return value;
endfunction

function automatic void record(logic [2:0] kind, logic [28:0] line, logic [255:0] data, logic [3:0] wmask, logic [5:0] tag);
    case (kind)
        3'd0: expected.push_back(read_expectation(line, tag));
        3'd1: begin
            reference[line] = data;
            injected[line] = 0;
            check_flip[line] = '0;
        end
        3'd2: expected.push_back(raw_expectation(2'd1, check_line_of(line), check_line_value({line[28:3], 3'd0}), tag));
        3'd3: expected.push_back(raw_expectation(2'd2, line, raw_value(line), tag));
        3'd4: begin
            for (int w = 0; w < 4; w++) begin
                if (wmask[w]) begin
                    reference[line][64*w +: 64] = data[64*w +: 64];
                    check_flip[line][8*w +: 8] = '0;
                    if ((injected[line] == 1 && w == 0) || (injected[line] == 2 && w == 1)) injected[line] = 0;
                end
            end
        end
        3'd5: begin
            for (int w = 0; w < 4; w++)
                if (wmask[w]) check_flip[line][8*w +: 8] = data[8*w +: 8] ^ encode(reference[line][64*w +: 64]);
        end
        default: ;
    endcase
endfunction

always @(negedge clk_core) begin
    rsp_ready = streaming || ($urandom_range(0, 9) < 7);

    // latency of lines answered with nothing ahead of them
    if (measure && rsp_valid && !response_seen && second_half_edges.size() > 0) begin
        realtime latency;
        latency = $realtime - CORE_HALF - second_half_edges.pop_front();
        if (second_half_clear.pop_front()) begin
            if (latency > worst_latency) worst_latency = latency;
            measured++;
        end
    end
    response_seen = rsp_valid && !rsp_ready;

    if (evt_valid) begin
        corrected_events++;
        events.push_back('{evt_ce_words, evt_ue_words, evt_word, evt_syndrome, evt_addr});
    end

    if (rsp_valid && rsp_ready) begin
        responses++;
        if (trace) $display("%0t response line %0d tag %0d status %0d", $time, rsp_addr[33:5], rsp_tag, rsp_status);
        if (expected.size() == 0) begin
            fail("response with no read outstanding");
        end else begin
            expect_t value;
            value = expected.pop_front();
            if (rsp_addr != {value.line, 5'd0} || rsp_tag != value.tag || rsp_kind != value.kind)
                fail($sformatf("response order: got line %0d tag %0d, expected line %0d tag %0d",
                               rsp_addr[33:5], rsp_tag, value.line, value.tag));
            else if (rsp_status == 2'd3) begin
                error_responses++;
                if (!value.may_error) fail($sformatf("unexpected ERROR for line %0d", value.line));
            end else if (rsp_status != value.status || rsp_data != value.data) begin
                fail($sformatf("line %0d status %0d data mismatch (expected status %0d)",
                               value.line, rsp_status, value.status));
            end else if (rsp_kind == 2'd0 && rsp_status != 2'd0) begin
                event_t seen;
                if (events.size() == 0) begin
                    fail($sformatf("no error event for line %0d", value.line));
                end else begin
                    seen = events.pop_front();
                    if (seen.addr != rsp_addr || seen.ce_words != value.ce_words || seen.ue_words != value.ue_words
                        || seen.word != value.word || seen.syndrome != value.syndrome)
                        fail($sformatf("error event of line %0d: %0d corrected, %0d uncorrectable, word %0d, syndrome %h (expected %0d, %0d, %0d, %h)",
                                       value.line, seen.ce_words, seen.ue_words, seen.word, seen.syndrome,
                                       value.ce_words, value.ue_words, value.word, value.syndrome));
                end
            end
        end
    end

    // no control output is unknown once the first reset has acted
    if (reset_seen && $isunknown({req_ready, rsp_valid, cmd_valid, sts_clean_done, sts_busy, sts_dfi_reset, evt_valid,
                                  dfi_wrdata_en, dfi_wrdata_mask}))
        fail("control output unknown");
    if (!rst_core_n && !rst_dfi_n && reset_age == 16) reset_seen = 1'b1;

    // nothing is taken while either half is in reset or draining, once the reset has gone through
    // the lane's synchronizers (DFI reset) or its first register (core reset)
    if (!rst_core_n || !rst_dfi_n) begin
        reset_quiet_cycles = 0;
        reset_age++;
    end else begin
        reset_quiet_cycles++;
        reset_age = 0;
    end
    if ((reset_age > RESET_SEEN || (reset_age == 0 && reset_quiet_cycles < cfg_drain)) && req_ready)
        fail("request port ready during reset or drain");
    if ((reset_age > RESET_SEEN || (reset_age == 0 && reset_quiet_cycles < cfg_drain)) && !sts_busy)
        fail("lane not busy during reset or drain");
    if (sts_dfi_reset) cfg_ready = 1'b0;
end

// STIMULUS
task automatic request(logic [2:0] kind, logic [28:0] line, logic [255:0] data, logic [3:0] wmask);
    logic [5:0] tag;
    tag = 6'($urandom);
    @(negedge clk_core);
    req_valid = 1'b1;
    req_kind = kind;
    req_addr = {line, 5'd0};
    req_data = data;
    req_wmask = wmask;
    req_tag = tag;
    while (!req_ready) @(negedge clk_core);
    record(kind, line, data, wmask, tag);
    if (trace) $display("%0t request kind %0d line %0d tag %0d", $time, kind, line, tag);
    @(posedge clk_core);
    #1;
    req_valid = 1'b0;
endtask

task automatic random_traffic(int count, int read_percent);
    for (int i = 0; i < count; i++) begin
        logic [28:0] line;
        line = 29'($urandom_range(0, LINES - 1));
        if ($urandom_range(0, 99) < read_percent)
            request(3'd0, line, '0, 4'hf);
        else
            request(3'd1, line, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 4'hf);
        if ($urandom_range(0, 3) == 0) @(posedge clk_core);
    end
endtask

task automatic scrub_traffic(int count);
    for (int i = 0; i < count; i++) begin
        logic [28:0]  line;
        logic [255:0] data;
        logic [3:0]   wmask;
        int           pick;
        line = 29'($urandom_range(0, LINES - 1));
        data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        wmask = 4'($urandom);
        pick = $urandom_range(0, 99);
        if (pick < 30) begin
            request(3'd0, line, '0, 4'hf);
        end else if (pick < 45) begin
            request(3'd1, line, data, 4'hf);
        end else if (pick < 60) begin
            request(3'd2, line, '0, 4'hf);
        end else if (pick < 75) begin
            request(3'd3, line, '0, 4'hf);
        end else if (pick < 88) begin
            request(3'd4, line, data, wmask);
        end else begin
            // check bytes as the scrub would merge them, one of them sometimes off by a bit
            data = '0;
            for (int w = 0; w < 4; w++) begin
                data[8*w +: 8] = encode(reference[line][64*w +: 64]);
                if (injected[line] == 0 && $urandom_range(0, 3) == 0) data[8*w + $urandom_range(0, 7)] ^= 1'b1;
            end
            request(3'd5, line, data, wmask);
        end
    end
endtask

// Data cycles over all DFI cycles from the first request to the last line
task automatic stream(logic [2:0] kind, int count, string name);
    int first_cycle;
    int first_busy;
    int last_cycle;
    streaming = 1'b1;
    first_cycle = dfi_cycle;
    first_busy = busy_dfi_cycles;
    last_cycle = dfi_cycle;
    for (int i = 0; i < count; i++)
        request(kind, 29'(i % LINES), {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 4'hf);
    while (expected.size() > 0 || commands.size() > 0 || writes_in_flight > 0) @(negedge clk_dfi);
    last_cycle = dfi_cycle;
    streaming = 1'b0;
    $display("%s stream: %0d lines, data on %0.1f%% of the DFI cycles", name, count,
             100.0 * (busy_dfi_cycles - first_busy) / (last_cycle - first_cycle));
    settle();
endtask

task automatic settle();
    int wait_cycles = 0;
    while ((expected.size() > 0 || commands.size() > 0 || writes_in_flight > 0) && wait_cycles < 20000) begin
        @(posedge clk_core);
        wait_cycles++;
    end
    repeat (200) @(posedge clk_core);
    if (expected.size() != 0) fail($sformatf("%0d reads never answered", expected.size()));
endtask

task automatic rewrite_all();
    for (int line = 0; line < LINES; line++)
        request(3'd1, 29'(line), {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 4'hf);
endtask

task automatic check_clean();
    @(negedge clk_core);
    cfg_clean = 1'b1;
    repeat (4) @(posedge clk_core);
    for (int wait_cycles = 0; !sts_clean_done; wait_cycles++) begin
        if (wait_cycles == 5000) begin
            fail("clean never done");
            break;
        end
        @(negedge clk_core);
    end
    repeat (20) @(posedge clk_dfi);
    @(negedge clk_core);
    cfg_clean = 1'b0;
    for (int group = 0; group < LINES / 8; group++)
        if (dram[check_line_of(29'(group * 8))] != check_line_value(29'(group * 8))) begin
            fail($sformatf("check line of group %0d differs after clean", group));
            $display("  dram     %h", dram[check_line_of(29'(group * 8))]);
            $display("  expected %h", check_line_value(29'(group * 8)));
        end
endtask

task automatic wait_ready();
    while (!req_ready) @(posedge clk_core);
endtask


initial begin
    #(200_000_000);
    $fatal(1, "watchdog");
end

// RESETS IN MID-TRAFFIC
event dfi_reset_start;
event core_reset_start;
bit   core_reset_done = 1'b0;

initial forever begin
    @(dfi_reset_start);
    repeat (300) @(posedge clk_core);
    foreach (expected[i]) expected[i].may_error = 1'b1;
    @(negedge clk_core);
    rst_dfi_n = 1'b0;
    controller_reset = 1'b1;
    repeat (8) @(posedge clk_dfi);
    foreach (expected[i]) expected[i].may_error = 1'b1;
    @(negedge clk_core);
    rst_dfi_n = 1'b1;
    controller_reset = 1'b0;
end

// The controller keeps issuing what it had taken, so the drain is exercised
initial forever begin
    @(core_reset_start);
    repeat (150) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    cfg_ready = 1'b0;
    repeat (8) @(posedge clk_core);
    expected.delete();
    events.delete();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_reset_done = 1'b1;
end

initial begin
    repeat (24) @(posedge clk_core);
    @(negedge clk_core);
    rst_dfi_n = 1'b1;
    rst_core_n = 1'b1;
    wait_ready();

    // traffic with errors in DRAM
    for (int line = 3; line < LINES; line += 11) begin
        dram[line][37] = ~dram[line][37];
        injected[line] = 1;
    end
    dram[50][64 +: 2] = ~dram[50][64 +: 2];
    injected[50] = 2;
    random_traffic(1500, 60);
    settle();
    check_clean();
    $display("traffic: %0d responses, %0d error events, worst hit latency %0.2f core cycles over %0d lines",
             responses, corrected_events, worst_latency / (2.0 * CORE_HALF), measured);

    measure = 1'b0;

    // scrub requests among foreground traffic
    $display("%0t phase: %s", $time, "scrub kinds");
    scrub_traffic(1200);
    settle();
    check_clean();

    // write latency change under traffic
    $display("%0t phase: %s", $time, "write latency change under traffic");
    wrlat_old = 8;
    wrlat_now = 5;
    wrlat_window_end = dfi_cycle + 400;
    @(negedge clk_core);
    cfg_wrlat = 4'd5;
    random_traffic(300, 40);
    settle();
    check_clean();

    // DFI reset in mid-traffic
    $display("%0t phase: %s", $time, "DFI reset in mid-traffic");
    -> dfi_reset_start;
    random_traffic(400, 60);
    settle();
    if (cfg_ready) fail("no DFI reset report");
    rewrite_all();
    @(negedge clk_core);
    cfg_ready = 1'b1;
    random_traffic(300, 60);
    settle();
    check_clean();

    // core reset in mid-traffic
    $display("%0t phase: %s", $time, "core reset in mid-traffic");
    -> core_reset_start;
    random_traffic(200, 60);
    wait (core_reset_done);
    wait_ready();
    rewrite_all();
    @(negedge clk_core);
    cfg_ready = 1'b1;
    random_traffic(300, 60);
    settle();
    check_clean();

    // streams with nothing held back
    stream(3'd0, 2 * LINES, "read");
    stream(3'd1, 2 * LINES, "write");

    if (events.size() != 0) fail($sformatf("%0d error events with no response", events.size()));
    $display("%0d responses, %0d of them ERROR", responses, error_responses);
    if (errors == 0) $display("LANE TEST PASS");
    else $display("LANE TEST FAIL (%0d errors)", errors);
    $finish;
end

endmodule
