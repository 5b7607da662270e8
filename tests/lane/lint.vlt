`verilator_config
// The kit's cell models are read only to resolve the clock wrappers
lint_off -rule SPECIFYIGN
lint_off -file "*/asap7sc7p5t_*"
lint_off -rule TIMESCALEMOD
