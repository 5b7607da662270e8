set corners {SS FF}
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/clock_build.tcl
source flow/common/added_cells.tcl
set out $::env(LANE_OUT)
read_db $out/9_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source flow/common/parasitics.tcl

# FILL
# Plain fillers of each threshold voltage in every gap of every row. Decap cells are left out, because added
# after routing their shapes can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# TIMING ON EXTRACTED WIRES
# The constraints are read again over the extracted wires, as sign-off reads them.
extract_wires $platform/rcx_patterns.rules
read_sdc $::env(LANE_SDC)
write_spef $out/final.spef
report_stage final $out/reports/final.rpt
report_added_cells final {} $out/reports/final_cells.rpt
report_clock_tree final $out/reports/final_clocks.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/reports/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/reports/final_hold_paths.rpt
