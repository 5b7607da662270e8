# Times in ps.

# LANE DFI TREES
# In shift each lane's DFI root mux passes the lane's clk_core pin, so scan_clk clocks both of its trees. As in
# the lane's own shift constraints, the DFI tree gets a clock of its own name behind the mux.
foreach n {0 1 2 3 4 5 6 7} {
    create_generated_clock -name scan_clk_dfi$n -source [get_ports scan_clk] -divide_by 1 \
        [get_pins u_lane$n/u_dfi_root.u_icg/CLK]
    set_clock_uncertainty -setup 50 [get_clocks scan_clk_dfi$n]
    set_clock_uncertainty -hold 10 [get_clocks scan_clk_dfi$n]
    set_propagated_clock [get_clocks scan_clk_dfi$n]
}

# PATHS BETWEEN THE TREES
# A scan flop takes SI in shift, not D, so the D paths between a lane's DFI tree and the core tree capture
# nothing. They keep the lane's functional bound of one core period and have no hold check. The exceptions run
# from registers to D pins alone, so that the chains' SI paths, the ports and the scan outputs keep their checks.
set dfi_registers {}
set on_dfi_tree {}
foreach n {0 1 2 3 4 5 6 7} {
    dict set dfi_registers $n [all_registers -clock scan_clk_dfi$n -cells -edge_triggered]
    foreach cell [dict get $dfi_registers $n] {
        dict set on_dfi_tree $cell 1
    }
}
set core_registers {}
foreach cell [all_registers -cells -edge_triggered] {
    if {![dict exists $on_dfi_tree $cell]} {
        lappend core_registers $cell
    }
}
set core_data [get_pins -of_objects $core_registers -filter "name == D"]

foreach n {0 1 2 3 4 5 6 7} {
    set dfi_data [get_pins -of_objects [dict get $dfi_registers $n] -filter "name == D"]
    # DFI tree into the core tree
    set_max_delay 888.9 -ignore_clock_latency -from [dict get $dfi_registers $n] -to $core_data
    # D is not captured in shift, so no hold check from the DFI tree
    set_false_path -hold -from [dict get $dfi_registers $n] -to $core_data
    # Core tree into the DFI tree
    set_max_delay 888.9 -ignore_clock_latency -from $core_registers -to $dfi_data
    # Same reason into the DFI tree
    set_false_path -hold -from $core_registers -to $dfi_data
}
