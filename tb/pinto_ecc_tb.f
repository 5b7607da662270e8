tb/pinto_ecc_tb_pkg.sv
tb/pinto_ecc_tb.sv
rtl/models/fakeregfile_128x64.v
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
