// Flat netlist with one hold buffer on a crossing and one on a scan hop.
module ecc_lane (clk_core, clk_dfi, scan_mode, scan_en, scan_in, scan_out, req_valid, dfi_wrdata_en);
  input clk_core;
  input clk_dfi;
  input scan_mode;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input req_valid;
  output dfi_wrdata_en;
  wire core_clock;
  wire dfi_select_n;
  wire dfi_clock;
  wire \u_core/valid_n ;
  wire \u_core/ready_n ;
  wire \u_core/data_n[0] ;
  wire \u_core/data_n[1] ;
  wire hold_net_1;
  wire hold_net_2;
  wire one;

  TIEHIx1_ASAP7_75t_R u_tie_high (.H(one));
  ICGx1_ASAP7_75t_R u_core_gate (.CLK(clk_core), .ENA(one), .SE(scan_en), .GCLK(core_clock));
  INVx1_ASAP7_75t_R u_dfi_select_n (.A(scan_mode), .Y(dfi_select_n));
  AO22x1_ASAP7_75t_R u_dfi_mux (.A1(clk_dfi), .A2(dfi_select_n), .B1(clk_core), .B2(scan_mode), .Y(dfi_clock));
  SDFHx1_ASAP7_75t_R \u_core/valid_reg (.CLK(core_clock), .D(req_valid), .SE(scan_en), .SI(scan_in[0]), .QN(\u_core/valid_n ));
  BUFx2_ASAP7_75t_R hold2 (.A(\u_core/valid_n ), .Y(hold_net_2));
  SDFHx1_ASAP7_75t_R \u_core/ready_reg (.CLK(core_clock), .D(\u_core/valid_n ), .SE(scan_en), .SI(hold_net_2), .QN(\u_core/ready_n ));
  BUFx2_ASAP7_75t_R hold1 (.A(\u_core/ready_n ), .Y(hold_net_1));
  SDFHx1_ASAP7_75t_SL \u_dfi/sync_reg[0] (.CLK(dfi_clock), .D(hold_net_1), .SE(scan_en), .SI(\u_core/ready_n ), .QN(dfi_wrdata_en));
  SDFHx1_ASAP7_75t_R \u_core/data_reg[0] (.CLK(core_clock), .D(req_valid), .SE(scan_en), .SI(dfi_wrdata_en), .QN(\u_core/data_n[0] ));
  SDFHx1_ASAP7_75t_R \u_core/data_reg[1] (.CLK(core_clock), .D(\u_core/data_n[0] ), .SE(scan_en), .SI(\u_core/data_n[0] ), .QN(\u_core/data_n[1] ));
  assign scan_out[0] = \u_core/data_n[1] ;
endmodule
