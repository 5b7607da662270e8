set corners {SS FF}
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/added_cells.tcl
set out $::env(LANE_OUT)
read_db $out/8_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source flow/common/parasitics.tcl

# DETAILED ROUTE
# Six threads whatever the caller gives, so that the route repeats. Signal wires start on M2, as at the top: routed
# from M1, the router joined an AOI21xp5's A2 pin with M1 stubs that crossed the cell's own M1 bar on its V0, which
# the kit's rule V0.M1.AUX.3 marks. Pins are reached from M2 through V1, as the cells' pins lie on M1.
set_thread_count 6
detailed_route -output_drc $out/reports/9_detail_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
finish_detailed_route

# REPAIR ON EXTRACTED WIRES
# Setup and hold at both corners on the routed wires. Each round routes its changes and extracts again. The
# constraints are read again first, so that the port budgets count from the mean arrival over routed clocks.
set rules $platform/rcx_patterns.rules
extract_wires $rules
read_sdc $::env(LANE_SDC)
report_stage 9_detail_route_before_repair $out/reports/9_detail_route_before_repair.rpt
set before [cell_names]
repair_on_routes $rules M5 0 M2
report_added_cells 9_detail_route_repair $before $out/reports/9_detail_route_added.rpt
report_stage 9_detail_route $out/reports/9_detail_route.rpt

write_db $out/9_detail_route.odb
write_def $out/9_detail_route.def

# CHECKS
# The kit's technology LEF has no antenna rules, so the antenna check finds nothing and no diode is placed.
check_antennas -report_file $out/reports/9_detail_route_antennas.rpt
check_routed_layout $out/reports/9_detail_route_check.rpt
