# SCAN STITCH
# Needs placed scan flops, the functional SDC, flow/common/report.tcl, and from the caller: scan_trees, a list of
# {clock first_chain chain_count} entries, and chain_file, where the chain order is written.
set block [ord::get_db_block]
set max_chain 2000
set scan_fanout 24

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Order flops along a U: up the west half of the strip and down the east half, row band by row band,
# so that a chain begins and ends near the south edge, where its ports are.
proc order_strip {flops} {
    set band [ord::microns_to_dbu 1.08]
    set points [lmap inst $flops { list $inst {*}[inst_center $inst] }]
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lrange $points 0 [expr {$half - 1}]]
    set east [lrange $points $half end]
    set order {}
    foreach side {west east} direction {1 -1} {
        set rows {}
        foreach point [set $side] {
            dict lappend rows [expr {[lindex $point 2] / $band}] $point
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction < 0} {
            set keys [lreverse $keys]
        }
        set turn 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {$turn % 2} {
                set row [lreverse $row]
            }
            lappend order {*}[lmap point $row { lindex $point 0 }]
            incr turn
        }
    }
    return $order
}

# A synchronizer's first stage must feed only its next stage, so no chain ends on one. It is a register of
# the synchronizer wrappers (stage[0]) or a flop whose D comes straight, through buffers at most, from a
# port or from a flop of the other tree.
proc first_stage {inst tree_of clock} {
    if {[regexp {(^|[./])stage\\?\[0\\?\]} [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} {
            set name [$driver getName]
            return [expr {[dict exists $tree_of $name] && [dict get $tree_of $name] ne $clock}]
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 0
}

# FLOPS BY TREE
set tree_of {}
set flops_of [flops_by_clock]
foreach entry $scan_trees {
    lassign $entry clock first count
    foreach cell [dict get $flops_of $clock] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $tree_of [$inst getName]]} {
            error "scan stitch: [$inst getName] is on both clock trees"
        }
        dict set tree_of [$inst getName] $clock
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $tree_of [$inst getName]]} {
        error "scan stitch: [$inst getName] is on no clock tree of the scan plan"
    }
}

# CHAINS
set chains [open $chain_file w]
foreach entry $scan_trees {
    lassign $entry clock first count
    set flops {}
    dict for {name tree} $tree_of {
        if {$tree eq $clock} {
            lappend flops [$block findInst $name]
        }
    }
    set flops [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[inst_center $inst] }]]
    set total [llength $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
        set from [expr {$total * $strip / $count}]
        set to [expr {$total * ($strip + 1) / $count - 1}]
        set chain [order_strip [lmap point [lrange $flops $from $to] { lindex $point 0 }]]
        set length [llength $chain]
        if {$length > $max_chain} {
            error "scan stitch: chain of $length flops on $clock, over $max_chain"
        }

        set last [expr {$length - 1}]
        while {$last >= 0 && [first_stage [lindex $chain $last] $tree_of $clock]} {
            incr last -1
        }
        if {$last < 0} {
            error "scan stitch: no chain end on $clock that is not a synchronizer stage"
        }
        set chain [list {*}[lreplace $chain $last $last] [lindex $chain $last]]

        set index [expr {$first + $strip}]
        set chain_in [$block findBTerm "scan_in\[$index\]"]
        set chain_out [$block findBTerm "scan_out\[$index\]"]
        set in_net [$chain_in getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
            $chain_in connect $in_net
        }
        set previous $in_net
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [net_of [$inst findITerm QN]]
        }

        # The port loses its tie cell and takes the last flop's output
        set old_net [$chain_out getNet]
        $chain_out disconnect
        $chain_out connect $previous
        if {$old_net ne "NULL"} {
            foreach iterm [$old_net getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }

        # Each flop passes its SI to QN inverted, so a chain of odd length inverts scan_in.
        puts $chains "chain $index clock $clock length $length inverting [expr {$length % 2}]"
        foreach inst $chain {
            puts $chains "  [$inst getName]"
        }
        puts "scan stitch: chain $index on $clock, $length flops"
    }
}
close $chains

# SCAN ENABLE TREE
# The enable is a constant in both timing modes, so timing repair leaves it alone. Build the buffer tree here:
# each buffer drives up to scan_fanout pins and sits at their centre, level by level up to the port.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set scan_enable [$block findNet scan_en]

set dead {}
# Placement may already have buffered the net: take its buffers out and gather the pins behind them.
set loads {}
set pending [list $scan_enable]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                lappend pending $output
                lappend dead $output
            }
        } else {
            lappend loads [list $iterm {*}[inst_center $inst]]
        }
    }
}
foreach net [lsort -unique $dead] {
    foreach load [$net getITerms] {
        $load disconnect
    }
    odb::dbNet_destroy $net
}
set loads [lsort -integer -index 1 $loads]
set level 0
while {[llength $loads] > $scan_fanout} {
    set groups [expr {([llength $loads] + $scan_fanout - 1) / $scan_fanout}]
    set columns [expr {max(1, int(sqrt($groups)))}]
    set next {}
    set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
    for {set column 0} {$column < $columns} {incr column} {
        set strip [lsort -integer -index 2 [lrange $loads [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
        for {set start 0} {$start < [llength $strip]} {incr start $scan_fanout} {
            set group [lrange $strip $start [expr {$start + $scan_fanout - 1}]]
            set name "scan_en_buffer_${level}_[llength $next]"
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set net [odb::dbNet_create $block "${name}_out"]
            [$buffer findITerm Y] connect $net
            set x 0
            set y 0
            foreach load $group {
                lassign $load iterm lx ly
                $iterm disconnect
                $iterm connect $net
                incr x $lx
                incr y $ly
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $scan_enable
            lappend next [list [$buffer findITerm A] $x $y]
        }
    }
    set loads [lsort -integer -index 1 $next]
    incr level
}
foreach load $loads {
    set iterm [lindex $load 0]
    if {[$iterm getNet] ne $scan_enable} {
        $iterm disconnect
        $iterm connect $scan_enable
    }
}
puts "scan stitch: scan_en tree of $level levels"
global_connect
