// Transaction model of the ECC lane at its south edge, for unit tests of the top.
module ecc_lane (
    input  logic         clk_dfi,
    input  logic         rst_dfi_n,
    input  logic [127:0] dfi_rddata,
    input  logic         dfi_rddata_valid,
    input  logic         dfi_wrcmd,
    output logic [127:0] dfi_wrdata,
    output logic         dfi_wrdata_en,
    output logic [15:0]  dfi_wrdata_mask,
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [2:0]   req_kind,
    input  logic [33:0]  req_addr,
    input  logic [255:0] req_data,
    input  logic [3:0]   req_wmask,
    input  logic [5:0]   req_tag,
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [1:0]   rsp_kind,
    output logic [33:0]  rsp_addr,
    output logic [255:0] rsp_data,
    output logic [1:0]   rsp_status,
    output logic [5:0]   rsp_tag,
    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic         cmd_write,
    output logic         cmd_check,
    output logic [33:0]  cmd_addr,
    input  logic [33:0]  cfg_check_base,
    input  logic [3:0]   cfg_wrlat,
    input  logic [9:0]   cfg_drain,
    input  logic         cfg_ready,
    input  logic         cfg_clean,
    output logic         sts_clean_done,
    output logic         sts_busy,
    output logic         sts_dfi_reset,
    output logic         evt_valid,
    output logic [2:0]   evt_ce_words,
    output logic [2:0]   evt_ue_words,
    output logic [1:0]   evt_word,
    output logic [7:0]   evt_syndrome,
    output logic [33:0]  evt_addr,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [1:0]   scan_cap_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

import top_tb_pkg::*;

// Channel number, set by the testbench
int     channel = 0;
longint cycle = 0;
response_t responses [$];
int     command_index = 0;

function automatic logic [28:0] check_line_of(logic [28:0] line);
    return cfg_check_base[33:5] + (line >> 3);
endfunction

// REQUESTS, carried out in arrival order
always @(posedge clk_core) begin
    cycle <= cycle + 1;
    evt_valid <= 1'b0;
    if (!rst_core_n) begin
        req_ready <= 1'b0;
        responses.delete();
        commands[channel].delete();
    end else begin
        if (req_valid && req_ready) begin
            request_t request;
            response_t response;
            logic [28:0] line;
            line = req_addr[33:5];
            request.kind = req_kind;
            request.line = line;
            request.data = req_data;
            request.mask = req_wmask;
            request.tag = req_tag;
            accepted[channel].push_back(request);
            if (req_addr[4:0] != 5'd0) begin
                fail($sformatf("lane %0d: request address has low bits set", channel));
            end
            response.line = line;
            response.tag = req_tag;
            response.due = cycle + latency;
            response.status = 2'd0;
            touch(channel, line);
            case (req_kind)
                3'd0: begin
                    int ce;
                    int ue;
                    int first;
                    logic [7:0] syn;
                    decode(channel, line, response.data, response.status, ce, ue, first, syn);
                    response.kind = 2'd0;
                    if (!cfg_ready || in_reset[channel]) begin
                        response.status = 2'd3;
                    end else if (ce + ue != 0) begin
                        evt_valid <= 1'b1;
                        evt_ce_words <= 3'(ce);
                        evt_ue_words <= 3'(ue);
                        evt_word <= 2'(first);
                        evt_syndrome <= syn;
                        evt_addr <= {line, 5'd0};
                    end
                    responses.push_back(response);
                    fg_responses[channel].push_back(response);
                    commands[channel].push_back('{1'b0, line});
                end
                3'd1: begin
                    data_mem[key(channel, line)] = req_data;
                    for (int word = 0; word < 4; word++) begin
                        check_mem[key(channel, line)][8*word +: 8] = encode(req_data[64*word +: 64]);
                    end
                    fg_written[key(channel, line)] = 1'b1;
                    commands[channel].push_back('{1'b1, line});
                    if (req_wmask != 4'hf) begin
                        fail($sformatf("lane %0d: foreground write with a word mask", channel));
                    end
                end
                3'd2: begin
                    logic [28:0] group;
                    logic [255:0] value;
                    group = line >> 3;
                    for (int position = 0; position < 8; position++) begin
                        touch(channel, {group, 3'(position)});
                        value[32*position +: 32] = check_mem[key(channel, {group, 3'(position)})];
                    end
                    check_reads[key(channel, group)] = check_reads.exists(key(channel, group)) ? check_reads[key(channel, group)] + 1 : 1;
                    response.kind = 2'd1;
                    response.line = check_line_of(line);
                    response.data = value;
                    response.status = in_reset[channel] ? 2'd3 : 2'd0;
                    responses.push_back(response);
                    commands[channel].push_back('{1'b0, check_line_of(line)});
                end
                3'd3: begin
                    scrub_reads[key(channel, line)] = scrub_reads.exists(key(channel, line)) ? scrub_reads[key(channel, line)] + 1 : 1;
                    fg_written.delete(key(channel, line));
                    response.kind = 2'd2;
                    response.data = data_mem[key(channel, line)];
                    response.status = in_reset[channel] ? 2'd3 : 2'd0;
                    responses.push_back(response);
                    commands[channel].push_back('{1'b0, line});
                end
                3'd4: begin
                    if (fg_written.exists(key(channel, line))) begin
                        fail($sformatf("lane %0d: write-back of line %h after a foreground write to it", channel, line));
                    end
                    write_backs[key(channel, line)] = write_backs.exists(key(channel, line)) ? write_backs[key(channel, line)] + 1 : 1;
                    for (int word = 0; word < 4; word++) begin
                        if (req_wmask[word]) begin
                            data_mem[key(channel, line)][64*word +: 64] = req_data[64*word +: 64];
                            check_mem[key(channel, line)][8*word +: 8] = encode(req_data[64*word +: 64]);
                        end
                    end
                    commands[channel].push_back('{1'b1, line});
                end
                3'd5: begin
                    if (fg_written.exists(key(channel, line))) begin
                        fail($sformatf("lane %0d: merge for line %h after a foreground write to it", channel, line));
                    end
                    merges[key(channel, line)] = merges.exists(key(channel, line)) ? merges[key(channel, line)] + 1 : 1;
                    for (int word = 0; word < 4; word++) begin
                        if (req_wmask[word]) begin
                            check_mem[key(channel, line)][8*word +: 8] = req_data[8*word +: 8];
                        end
                    end
                end
                default: begin
                    fail($sformatf("lane %0d: request kind %0d", channel, req_kind));
                end
            endcase
        end
        req_ready <= !in_reset[channel] && !stall[channel] && ($urandom_range(99) < ready_percent);
    end
end

// RESPONSES
always @(posedge clk_core) begin
    if (!rst_core_n) begin
        rsp_valid <= 1'b0;
    end else begin
        if (reset_pulse[channel]) begin
            foreach (responses[index]) begin
                if (index > 0 || !rsp_valid) begin
                    responses[index].status = 2'd3;
                end
            end
        end
        if (rsp_valid && !rsp_ready) begin
            rsp_valid <= 1'b1;
        end else begin
            if (rsp_valid) begin
                void'(responses.pop_front());
            end
            if (responses.size() > 0 && responses[0].due <= cycle && $urandom_range(99) < ready_percent) begin
                rsp_valid <= 1'b1;
                rsp_kind <= responses[0].kind;
                rsp_addr <= {responses[0].line, 5'd0};
                rsp_data <= responses[0].data;
                rsp_status <= responses[0].status;
                rsp_tag <= responses[0].tag;
            end else begin
                rsp_valid <= 1'b0;
            end
        end
    end
end

// COMMANDS

always @(posedge clk_core) begin
    if (!rst_core_n) begin
        cmd_valid <= 1'b0;
        command_index = 0;
    end else begin
        if (cmd_valid && cmd_ready) begin
            command_index++;
        end
        if (command_index < commands[channel].size() && !in_reset[channel]) begin
            cmd_valid <= 1'b1;
            cmd_write <= commands[channel][command_index].write;
            cmd_check <= 1'b0;
            cmd_addr <= {commands[channel][command_index].line, 5'd0};
        end else begin
            cmd_valid <= 1'b0;
        end
    end
end

// STATUS
assign sts_busy = in_reset[channel];
assign sts_dfi_reset = reset_pulse[channel];
assign sts_clean_done = cfg_clean;
assign dfi_wrdata = '0;
assign dfi_wrdata_en = 1'b0;
assign dfi_wrdata_mask = '0;
assign scan_out = scan_in;

endmodule
