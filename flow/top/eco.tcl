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
read_db $out/9_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source flow/common/parasitics.tcl
unset_dont_use [get_lib_cells *_SL]
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL *xp33_* ICG*_R ICG*_L}
set rules $platform/rcx_patterns.rules
set_thread_count 8

# ROUTE AGAIN
# The first route rests on its last violations. A new seed starts the router again from the routed wires,
# which it keeps where they are clean.
detailed_route -or_seed 7 -output_drc $out/reports/9_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
finish_detailed_route

# REPAIR ON EXTRACTED WIRES
# As in the routing stage, but a round is kept for any gain, since the misses left are small and many.
extract_wires $rules
read_sdc $::env(TOP_SDC)
report_top_stage 9_eco_before_repair $out/reports/9_eco_before_repair.rpt
set before [cell_names]
repair_on_routes $rules M7 1 M2
report_top_added_cells 9_eco_repair $before $out/reports/9_eco_added.rpt

report_top_stage 9_eco $out/reports/9_eco.rpt
report_hold_corners 9_eco $out/reports/9_eco_hold_corners.rpt
report_top_clocks 9_eco $out/reports/9_eco_clocks.rpt [region_bounds]

write_db $out/9_eco.odb
write_def $out/9_eco.def

# CHECKS
check_antennas -report_file $out/reports/9_eco_antennas.rpt
check_routed_layout $out/reports/9_eco_check.rpt
