// Hierarchical netlist in which most cells are SLVT.
module lane_slice (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_SL u_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_2 (.A(n2), .Y(y));
endmodule

module ecc_lane (a, y);
  input [3:0] a;
  output [3:0] y;
  wire [3:0] x;
  lane_slice u_slice_0 (.a(a[0]), .y(x[0]));
  lane_slice u_slice_1 (.a(a[1]), .y(x[1]));
  lane_slice u_slice_2 (.a(a[2]), .y(x[2]));
  lane_slice u_slice_3 (.a(a[3]), .y(x[3]));
  BUFx2_ASAP7_75t_R u_out_0 (.A(x[0]), .Y(y[0]));
  BUFx2_ASAP7_75t_R u_out_1 (.A(x[1]), .Y(y[1]));
  assign y[3:2] = x[3:2];
endmodule
