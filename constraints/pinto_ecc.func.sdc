# Times in ps, capacitances in fF.

# CLK_CORE
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# CLK_CFG
# clk_cfg is clk_core with every other pulse let through by the clock gate after the divider register, so it
# rises on every second core edge and falls on the next one. It is defined on the gate's output because the
# tree builder cannot start a tree at a register's own output. In synthesis the gate is still inside its
# wrapper instance; in the netlist it is the one leaf cell there with an output.
set cfg_gate_cells [get_cells -hierarchical *u_cfg_clock_gate*]
set cfg_clock_pin [get_pins -of_objects $cfg_gate_cells -filter "direction == output"]
if {[llength $cfg_clock_pin] != 1} {
    error "expected one clock gate output in u_cfg_clock_gate, found [llength $cfg_clock_pin]"
}
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} $cfg_clock_pin
set_clock_uncertainty -setup 50 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# CLK_DFI0 TO CLK_DFI7
# Each PHY slice clock reaches only its own lane. The top holds no register on it, and its crossings to the
# core lie inside the lanes, but for the lane reset pins at the end of this file.
foreach n {0 1 2 3 4 5 6 7} {
    create_clock -name clk_dfi$n -period 1250 [get_ports clk_dfi$n]
    set_clock_uncertainty -setup 30 [get_clocks clk_dfi$n]
    set_clock_uncertainty -hold 10 [get_clocks clk_dfi$n]
}

# MODE
set_case_analysis 0 [get_ports scan_mode] ;# functional operation, test multiplexers on their functional inputs
set_case_analysis 0 [get_ports scan_en] ;# no shift, every scan flop takes its D input

# LANE VIEWS
# The lanes' views serve both modes, so they also relate the DFI pins to clk_core, which reaches the DFI
# registers only in test, through each lane's DFI root mux. Flat timing reads the lanes' netlists instead,
# where the mux under case analysis does the same, so this applies only where the views are loaded.
if {[llength [get_lib_cells -quiet */ecc_lane]]} {
    set test_pins {dfi_rddata_valid dfi_wrcmd dfi_wrdata_en}
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend test_pins dfi_rddata\[$bit\] dfi_wrdata\[$bit\]
    }
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend test_pins dfi_wrdata_mask\[$bit\]
    }
    foreach n {0 1 2 3 4 5 6 7} {
        foreach pin $test_pins {
            # Test-only arc: in this mode the lane's DFI registers run on clk_dfi alone
            set_disable_timing -from clk_core -to $pin [get_cells u_lane$n]
        }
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
set_load 4 [get_ports -filter "direction == output" dfi*]
set_load 10 [get_ports -filter "direction == output" {ctl* scr_* axi_* cfg_phase irq scan_out*}]

# PORT DELAYS
source /opt/signoff/sdc.tcl

# DFI slices
foreach n {0 1 2 3 4 5 6 7} {
    set dfi_clock [at_mean_arrival clk_dfi$n]
    set dfi_inputs [get_ports [list dfi${n}_rddata* dfi${n}_wrcmd]]
    set dfi_outputs [get_ports dfi${n}_wrdata*]
    set_input_delay {*}$dfi_clock -max 450 $dfi_inputs
    set_input_delay {*}$dfi_clock -min 0 $dfi_inputs
    set_output_delay {*}$dfi_clock -max 450 $dfi_outputs
    set_output_delay {*}$dfi_clock -min 0 $dfi_outputs
}

# Controller links and scrub command port
set core_clock [at_mean_arrival clk_core]
set controller_inputs [get_ports -filter "direction == input" {ctl* scr_*}]
set controller_outputs [get_ports -filter "direction == output" {ctl* scr_*}]
set_input_delay {*}$core_clock -max 400 $controller_inputs
set_input_delay {*}$core_clock -min 0 $controller_inputs
set_output_delay {*}$core_clock -max 400 $controller_outputs
set_output_delay {*}$core_clock -min 0 $controller_outputs
set_output_delay {*}$core_clock -max 400 [get_ports cfg_phase]
set_output_delay {*}$core_clock -min 0 [get_ports cfg_phase]

# Scan ports carry nothing in this mode: scan_in and scan_cap_en are ignored and scan_out is undefined. The
# inputs still reach the lanes' scan pins, whose timing views check them against clk_core and clk_dfi, so they
# keep a bound, two core periods because their wires cross the block from the west edge, and no hold check.
# The outputs are not timed at all. The input delay names the clock alone, because a reference pin would add
# the top's clock insertion to a bound that ignores clock latency.
set scan_inputs [get_ports {scan_in* scan_cap_en*}]
set_input_delay -clock clk_core 0 $scan_inputs
set_max_delay 1777.8 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_output_delay {*}$core_clock 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]

# AXI4-Lite and interrupt
set cfg_clock [at_mean_arrival clk_cfg]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" {axi_* irq}]
set_input_delay {*}$cfg_clock -max 980 $axi_inputs
set_input_delay {*}$cfg_clock -min 0 $axi_inputs
set_output_delay {*}$cfg_clock -max 980 $axi_outputs
set_output_delay {*}$cfg_clock -min 0 $axi_outputs

# The test clock is a plain input here, with the controller ports' budget, and case analysis stops it at the
# root multiplexer.
set_input_delay {*}$core_clock -max 400 [get_ports scan_clk]
set_input_delay {*}$core_clock -min 0 [get_ports scan_clk]

# RESETS
# rst_core_n and rst_dfi<n>_n are asynchronous to every clock. Each enters a synchronizer (the core and cfg
# synchronizers here, the DFI one inside its lane), so only the wire to the first stage is bounded, to one
# core period, and hold is meaningless against a clock that the source does not know. The input delays only
# give the timer a start, at the clock's edge, with no reference pin whose latency the bound would count.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
foreach n {0 1 2 3 4 5 6 7} {
    set_input_delay -clock clk_dfi$n 0 [get_ports rst_dfi${n}_n]
}
set reset_inputs [get_ports {rst_core_n rst_dfi*_n}]
set_max_delay 888.9 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Each lane also synchronizes its rst_core_n into its DFI domain, so its timing view checks that pin against
# clk_dfi too. Those are the only paths from the top's clk_core registers to a DFI clock, bounded as the lane
# bounds its own crossings, to one core period with no hold check.
foreach n {0 1 2 3 4 5 6 7} {
    set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dfi$n]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dfi$n]
}
