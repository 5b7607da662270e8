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
# session only, because the routed lane's wires are longer than the placement estimate and this mode is not
# repaired again after routing.
set_clock_uncertainty -hold 30.0 -from [get_clocks scan_clk] -to [get_clocks scan_clk_dfi]
set_clock_uncertainty -hold 30.0 -from [get_clocks scan_clk_dfi] -to [get_clocks scan_clk]
set before [cell_names]
repair_timing -hold -hold_margin 5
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

write_db $out/7_capture_hold.odb
write_def $out/7_capture_hold.def
