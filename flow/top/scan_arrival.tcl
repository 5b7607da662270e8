# The mean scan_clk arrival at the top's registers, which the test constraints count the tester's window from,
# one corner a session on OpenRCX's extraction of the final layout.
set corner $::env(TOP_CORNER)
source flow/common/setup.tcl
read_liberty [string map [list _SS.lib _$corner.lib] $::env(TOP_LANE_LIB)]
read_liberty $lib_dir/fakeregfile_128x64.lib

set out $::env(TOP_OUT)
read_db $out/final.odb
read_spef $::env(TOP_RCX_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)

set report [open $out/reports/scan_arrival_$corner.rpt w]
puts $report "scan_clk mean_arrival_ps [format %.1f [mean_clock_arrival scan_clk]] corner $corner"
close $report
