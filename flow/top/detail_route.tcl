set corners {SS FF}
source flow/common/corners.tcl
source [file dirname [info script]]/macro_corners.tcl
source flow/common/checks.tcl
source flow/common/added_cells.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/added_cells.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_trunk.tcl
set out $::env(TOP_OUT)
read_db $out/8_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source flow/common/parasitics.tcl
unset_dont_use [get_lib_cells *_SL]
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL *xp33_* ICG*_R ICG*_L}

# DETAILED ROUTE
# Eight threads whatever the caller gives, so that the route repeats. M1 carries only the cells' own pins,
# as in the lane: routed on M1 too, the packed hold cells in the channel tops and along the south edge left
# 255 M1 corner spacing violations of 457 after the ECO stage (run T20); from M2 up, 3 were left in all
# (run T22, from the same global route).
set_thread_count 8
detailed_route -output_drc $out/reports/9_detail_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
finish_detailed_route

# REPAIR ON EXTRACTED WIRES
# Setup and hold at both corners on the routed wires. Each round routes its changes and extracts again. The
# constraints are read again first, so that the port budgets count from the mean arrival over routed clocks.
set rules $platform/rcx_patterns.rules
extract_wires $rules
read_sdc $::env(TOP_SDC)
report_top_stage 9_detail_route_before_repair $out/reports/9_detail_route_before_repair.rpt
report_top_clocks 9_detail_route_before_repair $out/reports/9_detail_route_before_repair_clocks.rpt [region_bounds]
set before [cell_names]
repair_on_routes $rules M7 0 M2
report_top_added_cells 9_detail_route_repair $before $out/reports/9_detail_route_added.rpt

report_top_stage 9_detail_route $out/reports/9_detail_route.rpt
report_hold_corners 9_detail_route $out/reports/9_detail_route_hold_corners.rpt
report_top_clocks 9_detail_route $out/reports/9_detail_route_clocks.rpt [region_bounds]

write_db $out/9_detail_route.odb
write_def $out/9_detail_route.def

# CHECKS
# The kit's technology LEF has no antenna rules, so the antenna check finds nothing and no diode is placed.
check_antennas -report_file $out/reports/9_detail_route_antennas.rpt
check_routed_layout $out/reports/9_detail_route_check.rpt
