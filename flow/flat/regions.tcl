set mode func
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
source flow/flat/load.tcl

# REGION OF EACH REGISTER
# The top's clk_core registers hang below one of the eight gate copies on the trunk (core_gate_tap_N). Each
# register is traced up its clock net, through buffers and gates, to the copy that feeds it.
set block [ord::get_db_block]
set region_of_net {}
proc region_of {net} {
    set path {}
    for {set depth 0} {$depth < 40} {incr depth} {
        set name [$net getName]
        if {[dict exists $::region_of_net $name]} {
            set region [dict get $::region_of_net $name]
            break
        }
        lappend path $name
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "regions: clock net $name has no driver"
        }
        set inst [$driver getInst]
        if {[regexp {^core_gate_tap_(\d+)$} [$inst getName] -> region]} {
            break
        }
        set input ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            error "regions: [$inst getName] ([[$inst getMaster] getName]) on clock net $name has no clock input"
        }
        set net [$input getNet]
    }
    if {![info exists region]} {
        error "regions: no gate copy within 40 levels above [lindex $path 0]"
    }
    foreach name $path {
        dict set ::region_of_net $name $region
    }
    return $region
}

set arrivals [dict get [clock_arrivals [macro_cells]] clk_core top]
set members {}
dict for {name ps} $arrivals {
    set inst [sta::sta_to_db_inst [dict get $::cell_of $name]]
    set clock_pin [lindex [get_pins -of_objects [dict get $::cell_of $name] -filter "is_register_clock == 1"] 0]
    set net [[$inst findITerm [get_property $clock_pin lib_pin_name]] getNet]
    dict lappend members [region_of $net] [list $ps $name]
}

# ROWS
# One row a region: pads on its gate copy, registers, and the earliest, mean and latest arrival at SS.
set pads {}
foreach inst [$block getInsts] {
    if {[regexp {^core_gate_tap_(\d+)_pad\d+$} [$inst getName] -> region]} {
        dict incr pads $region
    }
}
file mkdir $out
set channel [open $out/regions_$corner.tsv w]
puts $channel [join {region pads registers earliest_ps mean_ps latest_ps earliest latest} \t]
set all {}
foreach region [lsort -integer [dict keys $members]] {
    set sorted [lsort -real -index 0 [dict get $members $region]]
    set values [lmap entry $sorted { lindex $entry 0 }]
    set all [concat $all $values]
    set count [expr {[dict exists $pads $region] ? [dict get $pads $region] : 0}]
    puts $channel [join [list $region $count [llength $values] [format %.1f [lindex $values 0]] \
        [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] [format %.1f [lindex $values end]] \
        [lindex $sorted 0 1] [lindex $sorted end 1]] \t]
}
if {[llength $all] != [dict size $arrivals]} {
    error "regions: [llength $all] registers placed in regions of [dict size $arrivals]"
}
set all [lsort -real $all]
puts $channel [join [list all - [llength $all] [format %.1f [lindex $all 0]] \
    [format %.1f [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]] [format %.1f [lindex $all end]] - -] \t]
close $channel
