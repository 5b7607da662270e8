# CLOCK TRUNK
# Buffers placed by hand along the seam between the lanes and the south strip, taps under the lanes, and
# pads in front of the taps. The clock tree stage marks the trunk dont_touch, and each pad is marked as it
# is added, so that repair leaves them as built.

proc trunk_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [clock_new_net ${name}_clock]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    clock_place $inst [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    return $inst
}

proc trunk_output {inst} {
    [$inst findITerm Y] getNet
}

# Buffers every step microns along the path from one point to another, up from the start and then across,
# with the last one at the far end; returns them in order.
proc trunk_path {source prefix master from to step} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * $i / $count}]
        if {$along <= abs($y1 - $y0)} {
            lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
        } else {
            set across [expr {$along - abs($y1 - $y0)}]
            lappend points [list [expr {$x0 + ($x1 > $x0 ? $across : -$across)}] $y1]
        }
    }
    trunk_chain $source $prefix $master $points
}

# A chain of buffers from a source net through the given points; returns the buffers in order.
proc trunk_chain {source prefix master points} {
    set nodes {}
    set input $source
    foreach point $points {
        lassign $point x y
        set inst [trunk_buffer ${prefix}_[llength $nodes] $master $input $x $y]
        lappend nodes $inst
        set input [trunk_output $inst]
    }
    return $nodes
}

# One more buffer in front of a tap, next to it; the tap then comes later by one buffer delay.
proc pad_tap {tap master pin label} {
    set count 1
    while {[[ord::get_db_block] findInst ${label}_pad$count] ne "NULL"} {
        incr count
    }
    set name ${label}_pad$count
    set net [[$tap findITerm $pin] getNet]
    set padded [clock_new_net ${name}_clock]
    set kept [$tap isDoNotTouch]
    $tap setDoNotTouch 0
    [$tap findITerm $pin] disconnect
    [$tap findITerm $pin] connect $padded
    $tap setDoNotTouch $kept
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $padded
    lassign [$tap getLocation] x y
    clock_place $inst [list [expr {$x - [ord::microns_to_dbu 0.6] * $count}] $y]
    set_dont_touch [get_cells $name]
    return $inst
}

# Latest arrival at the slow corner, in ps, at a pin given by name.
proc pin_arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}

# Pads in front of a tap until its input arrives within half a pad of the given time; returns the pads.
proc pad_tap_to {tap target master {pin A} {label ""}} {
    if {$label eq ""} {
        set label [$tap getName]
    }
    set arrival [pin_arrival [$tap getName]/$pin]
    set pads 0
    set step 30.0
    while {$target - $arrival > $step / 2 && $pads < 40} {
        pad_tap $tap $master $pin $label
        estimate_parasitics $::estimate_mode
        set later [pin_arrival [$tap getName]/$pin]
        set step [expr {max(5.0, $later - $arrival)}]
        set arrival $later
        incr pads
    }
    return $pads
}

# Lane clk_core pins from west to east, with the x of each pin in microns.
proc lane_pin_xs {} {
    set xs {}
    foreach n {0 1 2 3 4 5 6 7} {
        set box [[[[ord::get_db_block] findInst u_lane$n] findITerm clk_core] getBBox]
        lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    return $xs
}

# Bounds between the regions of the strip, halfway between neighbouring lane pins.
proc region_bounds {} {
    set xs [lane_pin_xs]
    lmap x [lrange $xs 0 end-1] next [lrange $xs 1 end] { expr {($x + $next) / 2.0} }
}

# Mean delay of the lanes' registers behind their clk_core pin, from the routed lane's clock report.
proc lane_tree_delay {} {
    set channel [open $::env(TOP_LANE_CLOCKS)]
    set text [read $channel]
    close $channel
    if {![regexp {clk_core registers \d+ insertion_ps ([0-9.]+) earliest_ps ([0-9.]+)} $text -> latest earliest]} {
        error "no clk_core line in $::env(TOP_LANE_CLOCKS)"
    }
    expr {($latest + $earliest) / 2.0}
}

# Pads the lane taps up to the latest lane pin, and each region's gate copy and the clk_cfg gate up to the
# latest of the regions, clk_cfg and the lanes' registers. Pads are only added, so a tap that is already
# late sets the aim for the others.
proc balance_taps {pad_master} {
    set lane_tree [lane_tree_delay]
    set bounds [region_bounds]
    set flops [top_flop_pins]
    set region_arrivals [region_means [dict get $flops clk_core] $bounds]
    set cfg_arrival [mean [pin_arrivals [lmap entry [dict get $flops clk_cfg] { lindex $entry 1 }]]]
    set lane_arrivals [lmap n {0 1 2 3 4 5 6 7} { pin_arrival u_lane$n/clk_core }]
    set lane_pin [tcl::mathfunc::max {*}$lane_arrivals]
    set target [tcl::mathfunc::max {*}$region_arrivals $cfg_arrival [expr {$lane_pin + $lane_tree}]]
    puts [format "clock tree: lane tree %.1f ps, latest lane pin %.1f ps, top flops aimed at %.1f ps" \
        $lane_tree $lane_pin $target]
    foreach n {0 1 2 3 4 5 6 7} arrival $lane_arrivals {
        set tap [[ord::get_db_block] findInst lane_tap_$n]
        set shift [expr {$lane_pin - $arrival}]
        set pads [pad_tap_to $tap [expr {[pin_arrival lane_tap_$n/A] + $shift}] $pad_master]
        puts [format "clock tree: lane_tap_%d %d pads for %.1f ps" $n $pads $shift]
    }
    foreach n {0 1 2 3 4 5 6 7} arrival $region_arrivals {
        set tap [[ord::get_db_block] findInst core_gate_tap_$n]
        set shift [expr {$target - $arrival}]
        set pads [pad_tap_to $tap [expr {[pin_arrival core_gate_tap_$n/CLK] + $shift}] $pad_master CLK]
        puts [format "clock tree: core_gate_tap_%d %d pads for %.1f ps" $n $pads $shift]
    }
    set shift [expr {$target - $cfg_arrival}]
    set gate [[ord::get_db_block] findInst u_cfg_clock_gate.u_icg]
    set pads [pad_tap_to $gate [expr {[pin_arrival u_cfg_clock_gate.u_icg/CLK] + $shift}] $pad_master CLK cfg_gate]
    puts [format "clock tree: clk_cfg gate %d pads for %.1f ps" $pads $shift]
}

# Nets of the trunk: from the root multiplexer through the nodes to the lane pins and the gate copies.
proc trunk_nets {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(trunk_|lane_tap_\d+$)} [$inst getName]]} {
            lappend names [[[$inst findITerm Y] getNet] getName]
        }
    }
    set mux [[ord::get_db_block] findInst u_core_clock_mux.u_select]
    lappend names [[[$mux findITerm Y] getNet] getName]
    return $names
}
