set corners {SS FF}
source flow/common/corners.tcl
source [file dirname [info script]]/macro_corners.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_report.tcl
set out $::env(TOP_OUT)
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
source flow/common/parasitics.tcl

# SHIFT MODE ON EXTRACTED WIRES
# The functional stages repair for clk_core alone; here the same layout is timed with scan_clk at the root
# multiplexer and every flop taking SI.
extract_wires $platform/rcx_patterns.rules
read_sdc $::env(TOP_SHIFT_SDC)
report_top_stage final_shift $out/reports/final_shift.rpt
report_hold_corners final_shift $out/reports/final_shift_hold_corners.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/reports/final_shift_hold_paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/reports/final_shift_paths.rpt
