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
