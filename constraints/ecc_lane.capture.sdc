# CLOCKS
create_clock -name scan_clk -period 10000.0 [get_ports clk_core]
# In test the DFI root mux passes clk_core, so scan_clk clocks the DFI tree too. As in shift, the tree gets a
# clock of its own name behind the mux, so that its ports count from its own registers and the paths between
# the trees show by clock pair. Both clocks come from one edge, so those paths keep setup and hold.
create_generated_clock -name scan_clk_dfi -source [get_ports clk_core] -divide_by 1 [get_pins u_dfi_root.u_icg/CLK]
set_clock_uncertainty -setup 50.0 [get_clocks {scan_clk scan_clk_dfi}]
set_clock_uncertainty -hold 10.0 [get_clocks {scan_clk scan_clk_dfi}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Test mode: the DFI root mux passes clk_core
set_case_analysis 1 [get_ports scan_mode]
# Capture: every scan flop takes D, and the root gates follow the capture enables
set_case_analysis 0 [get_ports scan_en]
# Both capture enables are held high because only then does one scan_clk pulse clock the DFI and core trees
# together. With either bit low, that tree neither launches nor captures, so nothing between the trees races.
set_case_analysis 1 [get_ports {scan_cap_en[0] scan_cap_en[1]}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival scan_clk]
set dfi_edge [at_mean_arrival scan_clk_dfi]

# DFI INTERFACE (scan_clk_dfi, north edge)
# The ports and budgets are those of shift, so that the two test sets time every pin alike. clk_dfi carries
# no clock in test and stops at the root mux, whose select is held.
set dfi_inputs [get_ports {dfi_rddata* dfi_wrcmd rst_dfi_n scan_cap_en[1] clk_dfi}]
set dfi_outputs [get_ports {dfi_wrdata*}]
set_input_delay {*}$dfi_edge -max 450.0 $dfi_inputs
set_input_delay {*}$dfi_edge -min 0.0 $dfi_inputs
set_output_delay {*}$dfi_edge -max 450.0 $dfi_outputs
set_output_delay {*}$dfi_edge -min 0.0 $dfi_outputs

# TOP INTERFACE (scan_clk, south edge)
set core_budget 444.4
set core_inputs [get_ports {rst_core_n req_valid req_kind* req_addr* req_data* req_wmask* req_tag* \
    rsp_ready cmd_ready cfg_* scan_mode scan_en scan_cap_en[0]}]
set core_outputs [get_ports {req_ready rsp_valid rsp_kind* rsp_addr* rsp_data* rsp_status* rsp_tag* \
    cmd_valid cmd_write cmd_check cmd_addr* sts_* evt_*}]
set_input_delay {*}$core_edge -max $core_budget $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $core_budget $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# SCAN PORTS
# Chains 10 to 15 run on the DFI tree and 0 to 9 on the core tree.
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

# PATHS BETWEEN THE TREES
# Nothing between scan_clk and scan_clk_dfi is cut. In capture every scan flop takes D, so the FIFO words,
# Gray pointers, handshakes and reset stages that cross between the trees are captured on the same pulse that
# launches them, and their hold checks are the race that this mode exists to time.

# DFI RESET
# rst_dfi_n stays asynchronous in test, so it is bounded into its synchronizers as in function
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_dfi_n]
# and, as in function, has no hold check there
set_false_path -hold -from [get_ports rst_dfi_n]
