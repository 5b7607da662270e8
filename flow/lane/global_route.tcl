set corners {SS FF}
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/added_cells.tcl
set out $::env(LANE_OUT)
read_db $out/7_capture_hold.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source flow/common/parasitics.tcl

# GLOBAL ROUTE
# Signals on M2 to M5 and clocks on M4 and M5, as in the floorplan; M1 carries only the cells' own pins.
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -verbose -congestion_report_file $out/reports/8_global_route_congestion.rpt
estimate_parasitics -global_routing

report_stage 8_global_route_before_repair $out/reports/8_global_route_before_repair.rpt

# REPAIR
# The wires of the global routes replace the placement estimate. The nets of cells that change or move are
# routed again at the end.
global_route -start_incremental
set before [cell_names]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
report_added_cells 8_global_route_repair $before $out/reports/8_global_route_added.rpt
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

# CHECKS
check_placement
check_supplies {VDD VSS}
report_stage 8_global_route $out/reports/8_global_route.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/reports/8_global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/reports/8_global_route_hold_paths.rpt

write_db $out/8_global_route.odb
write_def $out/8_global_route.def
