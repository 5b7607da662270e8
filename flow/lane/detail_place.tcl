source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
set out $::env(LANE_OUT)
read_db $out/5_global_place.odb
read_sdc $::env(LANE_SDC)
source flow/common/parasitics.tcl

# REPAIR
# Slew, load and fanout limits with the same fanout bound as placement, then setup with ideal clocks.
set_max_fanout 24 [current_design]
# The top's wires start at the lane's pins, so outputs leave with a sharp edge.
set_max_transition 150 [all_outputs]
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
estimate_parasitics -placement
check_macros
check_supplies {VDD VSS}
report_stage 6_detail_place $out/reports/6_detail_place.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/reports/6_detail_place_paths.rpt

write_db $out/6_detail_place.odb
write_def $out/6_detail_place.def
write_verilog $out/6_detail_place.v
