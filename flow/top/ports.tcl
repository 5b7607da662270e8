# PORT REGISTERS AND CLOCK SLEW
# The top's own check of the two clock figures that the sign-off constraint audit gives at the lane but cannot
# finish at the top (signoff/pending, pinto_ecc:clocks): how far the top's registers on controller and
# configuration port paths are clocked from the mean arrival that the port budgets count from, and the slew at
# every register and SRAM clock pin. The top is read as sign-off reads it: its final layout with the lanes and
# SRAMs by their Liberty views, one corner a session, OpenRCX's extraction, the functional constraints.
set corner $::env(TOP_CORNER)
set mode func
source flow/common/setup.tcl
read_liberty [string map [list _SS.lib _$corner.lib] $::env(TOP_LANE_LIB)]
read_liberty $lib_dir/fakeregfile_128x64.lib
source tools/router.tcl
source flow/flat/measure.tcl
set ::home_level top
set ::lane_instances {}

set out $::env(TOP_OUT)
read_db $out/final.odb
read_spef $::env(TOP_RCX_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

set channel [open_rows $out/reports/ports_$corner.tsv [list database $out/final.odb spef $::env(TOP_RCX_SPEF) \
    lane_liberty [string map [list _SS.lib _$corner.lib] $::env(TOP_LANE_LIB)]]]

# The port groups whose budgets count from a register mean in the top's constraints: controller ports and
# cfg_phase from clk_core's, the configuration bus and irq from clk_cfg's. The DFI ports count from their
# clock's edge at the port and reach no register of the top; test, reset and clock ports are left out, since
# their paths are bounded without clock latency or held constant.
set groups [list \
    clk_core [get_ports -filter "direction == input" {ctl* scr_*}] \
    clk_core [get_ports -filter "direction == output" {ctl* scr_* cfg_phase}] \
    clk_cfg [get_ports -filter "direction == input" axi_*] \
    clk_cfg [get_ports -filter "direction == output" {axi_* irq}]]

# MEANS
# The mean that the constraints' at_mean_arrival gives: over the top's registers, the lanes and SRAMs being
# macros, each register's latency taken midway between its early and late arrival.
set macro_names [lmap cell [macro_cells] { get_full_name $cell }]
set register_cells {}
foreach cell [all_registers -cells -edge_triggered] {
    set name [get_full_name $cell]
    if {$name ni $macro_names} {
        dict set register_cells $name 1
    }
}

set means {}
foreach clock {clk_core clk_cfg} {
    set mean [mean_clock_arrival $clock]
    dict set means $clock $mean
    row $channel mean $clock $mean 1 "mean_clock_arrival"
    row $channel period $clock [get_property [get_clocks $clock] period] 1 "period of $clock"
}

# ARRIVALS ON PORT PATHS
# For each port, the top's registers that its paths start or end at, and of these the one clocked furthest
# from the mean, each register's arrival taken midway between early and late, as the mean takes it. An input's
# registers are the endpoints of its fan-out cone, an output's the startpoints of its fan-in cone; SRAMs and
# lanes are macros, not registers. A port with no register of the top on its paths is counted apart.
set arrival_of {}
proc register_arrival {cell clock} {
    set name [get_full_name $cell]
    if {![dict exists $::arrival_of $name]} {
        set pin [lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0]
        set clocks [lmap object [get_property $pin clocks] { get_name $object }]
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        dict set ::arrival_of $name [list $clocks $arrival]
    }
    return [dict get $::arrival_of $name]
}

set ports_done 0
set unreached {}
foreach {clock ports} $groups {
    set mean [dict get $means $clock]
    foreach port $ports {
        set port_name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set pins [fanout_endpoints $port]
        } else {
            set pins [fanin_startpoints $port]
        }
        set worst ""
        set count 0
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {![dict exists $register_cells $name]} {
                continue
            }
            lassign [register_arrival $cell $clock] clocks arrival
            if {$clock ni $clocks} {
                continue
            }
            incr count
            set offset [expr {$arrival - $mean}]
            if {$worst eq "" || abs($offset) > abs([lindex $worst 0])} {
                set worst [list $offset $name $arrival]
            }
        }
        incr ports_done
        if {$worst eq ""} {
            lappend unreached $port_name
            continue
        }
        lassign $worst offset name arrival
        row $channel port_offset $port_name $offset $count \
            [format "%s at %s, arrival %.1f, mean %.1f" $clock $name $arrival $mean]
    }
}
row $channel ports_judged all $ports_done $ports_done "ports in the groups"
row $channel ports_unreached all [llength $unreached] [llength $unreached] [join [lrange $unreached 0 9] " "]

# CLOCK SLEW
# The slowest transition at the clock pin of every edge-triggered register, by level, and at the SRAMs' clock
# pins apart (top_macros). A macro's clock pins are its inputs named *clk (the SRAMs' rclk and wclk; the lanes'
# clock pins are clk_core and clk_dfi, and their registers' slew is judged in the lane's own sign-off run).
set slew_of {}
set slew_count {}
set seen {}
foreach cell [concat [all_registers -cells -edge_triggered] [macro_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set level [level_of $name]
    if {$name in $macro_names} {
        set level ${level}_macros
        set pins {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[string match *clk [get_property $pin lib_pin_name]]} {
                lappend pins $pin
            }
        }
    } else {
        set pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
    foreach pin $pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$name in $macro_names} {
            row $channel macro_clock_slew [get_full_name $pin] $slew 1 "SRAM clock pin"
        }
        if {![dict exists $slew_of $level] || $slew > [lindex [dict get $slew_of $level] 0]} {
            dict set slew_of $level [list $slew [get_full_name $pin]]
        }
        dict incr slew_count $level
    }
}
dict for {level entry} $slew_of {
    lassign $entry slew pin
    row $channel clock_slew $level $slew [dict get $slew_count $level] "at $pin"
}
close $channel
