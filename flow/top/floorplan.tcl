source flow/common/setup.tcl
source [file dirname [info script]]/macros.tcl
set out $::env(TOP_OUT)
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_LANE_LEF)
read_verilog $::env(TOP_NETLIST)
link_design pinto_ecc

set block [ord::get_db_block]
proc um {value} { ord::microns_to_dbu $value }
proc dbu {value} { ord::dbu_to_microns $value }

# LANES BY CHANNEL
# Lane n is the instance whose clk_dfi pin is on port clk_dfi<n>.
set lanes {}
foreach n {0 1 2 3 4 5 6 7} {
    set found {}
    foreach iterm [[[$block findBTerm clk_dfi$n] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "ecc_lane"} {
            lappend found [$iterm getInst]
        }
    }
    if {[llength $found] != 1} {
        error "clk_dfi$n reaches [llength $found] lanes"
    }
    lappend lanes [lindex $found 0]
}

# OUTLINE
# Eight lanes in one row with 12 um channels, and one channel's width at each end. The block is 4:1, and
# what the lanes leave below them is the south strip.
set lane_master [[ord::get_db] findMaster ecc_lane]
set lane_width [dbu [$lane_master getWidth]]
set lane_height [dbu [$lane_master getHeight]]
set channel 12.0
set row_height 0.270
set lane_grid 0.432 ;# common multiple of the site width and the M5 track pitch, so lane pins stay on tracks
set die_width [expr {ceil((8 * $lane_width + 9 * $channel) / $lane_grid) * $lane_grid}]
set margin 1.08 ;# core inset on the south, west and east edges, four rows
set north_gap 0.54 ;# die edge above the core, two rows
# Rows above the lanes for the DFI port buffers: four rows clear of the lanes' 1 um tap halo, and four rows for
# the 1,168 buffers of the DFI outputs and resets, 146 a lane, and the hold cells of the DFI inputs.
set port_strip 2.16
set die_height [expr {round($die_width / 4.0 / $row_height) * $row_height + $margin + $north_gap + $port_strip}]
set lane_top [expr {$die_height - $north_gap - $port_strip}]
set strip_height [expr {$lane_top - $lane_height}]
puts "block $die_width x $die_height um, lanes $lane_width x $lane_height um, south strip $strip_height um"
if {$strip_height < 60.0} {
    error "south strip of $strip_height um cannot hold the staging banks and port registers"
}

# The core stops short of the south, west and east edges, so the supply straps, which end at the core, keep
# clear of the pins on M4 to M7. The lanes stand 2.16 um below the core's north edge, under the rows of the
# port buffers. The die stands 0.54 um above the core, because a pin flush with the die's edge leaves the
# router no way into the M3 pins among them (DRT-0073, for every one of the 1,040 M3 DFI pins).
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $north_gap}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# LANE ROW
# North edges under the port buffers' rows, spaced evenly from west to east.
set pitch [expr {($die_width - 8 * $lane_width) / 9.0}]
set lane_y [expr {$lane_top - $lane_height}]
foreach lane $lanes n {0 1 2 3 4 5 6 7} {
    set x [expr {floor(($pitch + $n * ($lane_width + $pitch)) / $lane_grid) * $lane_grid}]
    $lane setOrient R0
    $lane setLocation [um $x] [um $lane_y]
    $lane setPlacementStatus FIRM
}

# STAGING BANKS
# Bank k sits under the channel between lanes 2k and 2k+1. Its four SRAMs stand in two pairs whose pin edges
# face each other across a 12 um channel that holds the pair's input and output registers; the pairs stand
# back to back. Bank and word come from the instance names (bank first, then word).
set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width [dbu [$sram_master getWidth]]
set sram_height [dbu [$sram_master getHeight]]
set pair_channel 12.0
set back_gap 2.0
set bank_width [expr {4 * $sram_width + 2 * $pair_channel + $back_gap}]
# The SRAM pins are M4 stubs on its side edge, so its y must put them on M4 tracks (0.048 um pitch) as well
# as on the rows, or the router finds no way into them (DRT-0073).
set sram_grid 2.16
set sram_y [expr {round(($margin + ($strip_height - $margin - $sram_height) / 2.0) / $sram_grid) * $sram_grid}]
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    lassign [regexp -all -inline {\d+} [$inst getName]] bank word
    if {$bank eq "" || $word eq "" || $bank > 3 || $word > 3 || [dict exists $placed $bank,$word]} {
        error "cannot tell bank and word of SRAM [$inst getName]"
    }
    dict set placed $bank,$word 1
    set west_lane [lindex $lanes [expr {2 * $bank}]]
    set east_lane [lindex $lanes [expr {2 * $bank + 1}]]
    set gap_west [dbu [[$west_lane getBBox] xMax]]
    set gap_east [dbu [[$east_lane getBBox] xMin]]
    set bank_x [expr {($gap_west + $gap_east - $bank_width) / 2.0}]
    # Words 0 and 2 are mirrored so that their pins face east, towards words 1 and 3.
    set offsets [list 0.0 [expr {$sram_width + $pair_channel}] \
        [expr {2 * $sram_width + $pair_channel + $back_gap}] [expr {3 * $sram_width + 2 * $pair_channel + $back_gap}]]
    # The pin column stands halfway between two M5 tracks (0.048 um pitch, 0.012 offset). With a track
    # through the pins, the router enters them by vias whose M4 lands 24 nm from the SRAM's own M4 supply
    # stripes and breaks corner spacing, about 300 violations per SRAM; halfway, the banks kept about 190
    # in all. Mirrored, the pins lie on the macro's east edge, 8.348 um from its origin.
    set pin_offset [expr {$word % 2 == 0 ? $sram_width - 0.012 : 0.012}]
    set x [expr {round(($bank_x + [lindex $offsets $word] + $pin_offset - 0.036) / 0.048) * 0.048 + 0.036 - $pin_offset}]
    $inst setOrient [expr {$word % 2 == 0 ? "MY" : "R0"}]
    $inst setLocation [um $x] [um $sram_y]
    $inst setPlacementStatus FIRM
}
if {[dict size $placed] != 16} {
    error "found [dict size $placed] staging SRAMs, expected 16"
}

