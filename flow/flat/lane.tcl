set mode func
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/flat/measure.tcl
read_db $::env(FLAT_LANE_DB)
read_spef $::env(FLAT_LANE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

set ::lane_instances {}
set ::home_level [[ord::get_db_block] getName]
file mkdir $out
set channel [open_rows $out/${mode}_$corner.tsv [list lane_db $::env(FLAT_LANE_DB) lane_spef $::env(FLAT_LANE_SPEF)]]
set paths $out/${mode}_$corner.paths.rpt
close [open $paths w]

# SLACK
total_rows $channel
set registers [dict get [cells_by_level {}] $::home_level]
class_rows $channel $::home_level $registers $registers $paths

# CLOCKS
arrival_rows $channel [clock_arrivals {}]
close $channel
