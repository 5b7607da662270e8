source flow/common/setup.tcl
set out $::env(LANE_OUT)
read_verilog $::env(LANE_NETLIST)
link_design ecc_lane
read_sdc $::env(LANE_SDC)
source flow/common/parasitics.tcl

# OUTLINE
# Area after the scan swap (each flop at its scan twin's area) at 58% of the core, 2 wide to 3 tall.
set utilization 0.58
set aspect 1.5
set margin 1.08
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    regsub {^DFFHQNx([123])_} [$master getName] {SDFHx\1_} scan_name
    set scan_master [[ord::get_db] findMaster $scan_name]
    if {$scan_master ne "NULL"} {
        set master $scan_master
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set site_width 0.054
set row_height 0.270
set core_width [expr {$site_width * ceil(sqrt($cell_area / $utilization / $aspect) / $site_width)}]
set core_height [expr {$row_height * ceil($core_width * $aspect / $row_height)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
# A lane owns M1 to M5; M1 carries the cell pins and rails, so signal routing starts on M2.
set_routing_layers -signal M2-M5 -clock M4-M5

# PINS
# Vertical pins on M5 and M3 in turn, spread evenly over a stretch of the edge in the listed order.
set track(M5) {0.012 0.048}
set track(M3) {0.009 0.036}
proc place_pin_row {names y x_from x_to} {
    global track
    set count [llength $names]
    set step [expr {($x_to - $x_from) / max(1, $count)}]
    set index 0
    foreach name $names {
        set layer [expr {$index % 2 ? "M3" : "M5"}]
        lassign $track($layer) offset pitch
        set x [expr {$x_from + ($index + 0.5) * $step}]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# North edge, west to east: bytes 0 to 7, the DFI clock and controls in the middle, then bytes 8 to 15.
# Each byte holds its read data bits, its write data bits and its mask bit, so one byte of the PHY stays together.
set north_west {}
set north_east {}
for {set byte 0} {$byte < 16} {incr byte} {
    set group {}
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
        lappend group "dfi_rddata\[$bit\]" "dfi_wrdata\[$bit\]"
    }
    lappend group "dfi_wrdata_mask\[$byte\]"
    if {$byte < 8} {
        lappend north_west {*}$group
    } else {
        lappend north_east {*}$group
    }
}
set north_middle {dfi_rddata_valid dfi_wrcmd clk_dfi rst_dfi_n dfi_wrdata_en}
set middle [expr {$die_width / 2}]
set gap 0.6
place_pin_row $north_west $die_height $margin [expr {$middle - $gap}]
place_pin_row $north_middle $die_height [expr {$middle - $gap}] [expr {$middle + $gap}]
place_pin_row $north_east $die_height [expr {$middle + $gap}] [expr {$die_width - $margin}]

# South edge, west to east: test, configuration, status and events, line data bits 0 to 127 with the write
# and read bits of each position side by side, the core clock and reset in the middle, line data bits 128
# to 255, then the request, response and command controls. The top's pins under each lane follow this order.
set south_west [list scan_mode scan_en {*}[bits scan_cap_en 2]]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend south_west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_west {*}[bits cfg_check_base 34] {*}[bits cfg_wrlat 4] {*}[bits cfg_drain 10] cfg_ready cfg_clean
lappend south_west sts_clean_done sts_busy sts_dfi_reset
lappend south_west evt_valid {*}[bits evt_ce_words 3] {*}[bits evt_ue_words 3] {*}[bits evt_word 2] \
    {*}[bits evt_syndrome 8] {*}[bits evt_addr 34]
set south_east {}
for {set bit 0} {$bit < 256} {incr bit} {
    if {$bit < 128} {
        lappend south_west "req_data\[$bit\]" "rsp_data\[$bit\]"
    } else {
        lappend south_east "req_data\[$bit\]" "rsp_data\[$bit\]"
    }
}
lappend south_east req_valid req_ready {*}[bits req_kind 3] {*}[bits req_addr 34] {*}[bits req_wmask 4] {*}[bits req_tag 6]
lappend south_east rsp_valid rsp_ready {*}[bits rsp_kind 2] {*}[bits rsp_addr 34] {*}[bits rsp_status 2] {*}[bits rsp_tag 6]
lappend south_east cmd_valid cmd_ready cmd_write cmd_check {*}[bits cmd_addr 34]
set south_middle {clk_core rst_core_n}
place_pin_row $south_west 0 $margin [expr {$middle - $gap}]
place_pin_row $south_middle 0 [expr {$middle - $gap}] [expr {$middle + $gap}]
place_pin_row $south_east 0 [expr {$middle + $gap}] [expr {$die_width - $margin}]

# Every port must have been named above
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports left without a place: $unplaced"
}

# WELL TAPS
# A tap every 25 um in each row keeps every cell well inside the kit's 30 um rule.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
