
# TEST ARCS
# One view serves both modes, so it is written with scan_mode free. The DFI root mux then passes clk_core as
# well as clk_dfi, and the views relate the DFI pins to both clock pins. The top takes out the arcs of the
# other mode in each of its own. scan_en stays at 0: the top holds it in both modes, and the scan flops'
# SI checks do not depend on it.
unset_case_analysis [get_ports scan_mode]

# clk_core through the DFI root mux is named apart from the mux input on, as in the lane's shift constraints,
# so that the paths between the two trees keep their bound. Its arcs in the views are related to the clk_core
# pin.
create_generated_clock -name clk_core_dfi -source [get_ports clk_core] -divide_by 1 [get_pins u_dfi_mux.u_select/A1]
set_clock_uncertainty -setup 25.0 [get_clocks clk_core_dfi]
set_clock_uncertainty -hold 10.0 [get_clocks clk_core_dfi]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core_dfi]
}
# The mux passes one of the two, never both
set_clock_groups -physically_exclusive -group clk_dfi -group clk_core_dfi

# PATHS BETWEEN THE TREES IN TEST
# As in function and in the lane's shift constraints: these paths end on D, which a scan flop does not take
# in shift, so they keep the bound of one core period and have no hold check.

# DFI tree into the core tree
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core_dfi] -to [get_clocks clk_core]
# Core tree into the DFI tree
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_core_dfi]
# D is not captured in shift, so no hold check from the DFI tree
set_false_path -hold -from [get_clocks clk_core_dfi] -to [get_clocks clk_core]
# Same reason into the DFI tree
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_core_dfi]
