# One corner per session, or every view would carry the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
source flow/common/setup.tcl
set out $::env(LANE_OUT)
read_db $::env(VIEW_DB)

# A routed lane is timed over its built clock tree on extracted wires, a placed one with ideal clocks on the
# placement estimate.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed
read_sdc $::env(VIEW_SDC)
source flow/common/parasitics.tcl
if {$routed} {
    extract_wires $platform/rcx_patterns.rules
    read_sdc $::env(VIEW_SDC)
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ecc_lane_$corner -cell_name ecc_lane $out/views/ecc_lane_$corner.lib
