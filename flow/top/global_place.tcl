source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/macros.tcl
set out $::env(TOP_OUT)
read_db $out/4_scan_swap.odb
read_sdc_strict $::env(TOP_SDC)
source flow/common/parasitics.tcl

# Flops stay RVT, as in synthesis.
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL}

# The top routes M1 to M7, over the lanes on M6 and M7 only, since the lanes block M1 to M5.
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set margin 1.08
set row_height 0.270
proc um {value} { ord::microns_to_dbu $value }
proc dbu {value} { ord::dbu_to_microns $value }

# A fence holds the given cells in one box, and other cells keep out of it.
proc fence {name cells x0 y0 x1 y1} {
    global block
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    $region setRegionType EXCLUSIVE
    foreach inst $cells {
        $region addInst $inst
    }
    puts [format "fence %s: %d cells in %.1f x %.1f um" $name [llength $cells] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Standard cells that drive or read a net.
proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}
proc readers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}
proc pin_net {inst direction} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# CLOCK ROOT AT THE CORNER
# The root clock multiplexer, the clock gates that it feeds, the cfg divider register and the reset
# synchronizers sit in a box at the southwest corner, where clk_core and rst_core_n enter.
set corner_cells {}
foreach inst [$block getInsts] {
    if {[string match *u_core_clock_mux* [$inst getName]]} {
        lappend corner_cells $inst
    }
}
set root_readers {}
foreach inst $corner_cells {
    foreach reader [readers [lindex [pin_net $inst out] 0]] {
        if {![string match *u_core_clock_mux* [$reader getName]]} {
            lappend root_readers $reader
        }
    }
}
foreach inst $root_readers {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend corner_cells $inst
        # the divider register drives the enable of the cfg clock gate
        foreach net [pin_net $inst in] {
            foreach driver [drivers $net] {
                if {[[$driver getMaster] isSequential]} {
                    lappend corner_cells $driver
                }
            }
        }
    }
}
set stage [readers [[$block findBTerm rst_core_n] getNet]]
while {[llength $stage]} {
    set next {}
    foreach inst $stage {
        if {![[$inst getMaster] isSequential] || $inst in $corner_cells} {
            continue
        }
        lappend corner_cells $inst
        foreach other [readers [lindex [pin_net $inst out] 0]] {
            if {[[$other getMaster] isSequential] && [string match *reset_sync* [$other getName]]} {
                lappend next $other
            }
        }
    }
    set stage $next
}
fence clock_root [lsort -unique $corner_cells] $margin $margin [expr {$margin + 8.1}] [expr {$margin + 8.1}]

# PORT REGISTERS
# The registers on the ctl<n>_* and scr_* ports, with the inverter or buffer between register and pin, are
# fenced next to their pins, so that the wires to the pins stay short (DR-9).
proc port_registers {pattern} {
    global block
    set cells {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "OUTPUT"} {
            set stage [drivers $net]
            set direction in
        } else {
            set stage [readers $net]
            set direction out
        }
        # one step through a single-input cell, then the registers
        foreach inst $stage {
            if {[[$inst getMaster] isSequential]} {
                lappend cells $inst
                continue
            }
            set nets [pin_net $inst in]
            if {[llength $nets] != 1} {
                continue
            }
            lappend cells $inst
            foreach next [expr {$direction eq "in" ? [drivers [lindex $nets 0]] : [readers [lindex [pin_net $inst out] 0]]}] {
                if {[[$next getMaster] isSequential]} {
                    lappend cells $next
                }
            }
        }
    }
    return [lsort -unique $cells]
}

# Rows for the cells at about half density across a given width, never under four.
proc fence_rows {cells width} {
    global row_height
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    }
    return [expr {max(4, int(ceil($area / 0.5 / $width / $row_height)))}]
}

# Controller links: under lane n, along the south edge.
set lanes {}
foreach n {0 1 2 3 4 5 6 7} {
    foreach iterm [[[$block findBTerm clk_dfi$n] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend lanes [$iterm getInst]
        }
    }
}
foreach lane $lanes n {0 1 2 3 4 5 6 7} {
    set cells [port_registers ctl${n}_*]
    set x0 [expr {[dbu [[$lane getBBox] xMin]] + 0.5}]
    set x1 [expr {[dbu [[$lane getBBox] xMax]] - 0.5}]
    set rows [fence_rows $cells [expr {$x1 - $x0}]]
    fence ports_ctl$n $cells $x0 $margin $x1 [expr {$margin + $rows * $row_height}]
}

# Scrub command port: its pins lie west of lane 0, so its registers sit in that channel, above the clock root.
set cells [port_registers scr_*]
set x0 $margin
set x1 [expr {[dbu [[[lindex $lanes 0] getBBox] xMin]]}]
set y0 [expr {$margin + 8.1 + 2 * $row_height}]
set rows [fence_rows $cells [expr {$x1 - $x0}]]
fence ports_scr $cells $x0 $y0 $x1 [expr {$y0 + $rows * $row_height}]

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6

# SCAN STITCH
# Chains 128 to 138 take the clk_core tree, split by location. The clk_cfg flops hang below their own clock
# gate, whose tree differs in latency from the core's, so they get chain 139 to themselves.
set scan_trees {{clk_core 128 11} {clk_cfg 139 1}}
set chain_file $out/scan_chains.txt
source flow/common/scan_stitch.tcl

# CHECKS
estimate_parasitics -placement
check_constrained $out/reports/5_unconstrained.rpt
check_macros
check_supplies {VDD VSS} -floorplanning
report_top_stage 5_global_place $out/reports/5_global_place.rpt

write_db $out/5_global_place.odb
write_def $out/5_global_place.def
