// Two-flop synchronizer whose first stage may settle either way when its input has just changed.
module sync_bit #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire d,
    output wire q
);

reg [STAGES-1:0] stage;
reg              sampled;
(* anyseq *) wire settle;

always @(posedge clk) begin
    sampled <= d;
    stage <= {stage[STAGES-2:0], (d == sampled) ? d : settle};
end

assign q = stage[STAGES-1];

endmodule
