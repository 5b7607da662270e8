set corners {SS FF}
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/added_cells.tcl
set out $::env(LANE_OUT)
read_db $out/7_clock_tree.odb

# CAPTURE HOLD
# In scan capture, with both capture enables high, one scan_clk pulse clocks the core tree and, through the
# DFI root mux, the DFI tree about 80 ps later at SS. The paths between the trees, which the functional
# constraints bound for setup and leave without a hold check, then race: the core reset into the DFI reset
# synchronizer and the Gray pointers and handshakes into the DFI side's synchronizers. This step reads the
# capture constraints alone, in a session of its own, and repairs hold at both corners. The functional
# constraints come back in the next stage, whose repair keeps these cells.
set ::clock_tree_built 1
read_sdc $::env(LANE_CAPTURE_SDC)
source flow/common/parasitics.tcl
estimate_parasitics -placement
report_stage 7_capture_hold_before_repair $out/reports/7_capture_hold_before_repair.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $out/reports/7_capture_hold_before_paths.rpt

# Paths inside one tree are those of the functional mode, which the clock tree stage repaired with the same
# margin. The paths between the trees get 20 ps more, as hold uncertainty between the two clocks in this
# session only, because this mode is not repaired again after routing.
set_clock_uncertainty -hold 30.0 -from [get_clocks scan_clk] -to [get_clocks scan_clk_dfi]
set_clock_uncertainty -hold 30.0 -from [get_clocks scan_clk_dfi] -to [get_clocks scan_clk]
set before [cell_names]

# CORE RESET INTO THE DFI RESET SYNCHRONIZER
# This path has a window of its own. In capture it needs about 52 ps more delay at FF than the input buffer
# gives, since the DFI tree is clocked later than the core tree's mean arrival, from which the input counts.
# In function the core period bounds it into the synchronizer from 444.4 ps after that mean arrival, which
# leaves about 150 ps at SS for the whole path. A buffer's delay at SS is about 2.2 (BUFx6f) to 2.5 (BUFx2)
# times its delay at FF on this path, so the faster ratio is taken: eight BUFx6f give about 64 ps at FF and 140
# ps at SS on the placement estimate. The hold repair's own delay cells were made fast again by the functional
# setup repair of the next stage, so these buffers are kept from resizing, and the repair below passes this
# path by.
set reset_d [get_pins {u_core_reset_dfi.stage[0]$_DFF_P_/D}]
for {set i 0} {$i < 8} {incr i} {
    set buffer [insert_buffer -load_pins $reset_d -buffer_cell BUFx6f_ASAP7_75t_L \
        -buffer_name capture_reset_delay -net_name capture_reset_delay]
    set_dont_touch $buffer
}
set_false_path -hold -from [get_ports rst_core_n] -to $reset_d
repair_timing -hold -hold_margin 5
unset_path_exceptions -hold -from [get_ports rst_core_n] -to $reset_d

# The functional repair of the next stages does not see these paths' hold and took some of these cells out
# again (runs K8 and K9: write buffer words into the write drive 2.9 and 10.0 ps short at FF), so every cell
# that this step adds is kept.
foreach name [dict keys [dict remove [cell_names] {*}[dict keys $before]]] {
    set_dont_touch [get_cells $name]
}
report_added_cells 7_capture_hold $before $out/reports/7_capture_hold.rpt

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# CHECKS
estimate_parasitics -placement
check_supplies {VDD VSS}
report_stage 7_capture_hold $out/reports/7_capture_hold_stage.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/reports/7_capture_hold_paths.rpt
report_checks -path_delay min -to $reset_d -format full_clock_expanded > $out/reports/7_capture_hold_reset.rpt
report_checks -path_delay min -to $reset_d -corner FF >> $out/reports/7_capture_hold_reset.rpt

write_db $out/7_capture_hold.odb
write_def $out/7_capture_hold.def
