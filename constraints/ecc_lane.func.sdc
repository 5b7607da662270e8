# CLOCKS
create_clock -name clk_core -period 888.9 [get_ports clk_core]
create_clock -name clk_dfi -period 1250.0 [get_ports clk_dfi]
set_clock_uncertainty -setup 25.0 [get_clocks clk_core]
set_clock_uncertainty -setup 30.0 [get_clocks clk_dfi]
set_clock_uncertainty -hold 10.0 [get_clocks {clk_core clk_dfi}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the DFI root mux passes clk_dfi and the root gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flop takes D
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set dfi_edge [at_mean_arrival clk_dfi]

# DFI INTERFACE (clk_dfi, north edge)
set dfi_inputs [get_ports {dfi_rddata* dfi_wrcmd rst_dfi_n}]
set dfi_outputs [get_ports {dfi_wrdata*}]
set_input_delay {*}$dfi_edge -max 450.0 $dfi_inputs
set_input_delay {*}$dfi_edge -min 0.0 $dfi_inputs
set_output_delay {*}$dfi_edge -max 450.0 $dfi_outputs
set_output_delay {*}$dfi_edge -min 0.0 $dfi_outputs

# TOP INTERFACE (clk_core, south edge)
# Half of the core period on each side of the south edge.
set core_budget 444.4
set core_inputs [get_ports {rst_core_n req_valid req_kind* req_addr* req_data* req_wmask* req_tag* \
    rsp_ready cmd_ready cfg_* scan_mode scan_en scan_cap_en*}]
set core_outputs [get_ports {req_ready rsp_valid rsp_kind* rsp_addr* rsp_data* rsp_status* rsp_tag* \
    cmd_valid cmd_write cmd_check cmd_addr* sts_* evt_*}]
set_input_delay {*}$core_edge -max $core_budget $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $core_budget $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# SCAN PORTS
# Chains 10 to 15 run on the DFI tree and 0 to 9 on the core tree. Each chain port is timed on the clock of
# its own tree.
set dfi_chains 6
set chain_inputs {core {} dfi {}}
set chain_outputs {core {} dfi {}}
for {set chain 0} {$chain < 16} {incr chain} {
    set tree [expr {$chain >= 16 - $dfi_chains ? "dfi" : "core"}]
    dict lappend chain_inputs $tree "scan_in\[$chain\]"
    dict lappend chain_outputs $tree "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max $core_budget [get_ports [dict get $chain_inputs core]]
set_input_delay {*}$core_edge -min 0.0 [get_ports [dict get $chain_inputs core]]
set_output_delay {*}$core_edge -max $core_budget [get_ports [dict get $chain_outputs core]]
set_output_delay {*}$core_edge -min 0.0 [get_ports [dict get $chain_outputs core]]
set_input_delay {*}$dfi_edge -max 450.0 [get_ports [dict get $chain_inputs dfi]]
set_input_delay {*}$dfi_edge -min 0.0 [get_ports [dict get $chain_inputs dfi]]
set_output_delay {*}$dfi_edge -max 450.0 [get_ports [dict get $chain_outputs dfi]]
set_output_delay {*}$dfi_edge -min 0.0 [get_ports [dict get $chain_outputs dfi]]

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_dfi are asynchronous. Every path between them ends in a synchronizer (Gray pointers,
# resets, handshakes) or in a FIFO word or wrlat register that is read only after such a handshake. The bound
# of one core period keeps pointer bits together and lets words settle before they are read.

# Read FIFO words, write pointer, DFI reset and handshake into the core domain
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_dfi] -to [get_clocks clk_core]
# Write FIFO words, read pointer, core reset and wrlat into the DFI domain
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dfi]
# The capturing edge has no fixed phase to the launching one, so hold has no meaning here
set_false_path -hold -from [get_clocks clk_dfi] -to [get_clocks clk_core]
# Same reason in the other direction
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dfi]

# The DFI reset may change at any time and is synchronized in both domains: bounded as a crossing
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_dfi_n]
# No fixed phase to either clock, so no hold check into its synchronizers
set_false_path -hold -from [get_ports rst_dfi_n]
