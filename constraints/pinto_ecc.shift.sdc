# Times in ps, capacitances in fF.

# SCAN_CLK
# scan_clk replaces clk_core at the root multiplexer beside the pin, so it clocks every flop of the top, and
# through the trunk every flop of the lanes. The clk_cfg gate passes every pulse in this mode.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# CLK_DFI0 TO CLK_DFI7
# In this mode each lane clocks its DFI side from its clk_core pin, but the lane's timing view relates the DFI
# pins to its clk_dfi pin. A clock on each clk_dfi port stands in there, at the functional period, so those
# pins stay timed. It reaches nothing else.
foreach n {0 1 2 3 4 5 6 7} {
    create_clock -name clk_dfi$n -period 1250 [get_ports clk_dfi$n]
    set_clock_uncertainty -setup 50 [get_clocks clk_dfi$n]
    set_clock_uncertainty -hold 10 [get_clocks clk_dfi$n]
}

# MODE
set_case_analysis 1 [get_ports scan_mode] ;# test, scan_clk at the root and the cfg divider bypassed
set_case_analysis 1 [get_ports scan_en] ;# shift, every scan flop takes its SI input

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
source /opt/signoff/sdc.tcl

# Tester ports: inputs change between 1 and 2 ns after the scan_clk edge, outputs are strobed 2 ns before the
# next one. The core clock is a plain input here, like the test clock in the functional mode.
set scan_clock [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input" {ctl* scr_* axi_* scan_in* scan_cap_en* clk_core}]
set tester_outputs [get_ports -filter "direction == output" {ctl* scr_* axi_* scan_out* cfg_phase irq}]
set_input_delay {*}$scan_clock -max 2000 $tester_inputs
set_input_delay {*}$scan_clock -min 1000 $tester_inputs
set_output_delay {*}$scan_clock -max 2000 $tester_outputs
set_output_delay {*}$scan_clock -min 0 $tester_outputs

# DFI slices, held by the PHY during shift, with the functional budgets against the stand-in clocks
foreach n {0 1 2 3 4 5 6 7} {
    set dfi_clock [at_mean_arrival clk_dfi$n]
    set dfi_inputs [get_ports [list dfi${n}_rddata* dfi${n}_wrcmd]]
    set dfi_outputs [get_ports dfi${n}_wrdata*]
    set_input_delay {*}$dfi_clock -max 450 $dfi_inputs
    set_input_delay {*}$dfi_clock -min 0 $dfi_inputs
    set_output_delay {*}$dfi_clock -max 450 $dfi_outputs
    set_output_delay {*}$dfi_clock -min 0 $dfi_outputs
}

# RESETS
# rst_core_n and rst_dfi<n>_n stay asynchronous in test, so they are bounded into their synchronizers as in
# the functional mode, to one core period and with no hold check. The input delays only give the timer a
# start.
set_input_delay {*}$scan_clock 0 [get_ports rst_core_n]
foreach n {0 1 2 3 4 5 6 7} {
    set_input_delay -clock clk_dfi$n 0 [get_ports rst_dfi${n}_n]
}
set reset_inputs [get_ports {rst_core_n rst_dfi*_n}]
set_max_delay 888.9 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
