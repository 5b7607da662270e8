# ADDED CELLS
# Names of the cells in the design, so that a repair step can count what it adds.
proc cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Cells added since the snapshot, with their area and its share of all cell area, written to file under the
# given label. Taps and fillers are left out of every figure.
proc report_added_cells {label before file} {
    set count 0
    set cells 0
    set added 0.0
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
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
