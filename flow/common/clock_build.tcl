# CLOCK TREE LEAVES
# Every clock gate of the lane gates a whole buffer entry or cache line, whose registers are spread over the
# block. Left as they are, each gate needs a tree of its own below it, and the tree builder balances every
# ungated register against the deepest of these (over 400 ps at SS). Each gate therefore gets a copy beside
# every group of its registers, and the registers that no gate holds get leaf buffers in groups of the same
# size, so that the tree builder sees only gates and leaf buffers of one depth.

proc clock_sink_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most size points whose box is at most span wide and tall together (database units), cut in
# turn across the longer side of each group's box, so that the groups are compact and about equal.
proc clock_groups {points size span} {
    set count [llength $points]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || ($count <= $size && $width + $height <= $span)} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set cut [expr {round(double($count) * ($parts / 2) / $parts)}]
    concat [clock_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] [clock_groups [lrange $sorted $cut end] $size $span]
}

proc clock_center {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Put a cell at a point, on the site and row grid; detailed placement makes it legal.
proc clock_place {inst center} {
    lassign $center x y
    set site [ord::microns_to_dbu 0.054]
    set row [ord::microns_to_dbu 0.270]
    $inst setLocation [expr {$site * round(double($x) / $site)}] [expr {$row * round(double($y) / $row)}]
    $inst setPlacementStatus PLACED
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc clock_move_sinks {points net} {
    foreach point $points {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc clock_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Copy a gate once for each further group of its registers. Each copy takes the same clock, enable and test
# enable, and drives its group from beside it.
proc clock_split_gate {gate size span master} {
    set block [ord::get_db_block]
    $gate swapMaster [[ord::get_db] findMaster $master]
    set out_net [[$gate findITerm GCLK] getNet]
    set groups [clock_groups [lmap iterm [clock_sinks $out_net] { clock_sink_point $iterm }] $size $span]
    clock_place $gate [clock_center [lindex $groups 0]]
    set base [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
    set copy 0
    foreach group [lrange $groups 1 end] {
        incr copy
        set inst [odb::dbInst_create $block [$gate getMaster] ${base}_copy$copy]
        foreach pin {CLK ENA SE} {
            [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [clock_new_net ${base}_copy${copy}_clock]
        clock_move_sinks $group $net
        [$inst findITerm GCLK] connect $net
        clock_place $inst [clock_center $group]
    }
    return [expr {$copy + 1}]
}

# Gates and leaf buffers under one root net; returns the count of each.
proc clock_leaves {root_net prefix gate_master leaf_master size span} {
    set gates 0
    set flops {}
    foreach iterm [clock_sinks $root_net] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            incr gates [clock_split_gate $inst $size $span $gate_master]
        } else {
            lappend flops [clock_sink_point $iterm]
        }
    }
    set leaves 0
    foreach group [clock_groups $flops $size $span] {
        set name ${prefix}_leaf_$leaves
        set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $leaf_master] $name]
        set net [clock_new_net ${name}_clock]
        clock_move_sinks $group $net
        [$inst findITerm Y] connect $net
        [$inst findITerm A] connect $root_net
        clock_place $inst [clock_center $group]
        incr leaves
    }
    list gates $gates leaves $leaves
}

# Put a clock root cell next to its port, inside the core.
proc clock_root_at_port {inst_name port dx dy} {
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + [ord::microns_to_dbu $dx]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 + [ord::microns_to_dbu $dy]}]
    clock_place [$block findInst $inst_name] [list $x $y]
}

# CLOCK REPORT
# Latest and earliest arrival at the registers' clock pins and their spread, per clock, at the slow corner
# with its late derate. Clock gates are left out, since their checks are not register to register.
proc report_clock_tree {stage file} {
    set channel [open $file w]
    dict for {clock cells} [flops_by_clock] {
        set arrivals {}
        foreach cell $cells {
            set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set latest [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        puts $channel [format "%s %s registers %d insertion_ps %.1f earliest_ps %.1f skew_ps %.1f" $stage $clock \
            [llength $arrivals] $latest $earliest [expr {$latest - $earliest}]]
    }
    close $channel
    set channel [open $file]
    puts [read $channel]
    close $channel
}

# CONSTANT NET TREES
# The scan enable and mode nets are constant in both modes, so repair never sees them, and their placement
# estimate is far from the routed wires (a scan enable buffer read 51 ps of slew placed and 347 ps routed). Their
# buffers are therefore taken out and the tree is built anew by place. levels is a list of {size span}, span in
# microns, from the loads up; each level's groups get a buffer, until the root net can drive what is left.
proc fanout_tree {root_net prefix master levels} {
    set block [ord::get_db_block]
    set loads {}
    set dead {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [clock_sinks $net] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                odb::dbInst_destroy $inst
                if {$output ne "NULL"} {
                    lappend pending $output
                    lappend dead $output
                }
            } else {
                lappend loads [clock_sink_point $iterm]
            }
        }
    }

    set sinks $loads
    set level 0
    foreach entry $levels {
        lassign $entry size span
        set span [ord::microns_to_dbu $span]
        if {[llength [clock_groups $sinks $size $span]] == 1} {
            break
        }
        set inputs {}
        foreach group [clock_groups $sinks $size $span] {
            set name ${prefix}_${level}_[llength $inputs]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set net [odb::dbNet_create $block ${name}_net]
            clock_move_sinks $group $net
            [$inst findITerm Y] connect $net
            clock_place $inst [clock_center $group]
            lappend inputs [clock_sink_point [$inst findITerm A]]
        }
        set sinks $inputs
        incr level
    }
    clock_move_sinks $sinks $root_net
    foreach net $dead {
        odb::dbNet_destroy $net
    }
    list loads [llength $loads] levels $level
}
