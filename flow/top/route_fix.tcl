set corners {SS FF}
source flow/common/corners.tcl
source [file dirname [info script]]/macro_corners.tcl
source flow/common/checks.tcl
source tools/router.tcl
set out $::env(TOP_OUT)
read_db $out/9_trim.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# ROUTER VIOLATIONS REPAIRED ON THE ROUTED LAYOUT
# The corners of staging bank 1's SRAMs, where wires on M2 to M4 must turn round the macros' blockage, can hold
# more wires than tracks, and each ECO stage's route may then end with violations there (run T38: 99 after the
# trim ECO, at x 371 to 374 um and 410 to 412 um, y 21 to 40 um). Each round routes again from the wires as they
# stand, with no wire taken off, until the report is empty; on T38's trim ECO a first round left 43 and a
# second none. Taking the nets of the violations off their wires first left more (158 and 348 in two trials).
# No cell is added, resized or moved.
proc violation_count {report} {
    set count 0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $stream
    return $count
}

set report $out/reports/9_trim_drc.rpt
set_thread_count 8
for {set round 1} {$round <= 4} {incr round} {
    set count [violation_count $report]
    puts "route fix round $round: $count violations before it"
    if {$count == 0} {
        break
    }
    set report $out/reports/9_route_fix_$round.rpt
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    finish_detailed_route
}

write_db $out/9_route_fix.odb
write_def $out/9_route_fix.def

# CHECKS
check_placement
check_supplies {VDD VSS}
check_routed_layout $out/reports/9_route_fix_check.rpt
