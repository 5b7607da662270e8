// Shifts a pseudo-random pattern through every scan chain and checks what comes out.
module shift_check #(
    parameter int CHAINS     = 16,
    parameter int WINDOW     = 512,     // bits compared beyond the longest chain
    parameter int MAX_CYCLES = 4096,
    parameter int MIN_MATCH  = 64       // fewest bits that may identify a length
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

timeunit 1ns;
timeprecision 1ps;

int   listed [CHAINS];
int   polarity [CHAINS];                 // 2 where the netlist walk did not reach a scan input
bit   stimulus [CHAINS][MAX_CYCLES];
logic observed [CHAINS][MAX_CYCLES];
int   cycles;

// EXPECTATIONS
task automatic read_expectations();
    string path;
    int    file;
    int    chain;
    int    length;
    int    parity;
    int    count;
    int    seen [CHAINS];

    if (!$value$plusargs("expect=%s", path)) begin
        $fatal(1, "scan_shift: FAIL no +expect=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
        $fatal(1, "scan_shift: FAIL cannot open %s", path);
    end
    foreach (seen[index]) begin
        seen[index] = 0;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d", chain, length, parity) == 3) begin
        if (chain < 0 || chain >= CHAINS || seen[chain] != 0 || length < 1 || parity < 0 || parity > 2) begin
            $fatal(1, "scan_shift: FAIL bad line for chain %0d in %s", chain, path);
        end
        seen[chain] = 1;
        listed[chain] = length;
        polarity[chain] = parity;
        count++;
    end
    if (!$feof(file)) begin
        $fatal(1, "scan_shift: FAIL unparsed line in %s after %0d chains", path, count);
    end
    $fclose(file);
    if (count != CHAINS) begin
        $fatal(1, "scan_shift: FAIL %s gives %0d chains, the netlist has %0d", path, count, CHAINS);
    end
endtask

// PATTERN
// A 32-bit maximal-length LFSR with its own seed for each chain, so that a chain fed from another chain's
// input, or a chain one flop off its length, cannot match.
task automatic build_stimulus();
    bit [31:0] state;
    int        longest;

    longest = 0;
    foreach (listed[chain]) begin
        longest = listed[chain] > longest ? listed[chain] : longest;
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
        $fatal(1, "scan_shift: FAIL %0d shift cycles needed, MAX_CYCLES is %0d", cycles, MAX_CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
        state = 32'h1 + 32'(chain) * 32'h9e37_79b9;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            stimulus[chain][cycle] = state[0];
            state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
        end
    end
endtask

// LENGTH SEARCH
// The shortest delay at which the whole output, from that delay on, repeats the input with one polarity.
function automatic int found_length(int chain);
    int  tries;
    bit  match;

    tries = polarity[chain] == 2 ? 2 : 1;
    for (int delay = 1; delay <= cycles - MIN_MATCH; delay++) begin
        for (int attempt = 0; attempt < tries; attempt++) begin
            bit invert;
            invert = polarity[chain] == 2 ? attempt[0] : polarity[chain][0];
            match = 1;
            for (int cycle = delay; cycle < cycles && match; cycle++) begin
                match = observed[chain][cycle] === (stimulus[chain][cycle - delay] ^ invert);
            end
            if (match) begin
                return delay;
            end
        end
    end
    return -1;
endfunction

// SHIFT
// Inputs change and outputs are sampled on the falling edge, half a period from the flops' edge.
initial begin
    int    failed;
    int    unknown;
    int    differ;
    int    length;
    string reason;

    scan_in = '0;
    read_expectations();
    build_stimulus();

    for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
            observed[chain][cycle] = scan_out[chain];
            scan_in[chain] = stimulus[chain][cycle];
        end
    end

    // CHECK
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
        unknown = 0;
        differ = 0;
        for (int cycle = listed[chain]; cycle < cycles; cycle++) begin
            if ($isunknown(observed[chain][cycle])) begin
                unknown++;
            end else if (polarity[chain] != 2
                         && observed[chain][cycle] !== (stimulus[chain][cycle - listed[chain]] ^ polarity[chain][0])) begin
                differ++;
            end
        end
        length = found_length(chain);
        reason = "";
        if (polarity[chain] == 2) begin
            reason = {reason, ", no expected polarity from the netlist walk"};
        end
        if (unknown != 0) begin
            reason = {reason, $sformatf(", %0d of %0d compared bits unknown", unknown, cycles - listed[chain])};
        end
        if (differ != 0) begin
            reason = {reason, $sformatf(", %0d of %0d compared bits differ", differ, cycles - listed[chain])};
        end
        if (reason == "") begin
            $display("scan_shift: chain %0d length %0d listed %0d PASS", chain, length, listed[chain]);
        end else begin
            failed++;
            $display("scan_shift: chain %0d length %s listed %0d FAIL (%s)", chain,
                     length < 0 ? "none" : $sformatf("%0d", length), listed[chain], reason.substr(2, reason.len() - 1));
        end
    end

    if (failed != 0) begin
        $display("scan_shift: FAIL %0d of %0d chains, %0d shift cycles", failed, CHAINS, cycles);
        $fatal(1, "scan shift failed");
    end
    $display("scan_shift: PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
end

endmodule
