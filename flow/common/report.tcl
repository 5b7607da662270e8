# Worst and total negative setup slack of the endpoints that a clock captures, registers and output ports.
proc clock_slack {clock} {
    set endpoints [all_registers -clock $clock -data_pins]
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
    foreach clock [all_clocks] {
        lassign [clock_slack [get_name $clock]] worst total count
        set flops [llength [all_registers -clock $clock -cells -edge_triggered]]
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
