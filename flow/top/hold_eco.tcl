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
read_db $out/9_eco.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source flow/common/parasitics.tcl
unset_dont_use [get_lib_cells *_SL]
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL *xp33_* ICG*_R ICG*_L}
set block [ord::get_db_block]

# REPAIR ON THE OPENRCX EXTRACTION
# The router's extraction reads the clock trunk faster than OpenRCX does, by up to 15 ps a stage on the
# eastern branch, so that hold between the clock regions passed in the routing stages by +5 ps at FF and
# failed by 23 ps on OpenRCX's wires (runs T24 and K11). Here both corners read OpenRCX's SPEF of the routed
# layout, the constraints are read again over it, and setup, then hold, are repaired with no cell moved but
# those that repair adds or resizes. Routing the repair cost the controller input paths 6.6 ps of setup in
# run T25 (-1.6 ps after repair, -8.2 ps on the final layout), so setup is repaired to 10 ps of margin, and hold
# repair keeps that margin too: in run T27 it took the controller inputs' setup down to about 0 ps with hold
# buffers, and routing them left -8.3 ps.
read_spef $::env(TOP_RCX_SPEF)
read_sdc $::env(TOP_SDC)
report_top_stage 9_hold_before_repair $out/reports/9_hold_before_repair.rpt
report_hold_corners 9_hold_before_repair $out/reports/9_hold_before_repair_hold_corners.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/reports/9_hold_before_repair_hold_paths.rpt

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_in_place -setup -setup_margin 10
repair_in_place -hold -hold_margin 3 -setup_margin 10
detailed_placement

# Every net on a cell that is new, resized or moved loses its wires and is routed again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && \
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "hold ECO: $changed cells new, resized or moved; [dict size $touched] nets to route again"
report_top_added_cells 9_hold_repair $before $out/reports/9_hold_added.rpt
global_connect
global_route -end_incremental

# Eight threads whatever the caller gives, as in the routing stages.
set_thread_count 8
detailed_route -output_drc $out/reports/9_hold_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
finish_detailed_route

write_db $out/9_hold.odb
write_def $out/9_hold.def

# CHECKS
check_placement
check_supplies {VDD VSS}
check_antennas -report_file $out/reports/9_hold_antennas.rpt
check_routed_layout $out/reports/9_hold_check.rpt
