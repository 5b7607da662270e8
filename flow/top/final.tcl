set corners {SS FF}
source flow/common/corners.tcl
source [file dirname [info script]]/macro_corners.tcl
source flow/common/checks.tcl
source flow/common/added_cells.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/added_cells.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_trunk.tcl
set out $::env(TOP_OUT)
read_db $out/9_route_fix.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source flow/common/parasitics.tcl

# FILL
# Plain fillers of each threshold voltage in every gap of every row. Decap cells are left out, because added
# after routing their shapes can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# TIMING ON EXTRACTED WIRES
# The constraints are read again over the extracted wires, as sign-off reads them.
extract_wires $platform/rcx_patterns.rules
read_sdc $::env(TOP_SDC)
write_spef $out/final.spef
report_top_stage final $out/reports/final.rpt
report_hold_corners final $out/reports/final_hold_corners.rpt
report_top_added_cells final {} $out/reports/final_cells.rpt
report_hold_causes final $out/reports/final_hold_causes.rpt

# The stage report counts the fillers among the cells, so the SLVT share is taken again without them.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set channel [open $out/reports/final_slvt.rpt w]
puts $channel [format "final cells %d slvt %d slvt_pct %.1f" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $channel
report_top_clocks final $out/reports/final_clocks.rpt [region_bounds]
report_sram_leads final $out/reports/final_sram.rpt
report_clock_skew -include_internal_latency > $out/reports/final_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/reports/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/reports/final_hold_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $out/reports/final_endpoints.rpt
report_checks -path_delay min -group_path_count 200 -format end > $out/reports/final_hold_endpoints.rpt
report_checks -path_delay max -to [get_ports -filter "direction == output" {ctl* scr_*}] -group_path_count 10000 \
    -endpoint_path_count 1 -format end > $out/reports/final_output_ports.rpt
report_checks -path_delay max -from [get_ports -filter "direction == input" {ctl* scr_*}] -group_path_count 10000 \
    -endpoint_path_count 1 -format end > $out/reports/final_input_ports.rpt

# WORST PATHS BY CLASS
# Setup and hold of the worst path in each class, in ps: between the top and the lanes, into and out of the
# SRAMs, on clk_cfg and on the DFI clocks. The scan paths are timed in the shift mode by shift_timing.tcl.
proc worst_slack {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    expr {$worst eq "" ? "none" : [format %.1f $worst]}
}
set lanes [get_cells u_lane*]
set srams [get_cells *u_macro]
set classes [list \
    top_to_lane [list -to $lanes] lane_to_top [list -from $lanes] \
    into_sram [list -to $srams] out_of_sram [list -from $srams] \
    clk_cfg [list -to [get_clocks clk_cfg]] \
    dfi [list -to [get_clocks clk_dfi*]]]
set channel [open $out/reports/final_classes.rpt w]
foreach {name filter} $classes {
    puts $channel [format "final func %s setup_ps %s hold_ps %s" $name [worst_slack max {*}$filter] [worst_slack min {*}$filter]]
}
close $channel
