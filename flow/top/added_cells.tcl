# Cells added since a snapshot of cell names (flow/common/added_cells.tcl), with their area and its share of
# the top's own cell area. Macros, taps and fillers are left out of every figure.
proc report_top_added_cells {label before file} {
    set count 0
    set cells 0
    set added 0.0
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set total [expr {$total + $area}]
        incr cells
        if {![dict exists $before [$inst getName]]} {
            incr count
            set added [expr {$added + $area}]
        }
    }
    set channel [open $file w]
    puts $channel [format "%s added_cells %d added_area_um2 %.1f cells %d cell_area_um2 %.1f added_share_pct %.2f" \
        $label $count $added $cells $total [expr {100 * $added / $total}]]
    close $channel
    set channel [open $file]
    puts [read $channel]
    close $channel
}

# Hold cells by the kind of pin that they delay: scan (SI of a scan flop), macro (an SRAM input), lane (a
# lane input, same clock across levels) and same-domain (any other register or gate input). A cell is
# followed through later hold cells to the pins that it reaches; one that reaches several kinds counts
# under the first in that order.
proc report_hold_causes {stage file} {
    set counts {scan 0 macro 0 lane 0 same_domain 0}
    set areas {scan 0.0 macro 0.0 lane 0.0 same_domain 0.0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        set kinds {}
        set pending [list [[$inst findITerm Y] getNet]]
        set seen {}
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[string match hold* [$load getName]]} {
                    lappend pending [[$load findITerm Y] getNet]
                } elseif {[$master getName] eq "ecc_lane"} {
                    lappend kinds lane
                } elseif {[$master isBlock]} {
                    lappend kinds macro
                } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend kinds scan
                } else {
                    lappend kinds same_domain
                }
            }
        }
        foreach kind {scan macro lane same_domain} {
            if {$kind in $kinds} {
                set area [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
                dict incr counts $kind
                dict set areas $kind [expr {[dict get $areas $kind] + $area}]
                break
            }
        }
    }
    set line $stage
    foreach kind {scan macro lane same_domain} {
        append line [format " %s %d %.1f_um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
    }
    set channel [open $file w]
    puts $channel $line
    close $channel
    puts $line
}
