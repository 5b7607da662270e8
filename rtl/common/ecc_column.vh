// Column of data bit INDEX in the (72,64) parity-check matrix: weight-3 patterns in
// increasing order for bits 0 to 55, then the first eight weight-5 patterns
function automatic [7:0] ecc_column;
    input integer index;
    integer pattern;
    integer weight;
    integer wanted_weight;
    integer wanted_rank;
    integer found;
    begin
        ecc_column = 8'd0;
        found = 0;
        wanted_weight = (index < 56) ? 3 : 5;
        wanted_rank = (index < 56) ? index : index - 56;
        for (pattern = 0; pattern < 256; pattern = pattern + 1) begin
            weight = (pattern & 1) + ((pattern >> 1) & 1) + ((pattern >> 2) & 1) + ((pattern >> 3) & 1)
                   + ((pattern >> 4) & 1) + ((pattern >> 5) & 1) + ((pattern >> 6) & 1) + ((pattern >> 7) & 1);
            if (weight == wanted_weight) begin
                if (found == wanted_rank) begin
                    ecc_column = pattern[7:0];
                end
                found = found + 1;
            end
        end
    end
endfunction
