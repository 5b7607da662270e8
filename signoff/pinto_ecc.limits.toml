# Pinto-ECC block top
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.5

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "clk_dfi*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# ANY OTHER CLOCK IN EITHER MODE
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.050]

# PORTS
[[timing.port]]
name = "dfi*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ctl*", "scr_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.98]
output_ns = [0.0, 0.98]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10.0

# BENCH FIGURES
[[goal]]
figure = "bench_throughput_gbps"
min = 102.4

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9
