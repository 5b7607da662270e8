# CLOCKS
create_clock -name scan_clk -period 10000.0 [get_ports clk_core]
# In shift the DFI root mux passes clk_core, so scan_clk clocks the DFI tree too. The tree gets a clock of its
# own name behind the mux, so that the paths between the two trees can be bounded as in function.
create_generated_clock -name scan_clk_dfi -source [get_ports clk_core] -divide_by 1 [get_pins u_dfi_root.u_icg/CLK]
set_clock_uncertainty -setup 50.0 [get_clocks {scan_clk scan_clk_dfi}]
set_clock_uncertainty -hold 10.0 [get_clocks {scan_clk scan_clk_dfi}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Test mode: the DFI root mux passes clk_core
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes SI, and the root gates are held open by their test enable
set_case_analysis 1 [get_ports scan_en]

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
# The functional budgets are kept, so a shift path is never tighter at the pins than a functional one. The
# capture enable of the DFI tree goes to that tree's root gate, so it is timed on the same clock. clk_dfi
# carries no clock in shift and stops at the root mux, whose select is held.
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
# No chain crosses between the trees, so every path between them is a functional crossing ending on D. A scan
# flop takes SI in shift, not D, so these paths capture nothing here: they keep the functional bound of one
# core period and have no hold check, whatever the two trees' latencies. The project's shift enable check
# proves on the placed lane that every register is a scan flop whose SE follows scan_en, and that every clock
# gate's SE does too, which is what this rests on.

# DFI tree into the core tree
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks scan_clk_dfi] -to [get_clocks scan_clk]
# Core tree into the DFI tree
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks scan_clk_dfi]
# D is not captured in shift, so no hold check from the DFI tree
set_false_path -hold -from [get_clocks scan_clk_dfi] -to [get_clocks scan_clk]
# Same reason from the core tree
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_clk_dfi]

# The DFI reset is bounded into its synchronizers as in function
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_dfi_n]
# and, as in function, has no hold check there
set_false_path -hold -from [get_ports rst_dfi_n]
