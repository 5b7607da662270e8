+incdir+rtl/common
rtl/common/clock_gate.v
rtl/common/clock_mux.v
rtl/common/reset_sync.v
rtl/common/ecc_encode64.v
rtl/common/ecc_correct64.v
rtl/models/fakeregfile_128x64.v
rtl/top/command_stage.v
rtl/top/config_registers.v
rtl/top/correct_pipe.v
rtl/top/lock_table.v
rtl/top/pinto_ecc.v
rtl/top/request_mux.v
rtl/top/request_stage.v
rtl/top/response_stage.v
rtl/top/scrub_channel.v
rtl/top/scrub_control.v
rtl/top/staging_bank.v
rtl/top/staging_ram.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
tests/top/top_tb_pkg.sv
tests/top/lane_model.sv
tests/top/top_tb.sv
