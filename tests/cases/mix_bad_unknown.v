// Netlist with a cell from no library given.
module ecc_lane (a, b, y);
  input a;
  input b;
  output y;
  NAND2_FOREIGN u_0 (.A(a), .B(b), .Y(y));
endmodule
