set corners {SS FF}
source flow/common/corners.tcl
source [file dirname [info script]]/macro_corners.tcl
source flow/common/checks.tcl
source flow/common/added_cells.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/added_cells.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/trim_hold.tcl
set out $::env(TOP_OUT)
read_db $out/9_setup.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source flow/common/parasitics.tcl
unset_dont_use [get_lib_cells *_SL]
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL *xp33_* ICG*_R ICG*_L}
set block [ord::get_db_block]

# HOLD DELAY TRIMMED ON THE ROUTED SETUP ECO
# Routing the setup ECO's own changes moves the wires under paths that it left at its margin: in run T35 one
# controller input into channel 0's request stage ended at -0.8 ps of setup at SS on OpenRCX's extraction of the
# final layout, behind an HB4xp67 and three HB1xp67 hold cells, with 49.4 ps of hold slack at FF on the same
# endpoint. This stage reads OpenRCX's extraction of the routed setup ECO and only steps down the delay cells on
# paths below 10 ps of setup while their hold slack stays at 20 ps or more (trim_hold.tcl), the smallest delay
# cell down to a plain BUFx2 of its threshold voltage; it adds no cell, and the nets of the cells that it
# resizes, or that legalization moves, are routed again.
# The hold slack to keep is 20 ps, not the setup ECO's 10, because routing the resized cells again read faster
# than the extraction that the step was judged on: in run T36, this stage's first form, the shared HB4xp67 of
# that input, taken to HB3xp67 where the stage read 13.3 ps of hold left on its other register at FF, left
# 0.5 ps once routed (the port buffer's net and the cell's own net both came out lighter).

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
trim_hold_delay 10 20 BUFx2
detailed_placement

# Every net on a cell that is resized or moved loses its wires and is routed again.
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
puts "trim ECO: $changed cells resized or moved; [dict size $touched] nets to route again"
report_top_added_cells 9_trim_repair $before $out/reports/9_trim_added.rpt
global_connect
global_route -end_incremental

# Eight threads whatever the caller gives, as in the routing stages.
set_thread_count 8
detailed_route -output_drc $out/reports/9_trim_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
finish_detailed_route

write_db $out/9_trim.odb
write_def $out/9_trim.def

# CHECKS
check_placement
check_supplies {VDD VSS}
check_antennas -report_file $out/reports/9_trim_antennas.rpt
check_routed_layout $out/reports/9_trim_check.rpt
