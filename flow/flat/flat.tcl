set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/flat/measure.tcl

# NETLISTS
# Every lane is its own routed netlist, and the SRAMs stay macros by their Liberty view.
read_lef $platform/lef/fakeregfile_128x64.lef
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier pinto_ecc

# Linking gives every lane after the first a module of its own name, such as ecc_lane_u_lane3.
set ::home_level top
set ::lane_instances {}
foreach instance [[ord::get_db_block] getModInsts] {
    if {[regexp {^ecc_lane(_|$)} [[$instance getMaster] getName]]} {
        lappend ::lane_instances [$instance getName]
    }
}
set ::lane_instances [lsort -dictionary $::lane_instances]
if {![llength $::lane_instances]} {
    error "flat: no instance of ecc_lane in $::env(FLAT_TOP_NETLIST)"
}

# PARASITICS
# The top's extraction ends at the lane pins and each lane's starts there, so the two join on every net that
# crosses. Without the top's file the lanes' pin nets lose their wire from the pin inward.
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef ne ""} {
    read_spef $top_spef
}
foreach instance $::lane_instances {
    read_spef -path $instance $::env(FLAT_LANE_SPEF)
}

# CONSTRAINTS
# Read after the parasitics, so that the port budgets count from the extracted tree. The budgets count from the
# mean clock arrival at the top's own registers, as when the top is timed with the lanes as macros, so the
# lanes' registers are kept out of all_registers while the top's constraints are read. The DFI clocks reach no
# register of the top, so their port budgets count from the clock edge at the port, as in the top's sign-off,
# and the top's delay cells on the DFI inputs are timed against that same reference.
proc read_sdc_top_registers {file} {
    rename ::all_registers ::all_registers_flat
    proc ::all_registers {args} {
        set all [::all_registers_flat {*}$args]
        set own {}
        foreach object $all {
            if {[level_of [get_full_name $object]] eq $::home_level} {
                lappend own $object
            }
        }
        return $own
    }
    set failed [catch {read_sdc $file} message]
    rename ::all_registers {}
    rename ::all_registers_flat ::all_registers
    if {$failed} {
        error "flat: $file did not read: $message"
    }
}

set ::clock_tree_built 1
read_sdc_top_registers $::env(FLAT_SDC)
read_sdc_strict $::env(FLAT_LANE_SDC)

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
