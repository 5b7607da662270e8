// DFI-side link control: runs only after the core has been seen stopped and then started.
module lane_link_dfi (
    input  wire clk,
    input  wire dfi_rst_n,
    input  wire core_rst_n,     // core reset, synchronized to clk_dfi
    input  wire go,             // core go, synchronized to clk_dfi
    output reg  run,
    output wire pointer_clear
);

reg armed;

always @(posedge clk) begin
    if (!dfi_rst_n || !core_rst_n) begin
        armed <= 1'b0;
        run <= 1'b0;
    end else begin
        if (!go) begin
            armed <= 1'b1;
        end
        run <= armed & go;
    end
end

// The core stopped reading these pointers before it dropped go
assign pointer_clear = ~go;

endmodule