# KEEP-OUTS AND TAPS
# Rows stop 1 um short of every macro. Each row piece gets a tap at both ends and every 25 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0

# PINS
# The mean x of the lane pins that a port's data reaches through at most four top cells, or empty.
proc lane_pin_x {bterm lane} {
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set frontier [list [$bterm getNet]]
    set seen {}
    set found {}
    for {set depth 0} {$depth < 5 && ![llength $found] && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]] || [llength [$net getITerms]] > 300} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
                    continue
                }
                if {$inst eq $lane} {
                    lappend found [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
                    continue
                }
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    if {($output ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    if {![llength $found]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$found] / [llength $found]}]
}

# Ports, already in order, spread over slots on two layers along one stretch of an edge.
proc spread_pins {names edge from to layers} {
    set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
    set slots {}
    foreach layer $layers {
        lassign [dict get $tracks $layer] offset track
        set step [expr {$track * ($layer in {M5 M4} ? 5 : 4)}]
        set first [expr {int(ceil(($from - $offset) / $step))}]
        for {set k $first} {$offset + $k * $step <= $to} {incr k} {
            lappend slots [list [expr {$offset + $k * $step}] $layer]
        }
    }
    set slots [lsort -real -index 0 $slots]
    set count [llength $names]
    if {$count > [llength $slots]} {
        error "$count pins do not fit between $from and $to um on the $edge edge"
    }
    set length 0.3
    set i 0
    foreach name $names {
        lassign [lindex $slots [expr {int($i * [llength $slots] / $count)}]] position layer
        incr i
        switch $edge {
            south { set location [list $position [expr {$length / 2}]]; set size [list 0.024 $length] }
            west  { set location [list [expr {$length / 2}] $position]; set size [list $length 0.024] }
        }
        if {$layer in {M6 M7}} {
            set size [lmap value $size {expr {$value == 0.024 ? 0.032 : $value}}]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    }
}

# DFI pins: at the north edge right above the lane's own pin, on the lane pin's layer and track.
foreach lane $lanes {
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        if {[$box yMax] < [um $lane_top]} {
            continue
        }
        set height [dbu [expr {[$box yMax] - [$box yMin]}]]
        foreach bterm [$net getBTerms] {
            set mpin [lindex [[$iterm getMTerm] getMPins] 0]
            set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
            place_pin -pin_name [$bterm getName] -layer [$layer getName] \
                -location [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {$die_height - $height / 2.0}]] \
                -pin_size [list [dbu [expr {[$box xMax] - [$box xMin]}]] $height]
        }
    }
}

# Controller links: under their own lane, in the order of the lane pins that their data comes from or goes to.
foreach lane $lanes n {0 1 2 3 4 5 6 7} {
    set lane_box [$lane getBBox]
    set center [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]
    set ranked {}
    foreach bterm [$block getBTerms] {
        if {![string match ctl${n}_* [$bterm getName]]} {
            continue
        }
        set x [lane_pin_x $bterm $lane]
        lappend ranked [list [expr {$x eq "" ? $center : $x}] [$bterm getName]]
    }
    set names [lmap entry [lsort -real -index 0 [lsort -dictionary -index 1 $ranked]] {lindex $entry 1}]
    spread_pins $names south [expr {[dbu [$lane_box xMin]] + 0.5}] [expr {[dbu [$lane_box xMax]] - 0.5}] {M5 M7}
}

# Scrub command port: the south edge west of lane 0.
set names {}
foreach bterm [$block getBTerms] {
    if {[string match scr_* [$bterm getName]]} {
        lappend names [$bterm getName]
    }
}
spread_pins [lsort -dictionary $names] south 0.5 [expr {[dbu [[[lindex $lanes 0] getBBox] xMin]] - 0.5}] {M5 M7}

# West edge: the core clock and reset at the corner beside the test clock, then control, AXI and status,
# then the scan chain ports beside the lane row.
set names {}
foreach pattern {clk_core rst_core_n scan_clk scan_mode scan_en scan_cap_en* axi_aw* axi_w* axi_b* axi_ar* axi_r* cfg_phase irq} {
    set group {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend group [$bterm getName]
        }
    }
    lappend names {*}[lsort -dictionary $group]
}
spread_pins $names west 0.5 [expr {$strip_height - 2.0}] {M4 M6}

# The top's own chain ports come first, nearest the strip where their chains run, then the lanes' ports.
set own_chains {}
set lane_chains {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
        continue
    }
    set on_lane 0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set on_lane 1
            }
        }
    }
    lappend [expr {$on_lane ? "lane_chains" : "own_chains"}] [$bterm getName]
}
set names [concat [lsort -dictionary $own_chains] [lsort -dictionary $lane_chains]]
spread_pins $names west [expr {$strip_height + 2.0}] [expr {$die_height - 2.0}] {M4 M6}

# Every port must now be placed.
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

# RESULT
write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
