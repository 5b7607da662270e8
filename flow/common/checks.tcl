# FLOW CHECKS
# Each proc stops the run with an error that names what failed.

# An SDC query that finds nothing makes its command silently apply to nothing, so while the SDC is read every
# query must find something unless it says -quiet.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    set ::sdc_misses {}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::sdc_misses "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "check: $file did not read: $message"
    }
    if {[llength $::sdc_misses]} {
        error "check: $file has constraints that match nothing: [join $::sdc_misses {; }]"
    }
    puts "check: every query of $file matches"
}

# Every data endpoint and output port is timed, every input has a delay and every register a single clock.
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock \
        -loops -generated_clocks > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        error "check: the constraints leave gaps, see $report:\n[join [lrange [split $text \n] 0 9] \n]"
    }
    puts "check: no unconstrained endpoint, input, output or clock pin"
}

# Macros lie in the core on the manufacturing grid, fixed, and apart from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $faults]} {
        error "check: illegal macros: [join $faults {; }]"
    }
    puts "check: [llength $macros] macros, all legal"
}

# Every supply pin of every cell is on a supply net, and each supply net is one connected grid. Before
# detailed placement the cells are off their rows, so the grid alone is checked (-floorplanning).
proc check_supplies {nets args} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "check: [llength $faults] supply pins not on a supply net: [lrange $faults 0 9]"
    }
    foreach net $nets {
        check_power_grid -net $net {*}$args
    }
    puts "check: every supply pin is connected, grids [join $nets { and }] are whole"
}
