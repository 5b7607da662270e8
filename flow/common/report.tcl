# Flops by the clock that reaches their clock pin under the constraints' case analysis, which all_registers
# -clock does not apply. A flop that two clocks reach is listed under both. A hardened block can have several
# clock pins, so each pin is asked on its own.
proc flops_by_clock {} {
    set found {}
    foreach cell [all_registers -cells -edge_triggered] {
        set clocks {}
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            lappend clocks {*}[lmap clock [get_property $pin clocks] { get_name $clock }]
        }
        foreach clock [lsort -unique $clocks] {
            dict lappend found $clock $cell
        }
    }
    return $found
}

# Worst and total negative setup slack of the pins that a clock captures: register inputs and output ports.
proc clock_slack {clock flops} {
    set endpoints [get_pins -of_objects $flops -filter "direction == input && is_register_clock == 0"]
    foreach port [all_outputs] {
        if {$clock in [lmap edge [get_property $port clocks] { get_name $edge }]} {
            lappend endpoints $port
        }
    }
    set worst 1e30
    set total 0.0
    foreach endpoint $endpoints {
        set slack [get_property $endpoint slack_max]
        if {$slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    list $worst $total [llength $endpoints]
}

proc report_stage {stage file} {
    set channel [open $file w]
    set flops_of [flops_by_clock]
    foreach clock [all_clocks] {
        set flops [expr {[dict exists $flops_of [get_name $clock]] ? [dict get $flops_of [get_name $clock]] : {}}]
        lassign [clock_slack [get_name $clock] $flops] worst total count
        set flops [llength $flops]
        puts $channel [format "%s %s wns_ps %.1f tns_ps %.1f timed_pins %d flops %d" $stage [get_name $clock] $worst $total $count $flops]
    }
    set area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    puts $channel [format "%s cells %d cell_area_um2 %.1f utilization_pct %.1f" $stage $cells $area [expr {100 * $area / $core_area}]]
    puts $channel [format "%s hold_wns_ps %.1f" $stage [expr {[sta::worst_slack_cmd min] * 1e12}]]
    close $channel
    set channel [open $file]
    puts [read $channel]
    close $channel
}
