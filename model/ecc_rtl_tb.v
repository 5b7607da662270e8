// Compares the RTL encoder and corrector with vectors from the reference code.
module ecc_rtl_tb;

reg  [151:0] vector;
reg  [63:0]  data;
reg  [7:0]   stored_check;
wire [7:0]   check;
wire [7:0]   syndrome;
wire [63:0]  data_out;
wire         corrected;
wire         uncorrectable;
integer      file;
integer      count;
integer      mismatches;

ecc_encode64 u_encode (
    .data  (data),
    .check (check)
);

assign syndrome = check ^ stored_check;

ecc_correct64 u_correct (
    .data          (data),
    .syndrome      (syndrome),
    .data_out      (data_out),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
);

initial begin
    file = $fopen("ecc_vectors.hex", "r");
    if (file == 0) begin
        $display("ecc rtl compare: FAIL, no vector file");
        $fatal(1);
    end

    count = 0;
    mismatches = 0;
    while ($fscanf(file, "%h", vector) == 1) begin
        data = vector[151:88];
        stored_check = vector[87:80];
        #1;
        count = count + 1;
        if (syndrome !== vector[79:72] || data_out !== vector[71:8]
            || corrected !== vector[1] || uncorrectable !== vector[0]) begin
            mismatches = mismatches + 1;
            if (mismatches <= 10) begin
                $display("mismatch: data %h check %h: syndrome %h, expected %h", data, stored_check,
                         syndrome, vector[79:72]);
            end
        end
    end
    $fclose(file);

    if (count == 0 || mismatches != 0) begin
        $display("ecc rtl compare: FAIL, %0d mismatches in %0d vectors", mismatches, count);
        $fatal(1);
    end
    $display("ecc rtl compare: PASS, %0d vectors", count);
    $finish;
end

endmodule
