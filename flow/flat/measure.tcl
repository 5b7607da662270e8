# Figures of one timing session, written as rows of a TSV: mode, corner, item, scope, value in ps, count, detail.
# The judges in scripts/ read these rows and hold them to the limits.

proc open_rows {file inputs} {
    set channel [open $file w]
    puts $channel "# mode $::mode corner $::corner"
    foreach {name path} $inputs {
        if {$path eq ""} {
            puts $channel "# input $name none"
        } else {
            puts $channel "# input $name $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]"
        }
    }
    puts $channel [join {mode corner item scope value_ps count detail} \t]
    return $channel
}

proc row {channel item scope value count detail} {
    if {[string is double -strict $value]} {
        set value [format %.1f $value]
    }
    puts $channel [join [list $::mode $::corner $item $scope $value $count $detail] \t]
}

# LEVELS
# A cell belongs to the hardened instance named first in its path, or else to the home level (the top, or the
# lane when it is timed alone).
proc level_of {name} {
    if {[regexp {^([^/]+)/} $name -> head] && $head in $::lane_instances} {
        return $head
    }
    return $::home_level
}

proc macro_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found [get_cells [$inst getName]]
        }
    }
    return $found
}

# Registers and macros by level: {level cells}
proc cells_by_level {macros} {
    set found {}
    foreach cell [concat [all_registers -cells] $macros] {
        dict lappend found [level_of [get_full_name $cell]] $cell
    }
    return $found
}

# CLOCK ARRIVALS
# Late rising arrival at the clock pin of every edge-triggered register, by clock and level:
# {clock {level {register ps}}}. The clocks are those that reach the pin under case analysis. ::cell_of keeps
# each register's cell by name, since names with brackets can't be looked up again as patterns.
proc clock_arrivals {macros} {
    set skip [lmap cell $macros { get_full_name $cell }]
    set found {}
    set ::cell_of {}
    dict for {clock cells} [flops_by_clock] {
        foreach cell $cells {
            set name [get_full_name $cell]
            if {$name in $skip} {
                continue
            }
            dict set ::cell_of $name $cell
            set pin [lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0]
            dict set found $clock [level_of $name] $name [get_property $pin arrival_max_rise]
        }
    }
    return $found
}

proc clock_kind {clock} {
    if {[regexp {^clk_(core|cfg|dfi)[0-9]*$} $clock -> kind]} {
        return $kind
    }
    return $clock
}

# Insertion is the latest arrival, skew the spread between latest and earliest, both from the clock's source.
proc arrival_rows {channel arrivals} {
    dict for {clock levels} $arrivals {
        set kind [clock_kind $clock]
        dict for {level pins} $levels {
            set sorted [lsort -real -stride 2 -index 1 $pins]
            lassign [lrange $sorted 0 1] early_name early
            lassign [lrange $sorted end-1 end] late_name late
            set count [dict size $pins]
            set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / $count}]
            row $channel insertion_$kind $level $late $count "$clock at $late_name"
            row $channel skew_$kind $level [expr {$late - $early}] $count "$clock from $early_name"
            row $channel mean_$kind $level $mean $count $clock
        }
    }
}

# SRAM CLOCK LEAD
# How far each macro clock pin runs ahead of the registers that drive the macro's inputs, that is the register's
# arrival less the pin's. The registers are the startpoints of up to 100 paths into each input.
proc macro_lead_rows {channel macros arrivals} {
    set registers {}
    dict for {clock levels} $arrivals {
        dict for {level pins} $levels {
            set registers [dict merge $registers $pins]
        }
    }
    foreach macro $macros {
        set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
        set sources {}
        set ends [find_timing_paths -path_delay max -to $inputs -group_path_count 1000000 -endpoint_path_count 100 \
            -unique_paths_to_endpoint]
        foreach end $ends {
            set start [get_property $end startpoint]
            if {[get_property $start is_port]} {
                continue
            }
            set name [get_full_name [get_cells -of_objects $start]]
            if {[dict exists $registers $name]} {
                dict set sources $name [dict get $registers $name]
            }
        }
        foreach clock_pin [get_pins -of_objects $macro -filter "is_clock"] {
            set scope [get_full_name $clock_pin]
            if {![dict size $sources]} {
                row $channel sram_lead $scope none 0 "no register drives the inputs"
                continue
            }
            set at [get_property $clock_pin arrival_max_rise]
            set leads [dict map {name time} $sources { expr {$time - $at} }]
            set sorted [lsort -real -stride 2 -index 1 $leads]
            lassign [lrange $sorted end-1 end] late_name lead
            row $channel sram_lead $scope $lead [dict size $sources] \
                [format "pin at %.1f, %s; least lead %.1f" $at $late_name [lindex $sorted 1]]
        }
    }
}

# SLACK
proc total_rows {channel} {
    foreach {check side} {setup max hold min} {
        row $channel ${check}_wns all [sta::time_sta_ui [sta::worst_slack_cmd $side]] 1 ""
        row $channel ${check}_tns all [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] 1 ""
    }
}

# Worst setup and hold path from one set of cells or ports to another. Where it is negative, the worst failing
# path of each path group is written out in full to the paths report, worst first.
proc class_rows {channel class from to paths_file} {
    foreach {check side} {setup max hold min} {
        if {![llength $from] || ![llength $to]} {
            row $channel $check $class none 0 "no cells or ports on one side"
            continue
        }
        set ends [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -endpoint_path_count 1 \
            -sort_by_slack]
        if {![llength $ends]} {
            row $channel $check $class none 0 "no path"
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        row $channel $check $class $slack 1 \
            "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        if {$slack < 0} {
            set channel_paths [open $paths_file a]
            puts $channel_paths "\n# $::mode $::corner $check $class"
            close $channel_paths
            report_checks -path_delay $side -from $from -to $to -group_path_count 1 -sort_by_slack -slack_max 0 \
                -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $paths_file
        }
    }
}

# SKEW BETWEEN LEVELS
# On the clk_core paths between the top's registers and one lane's, in both directions, the capture register's
# arrival less the launch register's, one path per endpoint (the worst for hold). Gives the largest of either
# sign, the number of paths and the pair.
proc level_skew {arrivals top_cells lane_cells} {
    set largest 0.0
    set pair ""
    set count 0
    foreach {from to} [list $top_cells $lane_cells $lane_cells $top_cells] {
        set ends [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1000000 \
            -endpoint_path_count 1]
        foreach end $ends {
            set launch [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
            set capture [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
            if {![dict exists $arrivals $launch] || ![dict exists $arrivals $capture]} {
                continue
            }
            set skew [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
            incr count
            if {$pair eq "" || abs($skew) > abs($largest)} {
                set largest $skew
                set pair "$launch -> $capture"
            }
        }
    }
    list $largest $count $pair
}
