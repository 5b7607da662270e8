source flow/common/setup.tcl
source flow/common/checks.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/macros.tcl
set out $::env(TOP_OUT)
read_db $out/5_global_place.odb
read_sdc $::env(TOP_SDC)
source flow/common/parasitics.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# REPAIR
# SLVT logic is allowed here, unlike in the lanes: the strip's wires across a lane width leave too little of
# the period at LVT, and the top's SLVT share stays well under its 28% (about 15% after this step). Flops stay
# RVT.
unset_dont_use [get_lib_cells *_SL]
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL}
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
report_top_stage 6_detail_place $out/reports/6_detail_place.rpt
report_checks -path_delay max -group_path_count 1 -format end > $out/reports/6_detail_place_groups.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/reports/6_detail_place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $out/reports/6_detail_place_endpoints.rpt

write_db $out/6_detail_place.odb
write_def $out/6_detail_place.def
write_verilog $out/6_detail_place.v
