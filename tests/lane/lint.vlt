`verilator_config
// The kit's cell model is read only to resolve the clock gate
lint_off -rule SPECIFYIGN
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule TIMESCALEMOD
