# Stage figures of the top: worst and total negative setup slack of each clock's path group, that is of the
# paths that the clock captures, then cell and macro area, SLVT share and hold.
proc report_top_stage {stage file} {
    set channel [open $file w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
        set failing [find_timing_paths -path_delay max -path_group $name -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [$path slack]}]
        }
        set wns [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : "none"}]
        puts $channel [format "%s %s wns_ps %s tns_ps %.1f failing_endpoints %d" $stage $name \
            [expr {$wns eq "none" ? $wns : [format %.1f $wns]}] [sta::time_sta_ui $total] [llength $failing]]
    }

    set cells 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    puts $channel [format "%s cells %d cell_area_um2 %.1f macro_area_um2 %.1f utilization_pct %.1f slvt_pct %.1f" \
        $stage $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
        [expr {100.0 * $slvt / max(1, $cells)}]]
    puts $channel [format "%s hold_wns_ps %.1f" $stage [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    close $channel

    set channel [open $file]
    puts [read $channel]
    close $channel
}
