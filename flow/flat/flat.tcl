set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
source flow/flat/load.tcl

file mkdir $out
set channel [open_rows $out/${mode}_$corner.tsv [list top_netlist $::env(FLAT_TOP_SOURCE) \
    lane_netlist $::env(FLAT_LANE_SOURCE) top_spef $top_spef lane_spef $::env(FLAT_LANE_SPEF)]]
set paths_file $out/${mode}_$corner.paths.rpt
close [open $paths_file w]

row $channel spef top [expr {$top_spef ne ""}] 1 [expr {$top_spef ne "" ? $top_spef : "none"}]
foreach instance $::lane_instances {
    row $channel spef $instance 1 1 $::env(FLAT_LANE_SPEF)
}

# SLACK BY LEVEL
# Levels are the top (its registers and macros), each lane (its registers) and the block's ports.
total_rows $channel
set macros [macro_cells]
set levels [cells_by_level $macros]
set top_cells [dict get $levels top]
set lane_cells {}
foreach instance $::lane_instances {
    set lane_cells [concat $lane_cells [dict get $levels $instance]]
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

class_rows $channel top $top_cells $top_cells $paths_file
foreach instance $::lane_instances {
    set own [dict get $levels $instance]
    set others {}
    foreach other $::lane_instances {
        if {$other ne $instance} {
            set others [concat $others [dict get $levels $other]]
        }
    }
    class_rows $channel $instance $own $own $paths_file
    class_rows $channel top>$instance $top_cells $own $paths_file
    class_rows $channel $instance>top $own $top_cells $paths_file
    class_rows $channel $instance>lanes $own $others $paths_file
}
class_rows $channel ports>top $inputs $top_cells $paths_file
class_rows $channel top>ports $top_cells $outputs $paths_file
class_rows $channel ports>lanes $inputs $lane_cells $paths_file
class_rows $channel lanes>ports $lane_cells $outputs $paths_file

# CLOCKS
# The functional session also measures the trees. clk_dfi is measured from the top's clk_dfi port, so the
# top's short wire to the lane pin is counted in.
if {$mode eq "func"} {
    set arrivals [clock_arrivals $macros]
    arrival_rows $channel $arrivals
    macro_lead_rows $channel $macros $arrivals

    set core [dict get $arrivals clk_core]
    set top_core [dict get $core top]
    set top_mean [expr {[tcl::mathop::+ {*}[dict values $top_core]] / [dict size $top_core]}]
    set top_registers [lmap name [dict keys $top_core] { dict get $::cell_of $name }]
    foreach instance $::lane_instances {
        set lane_core [dict get $core $instance]
        set lane_mean [expr {[tcl::mathop::+ {*}[dict values $lane_core]] / [dict size $lane_core]}]
        row $channel mean_offset $instance [expr {$lane_mean - $top_mean}] [dict size $lane_core] \
            "lane mean less top mean"
        set lane_registers [lmap name [dict keys $lane_core] { dict get $::cell_of $name }]
        lassign [level_skew [dict merge $top_core $lane_core] $top_registers $lane_registers] skew count pair
        row $channel skew_levels $instance [expr {$count ? $skew : "none"}] $count $pair
    }
}
close $channel
