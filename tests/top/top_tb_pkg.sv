// Shared state of the top's unit testbench and its lane models.
package top_tb_pkg;

typedef struct {
    logic [2:0]   kind;
    logic [28:0]  line;
    logic [255:0] data;
    logic [3:0]   mask;
    logic [5:0]   tag;
} request_t;

typedef struct {
    logic [1:0]   kind;
    logic [28:0]  line;
    logic [255:0] data;
    logic [1:0]   status;
    logic [5:0]   tag;
    longint       due;
} response_t;

typedef struct {
    logic         write;
    logic [28:0]  line;
} command_t;

// STORED LINES, keyed by channel and line
logic [255:0] data_mem  [longint];
logic [31:0]  check_mem [longint];

// RECORDS
request_t  accepted [8][$];
response_t fg_responses [8][$];
command_t  commands [8][$];
int        scrub_reads [longint];
int        check_reads [longint];
int        write_backs [longint];
int        merges [longint];
bit        fg_written [longint];
int        errors = 0;

// KNOBS
int        ready_percent = 100;
int        latency = 20;
bit        in_reset [8];
bit        stall [8];
bit        reset_pulse [8];

function automatic longint key(int channel, logic [28:0] line);
    return (longint'(channel) << 32) | longint'(line);
endfunction

function automatic logic [7:0] column(int index);
    int found = 0;
    int wanted_weight = (index < 56) ? 3 : 5;
    int wanted_rank = (index < 56) ? index : index - 56;
    for (int pattern = 0; pattern < 256; pattern++) begin
        if ($countones(pattern) == wanted_weight) begin
            if (found == wanted_rank) begin
                return pattern[7:0];
            end
            found++;
        end
    end
    return 8'd0;
endfunction

function automatic logic [7:0] encode(logic [63:0] word);
    logic [7:0] check = 8'd0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (word[bit_index]) begin
            check ^= column(bit_index);
        end
    end
    return check;
endfunction

function automatic logic [255:0] default_data(int channel, logic [28:0] line);
    logic [255:0] value;
    for (int part = 0; part < 8; part++) begin
        value[32*part +: 32] = ({3'd0, line} * 32'h9e37_79b1) ^ {line[15:0], 8'(part), 8'(channel)};
    end
    return value;
endfunction

function automatic void touch(int channel, logic [28:0] line);
    longint k = key(channel, line);
    if (!data_mem.exists(k)) begin
        logic [255:0] value = default_data(channel, line);
        logic [31:0] check;
        for (int word = 0; word < 4; word++) begin
            check[8*word +: 8] = encode(value[64*word +: 64]);
        end
        data_mem[k] = value;
        check_mem[k] = check;
    end
endfunction

// Corrected line, status and event fields of one stored line
function automatic void decode(int channel, logic [28:0] line, output logic [255:0] data,
                               output logic [1:0] status, output int ce, output int ue,
                               output int first, output logic [7:0] syn);
    longint k = key(channel, line);
    touch(channel, line);
    data = data_mem[k];
    ce = 0;
    ue = 0;
    first = -1;
    syn = 8'd0;
    for (int word = 0; word < 4; word++) begin
        logic [7:0] s;
        bit fixed;
        s = encode(data[64*word +: 64]) ^ check_mem[k][8*word +: 8];
        fixed = 0;
        if (s != 8'd0) begin
            for (int bit_index = 0; bit_index < 64; bit_index++) begin
                if (column(bit_index) == s) begin
                    data[64*word + bit_index] = ~data[64*word + bit_index];
                    fixed = 1;
                end
            end
            if (fixed || $countones(s) == 1) begin
                ce++;
            end else begin
                ue++;
            end
            if (first < 0) begin
                first = word;
                syn = s;
            end
        end
    end
    status = (ue != 0) ? 2'd2 : (ce != 0) ? 2'd1 : 2'd0;
endfunction

function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
        $display("ERROR %0t: %s", $time, text);
    end
endfunction

endpackage
