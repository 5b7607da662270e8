# Words: output folder, SDC, lane Liberty (slow corner), lane LEF, floorplan DEF or "-", then the RTL files.
lassign $argv out_dir sdc lane_lib lane_lef floorplan_def
set sources [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
# The slow corner's cells come first, so the session's units are ps and fF. SLVT is offered because the
# strip's paths cross up to a lane width at 888.9 ps; its share is reported below and kept there by the flow.
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $lane_lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeregfile_128x64.lef $lane_lef]
# The floorplan's pins and macros give the wires their lengths.
if {$floorplan_def ne "-"} {
    read_def $floorplan_def
}

# CELLS
# Every flop must have a scan twin for the swap after the floorplan (DFFHQN to SDFH), so the Q-output,
# falling-edge, set/reset and latch cells are barred, and scan cells come only from the swap. Flops are RVT
# only, as the hold plan assumes. Clock gates come only from the RTL's wrappers.
set_dont_use {*DFFHQx4_* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *SDF* ICG* *xp33_* DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count 4

# DESIGN
read_rtl -top pinto_ecc -include rtl/common -ignore_assertions $sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design pinto_ecc

# Instantiated clock gates stay, also those whose enable is constant in one mode.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]
read_sdc -read_dir /opt/signoff $sdc

# BUILD
# A plan netlist, made only to draw the floorplan, is built at low effort.
set effort [expr {$floorplan_def eq "-" ? "low" : "high"}]
synthesize -effort $effort -stages $out_dir/stages
write_netlist -flat -paths $out_dir/synth.v

# REPORTS
report_results > $out_dir/reports/synth_results.rpt
report_cell_usage -flat > $out_dir/reports/synth_cells.rpt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.rpt
report_checks -path_count 40 -group_path_count 5 > $out_dir/reports/synth_paths.rpt
report_checks -path_count 200 -group_path_count 200 -format end > $out_dir/reports/synth_endpoints.rpt

# Own cells (macros apart), their area, flops by clock, and the SLVT share
set summary [open $out_dir/reports/synth_summary.rpt w]
foreach clock [all_clocks] {
    puts $summary [format "flops_%s %d" [get_name $clock] [llength [all_registers -cells -clock $clock]]]
}
set cells 0
set area 0.0
set slvt 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        continue
    }
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr slvt
    }
}
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "slvt_cells %d" $slvt]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
close $summary
