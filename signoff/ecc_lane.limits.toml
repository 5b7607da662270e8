# ECC lane partition, eight placed copies
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_dfi"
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
name = "dfi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0
