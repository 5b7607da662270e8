# Times in ps.

# LANE CROSSINGS
# Each lane bounds its own paths from clk_dfi to clk_core, which the lane's timing view hides from the top's
# constraints. They get the lane's bound here: one core period without clock latency, and no hold check.
foreach n {0 1 2 3 4 5 6 7} {
    # Read FIFO words, write pointer, DFI reset and handshake into the core domain
    set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_dfi$n] -to [get_clocks clk_core]
    # The capturing edge has no fixed phase to the launching one, so hold has no meaning here
    set_false_path -hold -from [get_clocks clk_dfi$n] -to [get_clocks clk_core]
}
