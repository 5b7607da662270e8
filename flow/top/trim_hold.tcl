# HOLD DELAY TRIMMED ON SETUP PATHS
# Hold repair sizes a delay chain for the worst load it serves at the time, and later stages change the clocks
# and wires under it, so that some chains end with far more hold slack than they need while setup on the same
# path fails: in run T29 the controller inputs that missed setup by up to 1 ps at sign-off had 28 to 42 ps of
# hold slack at FF behind three delay cells, which the timing repair, sizing for setup, left as they were.
# Here every endpoint with less than setup_target of setup slack has the delay cells (HB*) on its worst path
# stepped down in size, one step at a time, as long as the worst hold slack through the cell stays at or
# above hold_keep; a step that would take it lower is taken back. Each cell keeps its threshold voltage. With
# plain given, the smallest delay cell may step down once more, to that plain buffer of the same threshold
# voltage, which drives the same pins (the trim ECO gives BUFx2).
proc trim_hold_delay {setup_target hold_keep {plain ""}} {
    set ladder {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
    if {$plain ne ""} {
        lappend ladder $plain
    }
    set cells {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $setup_target -sort_by_slack] {
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
                continue
            }
            set inst [$pin instance]
            set master [[$inst liberty_cell] name]
            if {[regexp {^(HB[1-4]xp67)_(ASAP7_75t_[A-Z]+)$} $master -> size vt]} {
                dict set cells [get_full_name $inst] [list $size $vt [get_full_name $pin]]
            }
        }
    }
    set steps 0
    dict for {name found} $cells {
        lassign $found size vt pin
        set at [lsearch $ladder $size]
        while {$at < [llength $ladder] - 1} {
            set smaller [lindex $ladder [expr {$at + 1}]]_$vt
            replace_cell [get_cells $name] $smaller
            if {[get_property [get_pins $pin] slack_min] < $hold_keep} {
                replace_cell [get_cells $name] [lindex $ladder $at]_$vt
                break
            }
            incr at
            incr steps
        }
    }
    puts "hold delay trimmed: [dict size $cells] delay cells on setup paths below $setup_target ps, $steps size steps down"
}
