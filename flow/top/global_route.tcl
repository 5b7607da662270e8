set corners {SS FF}
source flow/common/corners.tcl
source [file dirname [info script]]/macro_corners.tcl
source flow/common/checks.tcl
source flow/common/added_cells.tcl
source flow/common/clock_build.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/added_cells.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_trunk.tcl
set out $::env(TOP_OUT)
read_db $out/7_clock_tree.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source flow/common/parasitics.tcl
unset_dont_use [get_lib_cells *_SL]
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL *xp33_* ICG*_R ICG*_L}

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M4 to M7; the lanes block M1 to M5 over their area and the SRAMs M1 to M4.
# The trunk keeps to M6 and M7, the fastest layers that the top owns. Left free, the router put up to 223 um
# of a 270 um trunk segment on M4.
set_routing_layers -signal M2-M7 -clock M4-M7
hold_nets_to_layers M6-M7 [get_nets [trunk_nets]]

# The east end of channel 2's port register fence, at x = 374 um on the south edge, is where detailed
# routing left all of its last violations in runs T24, T25 and T26 (11 to 14). There about 180 nets cross a
# strip 7 um tall on M4, and 170 on M2, between the fence and the cells east of it, over rows full of port
# registers. Global routing there gets half the capacity on M2 to M4, so that some of those nets go round
# further north, where the strip below bank 1 has room.
foreach layer {M2 M3 M4} {
    set_global_routing_region_adjustment {368.0 0.0 380.0 12.0} -layer $layer -adjustment 0.5
}
global_route -verbose -congestion_report_file $out/reports/8_global_route_congestion.rpt
estimate_parasitics -global_routing
report_top_stage 8_global_route_before_repair $out/reports/8_global_route_before_repair.rpt
report_top_clocks 8_global_route_before_repair $out/reports/8_global_route_before_repair_clocks.rpt [region_bounds]

# Guide length of each trunk net by layer, in microns, for the record.
set channel [open $out/reports/8_global_route_trunk.rpt w]
foreach name [trunk_nets] {
    set lengths {}
    foreach guide [[[ord::get_db_block] findNet $name] getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    puts $channel "$name [lmap {layer length} $lengths { format %s:%.0f $layer [ord::dbu_to_microns $length] }]"
}
close $channel

# REPAIR
# The taps are balanced again on the routed layers, which the placed estimate could not tell apart. Then
# setup and hold at both corners on the global routes; the nets of cells that change or move are routed
# again at the end.
global_route -start_incremental
set estimate_mode -global_routing

# The router's repair sharpens every net into or over a hardened block against crosstalk, which no limit of
# ours asks for: on this top that took 42,238 buffers (21.6% of the cell area) and left setup 60 ps worse.
# Those cures are turned off; the setting stays in the database for the later stages.
keep_crosstalk_buffers_off
balance_taps BUFx4_ASAP7_75t_L
set before [cell_names]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
report_top_added_cells 8_global_route_repair $before $out/reports/8_global_route_added.rpt
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

# CHECKS
check_placement
check_supplies {VDD VSS}
report_top_stage 8_global_route $out/reports/8_global_route.rpt
report_hold_corners 8_global_route $out/reports/8_global_route_hold_corners.rpt
report_top_clocks 8_global_route $out/reports/8_global_route_clocks.rpt [region_bounds]
report_sram_leads 8_global_route $out/reports/8_global_route_sram.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/reports/8_global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/reports/8_global_route_hold_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $out/reports/8_global_route_endpoints.rpt

write_db $out/8_global_route.odb
write_def $out/8_global_route.def
