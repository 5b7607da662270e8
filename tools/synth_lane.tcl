lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Slow corner only. RVT first so that it sets the units; SLVT joins only when SYNTH_SLVT=1.
set vts {RVT LVT}
if {[info exists ::env(SYNTH_SLVT)] && $::env(SYNTH_SLVT)} {
    lappend vts SLVT
}
foreach vt $vts {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_lef [list $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef]

# Every flop must have a scan twin for the swap after floorplan: DFFHQNx1-3 go to SDFHx1-3.
# DFFHQx4 and the falling-edge, set/reset and latch cells have none. Scan cells come only from the swap.
set_dont_use {*DFFHQx4_* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count 4

# DESIGN
read_rtl -top ecc_lane -include rtl/common $rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
link_design ecc_lane

# Root clock gates are instantiated and must survive even when an enable is constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

report_results > $out_dir/reports/synth_results.rpt
report_cell_usage -flat > $out_dir/reports/synth_cells.rpt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.rpt
report_checks -path_count 20 -group_path_count 20 -format end > $out_dir/reports/synth_endpoints.rpt
report_checks -path_count 5 > $out_dir/reports/synth_paths.rpt
report_self_check > $out_dir/reports/synth_self_check.rpt

# Cell count and SLVT share
set summary [open $out_dir/reports/synth_summary.rpt w]
set cells [get_cells *]
set slvt 0
set area 0.0
foreach cell $cells {
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr slvt
    }
    set area [expr {$area + [get_property $cell area]}]
}
puts $summary [format "cells %d" [llength $cells]]
puts $summary [format "registers %d" [llength [all_registers -cells]]]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "slvt_cells %d" $slvt]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max(1, [llength $cells])}]]
close $summary
