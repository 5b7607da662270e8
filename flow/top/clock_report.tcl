# CLOCK REPORT
# Arrival of clk_core at the top's flops, at each lane's clk_core pin and at each SRAM clock pin, and of
# clk_cfg at its flops, all at the slow corner with its late derate. A lane's own registers follow its pin
# by the tree inside the lane, which its Liberty gives as max_clock_tree_path.
proc pin_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

proc arrival_line {stage label arrivals} {
    if {![llength $arrivals]} {
        return [format "%s %s none" $stage $label]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    format "%s %s sinks %d latest_ps %.1f earliest_ps %.1f mean_ps %.1f skew_ps %.1f" $stage $label \
        [llength $arrivals] $latest $earliest [mean $arrivals] [expr {$latest - $earliest}]
}

# Clock pins of the top's own flops by clock, each with the flop's x in microns.
proc top_flop_pins {} {
    set found {clk_core {} clk_cfg {}}
    foreach cell [all_registers -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
        foreach clock {clk_cfg clk_core} {
            if {$clock in $clocks} {
                dict lappend found $clock [list $x $pin]
                break
            }
        }
    }
    return $found
}

# Mean arrival of the clk_core flops in each region, given the x bounds between regions.
proc region_means {core bounds} {
    set arrivals {}
    foreach entry $core {
        lassign $entry x pin
        set region 0
        foreach bound $bounds {
            if {$x >= $bound} {
                incr region
            }
        }
        dict lappend arrivals $region {*}[pin_arrivals $pin]
    }
    set means {}
    for {set region 0} {$region <= [llength $bounds]} {incr region} {
        lappend means [expr {[dict exists $arrivals $region] ? [mean [dict get $arrivals $region]] : 0.0}]
    }
    return $means
}

proc report_top_clocks {stage file {bounds {}}} {
    set lines {}
    set flops [top_flop_pins]
    set core [dict get $flops clk_core]
    lappend lines [arrival_line $stage "top_flops clk_core" [pin_arrivals [lmap entry $core { lindex $entry 1 }]]]
    lappend lines [arrival_line $stage "top_flops clk_cfg" [pin_arrivals [lmap entry [dict get $flops clk_cfg] { lindex $entry 1 }]]]
    if {[llength $bounds]} {
        set region 0
        foreach value [region_means $core $bounds] {
            lappend lines [format "%s region_%d clk_core mean_ps %.1f" $stage $region $value]
            incr region
        }
    }

    set lane_pins {}
    foreach n {0 1 2 3 4 5 6 7} {
        set pin [get_pins u_lane$n/clk_core]
        lappend lane_pins $pin
        lappend lines [arrival_line $stage "u_lane$n/clk_core" [pin_arrivals $pin]]
    }
    lappend lines [arrival_line $stage "lane_pins clk_core" [pin_arrivals $lane_pins]]
    lappend lines [arrival_line $stage "sram_pins clk_core" [pin_arrivals [get_pins *u_macro/?clk]]]

    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# How far each SRAM's clock pins lead the registers that drive its inputs: the least and the most, over
# those registers, of register arrival less SRAM pin arrival.
proc sram_leads {} {
    set lines {}
    foreach sram [get_cells *u_macro] {
        set name [get_full_name $sram]
        set clock_arrivals [pin_arrivals [get_pins $name/?clk]]
        set inputs [get_pins -of_objects $sram -filter "direction == input"]
        set register_pins {}
        foreach start [fanin_startpoints $inputs] {
            if {[get_property $start is_register_clock] && ![[[sta::sta_to_db_inst [get_cells -of_objects $start]] getMaster] isBlock]} {
                lappend register_pins $start
            }
        }
        set register_arrivals [pin_arrivals $register_pins]
        if {![llength $clock_arrivals] || ![llength $register_arrivals]} {
            lappend lines [list $name none]
            continue
        }
        set sram_arrival [tcl::mathfunc::max {*}$clock_arrivals]
        lappend lines [list $name [expr {[tcl::mathfunc::min {*}$register_arrivals] - $sram_arrival}] \
            [expr {[tcl::mathfunc::max {*}$register_arrivals] - $sram_arrival}] [llength $register_arrivals]]
    }
    return $lines
}

proc report_sram_leads {stage file} {
    set channel [open $file w]
    set worst -1e9
    foreach line [sram_leads] {
        if {[llength $line] < 4} {
            puts $channel "$stage [lindex $line 0] no clock or no input register found"
            set worst 1e9
            continue
        }
        lassign $line name least most count
        puts $channel [format "%s %s input_registers %d lead_ps %.1f to %.1f" $stage $name $count $least $most]
        set worst [expr {max($worst, $most)}]
    }
    puts $channel [format "%s sram_lead_max_ps %.1f" $stage $worst]
    close $channel
    set channel [open $file]
    puts [read $channel]
    close $channel
}

# Worst hold slack at each loaded corner, in ps.
proc report_hold_corners {stage file} {
    set line $stage
    foreach corner [sta::corners] {
        set name [$corner name]
        set paths [find_timing_paths -path_delay min -corner $name -group_path_count 1]
        set worst 1e30
        foreach path $paths {
            set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
        }
        append line [format " hold_wns_%s_ps %.1f" $name $worst]
    }
    set channel [open $file w]
    puts $channel $line
    close $channel
    puts $line
}
