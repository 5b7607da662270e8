set corners {SS FF}
source flow/common/corners.tcl
source [file dirname [info script]]/macro_corners.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_trunk.tcl
set out $::env(TOP_OUT)
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source flow/common/parasitics.tcl

# TIMING ON THE OPENRCX EXTRACTION
# The final layout as the open timing tools read it: OpenRCX's SPEF of the final DEF at both corners, and the
# constraints read again over it, so that the port budgets count from the mean arrival on these wires.
read_spef $::env(TOP_RCX_SPEF)
read_sdc $::env(TOP_SDC)
report_top_stage final_rcx $out/reports/final_rcx.rpt
report_hold_corners final_rcx $out/reports/final_rcx_hold_corners.rpt
report_top_clocks final_rcx $out/reports/final_rcx_clocks.rpt [region_bounds]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/reports/final_rcx_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/reports/final_rcx_hold_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $out/reports/final_rcx_endpoints.rpt
report_checks -path_delay min -group_path_count 200 -format end > $out/reports/final_rcx_hold_endpoints.rpt
