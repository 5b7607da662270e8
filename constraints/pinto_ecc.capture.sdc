# Times in ps, capacitances in fF.

# SCAN_CLK
# As in shift, scan_clk replaces clk_core at the root multiplexer beside the pin and reaches every lane through
# the trunk, where it also clocks the lane's DFI tree through its root mux. The clk_cfg gate passes every pulse
# while scan_cap_en[0] is high.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# CLK_DFI0 TO CLK_DFI7
# As in shift: the PHY clocks reach only the lanes' DFI root muxes, which do not pass them in test. They keep a
# clock because the lanes' views give clk_dfi as a clock pin; every arc of the views from that pin is taken out
# below, so nothing is timed on these clocks.
foreach n {0 1 2 3 4 5 6 7} {
    create_clock -name clk_dfi$n -period 1250 [get_ports clk_dfi$n]
    set_clock_uncertainty -setup 50 [get_clocks clk_dfi$n]
    set_clock_uncertainty -hold 10 [get_clocks clk_dfi$n]
}

# MODE
set_case_analysis 1 [get_ports scan_mode] ;# test, scan_clk at the root and the cfg divider bypassed
set_case_analysis 0 [get_ports scan_en] ;# capture, every scan flop takes its D input
# Both capture enables are held high because only then does one pulse clock the core, cfg and DFI trees
# together, which is the case in which paths between them race. With a bit low its trees stand still.
set_case_analysis 1 [get_ports {scan_cap_en[0] scan_cap_en[1]}]

# LANE VIEWS
# As in shift, the views hold the functional arcs from clk_dfi as well as the test arcs from clk_core. Flat
# timing reads the lanes' netlists instead, where the DFI root mux under case analysis does the same, so this
# applies only where the views are loaded.
if {[llength [get_lib_cells -quiet */ecc_lane]]} {
    foreach n {0 1 2 3 4 5 6 7} {
        # In test every lane's DFI registers take clk_core through the root mux, so no arc starts at clk_dfi
        set_disable_timing -from clk_dfi [get_cells u_lane$n]
    }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The staging SRAM has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT DELAYS
# The tester drives and strobes every port on scan_clk as in shift: inputs change between 1 and 2 ns after the
# edge, outputs are strobed 2 ns before the next one. The core clock is a plain input here, and the PHY holds
# the DFI inputs.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input" {ctl* scr_* axi_* dfi* scan_in* scan_cap_en* clk_core}]
set_input_delay {*}$scan_clock -max 2000 $tester_inputs
set_input_delay {*}$scan_clock -min 1000 $tester_inputs
set_output_delay {*}$scan_clock -max 2000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]

# RESETS
# rst_core_n and rst_dfi<n>_n stay asynchronous in test, so they are bounded into their synchronizers as in
# the functional mode, to one core period and with no hold check. The input delays only give the timer a
# start, at the clock's edge, with no reference pin whose latency the bound would count.
set reset_inputs [get_ports {rst_core_n rst_dfi*_n}]
set_input_delay -clock scan_clk 0 $reset_inputs
set_max_delay 888.9 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
