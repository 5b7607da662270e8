set corners {SS FF}
source flow/common/corners.tcl
source [file dirname [info script]]/macro_corners.tcl
source flow/common/checks.tcl
source flow/common/added_cells.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/added_cells.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_trunk.tcl
source [file dirname [info script]]/trim_hold.tcl
set out $::env(TOP_OUT)
read_db $out/9_hold.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source flow/common/parasitics.tcl
unset_dont_use [get_lib_cells *_SL]
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL *xp33_* ICG*_R ICG*_L}
set block [ord::get_db_block]

# SETUP ON THE ROUTED HOLD ECO
# The hold ECO keeps a 10 ps setup margin on its own estimate of the wires it adds, and routing them takes more:
# in run T29 a hold buffer for one of a port register pair cost the other register 98 ps at SS, where the
# repair had allowed for less than 88, and setup ended at -9.9 ps on 29 endpoints with hold at FF up to 46 ps
# in hand on the same paths. This stage reads OpenRCX's extraction of the routed hold ECO, delays the clock of
# the SRAMs that lead their input registers by too much and of one register (below), repairs hold and then setup
# to a 10 ps margin by resizing, with 3 ps of hold margin, and then steps down the delay cells on the paths
# still below that margin (trim_hold.tcl); no cell is moved but those added or resized, and changed nets are
# routed again, as in the hold ECO.
read_spef $::env(TOP_RCX_SPEF)
read_sdc $::env(TOP_SDC)
report_top_stage 9_setup_before_repair $out/reports/9_setup_before_repair.rpt
report_hold_corners 9_setup_before_repair $out/reports/9_setup_before_repair_hold_corners.rpt

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# USEFUL SKEW
# scr_req_ready's register stands by its port at the west end and takes lane 7's busy status across about 880 um
# of the die, after lane 7's own 470 ps from clock to output at SS. In run T30 it was the one endpoint left
# (-0.01 ps), while the paths that it launches had 126 ps of setup and 10 ps of hold slack, and the paths into
# it 175 ps of hold slack. Its clock pin gets one buffer, which clocks it about 15 ps later at SS.
insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins {u_scrub_control.scr_req_ready$_DFF_P_/CLK}] \
    -buffer_name useful_skew_scr_req_ready -net_name useful_skew_scr_req_ready_clock

# SRAM CLOCK LEAD
# The clock tree stage hangs each SRAM's clock buffer a level above the leaves where the placed estimate gives
# it a lead of at most 40 ps over its input registers, and routing adds to that: in run T31 the first SRAM of
# bank 0 led its registers by up to 53.1 ps at SS on OpenRCX (flat clock report). Each SRAM that leads by more
# than 36 ps here gets one buffer in front of its two clock pins, and hold repair then mends what the later
# clock costs at its inputs, which need 50 ps of hold, keeping the setup margin.
# Each buffer is a BUFx12f, which keeps the SRAM clock pins well under the 60 ps clock slew limit at TT. In run
# T32 a BUFx4f drove each pair of pins in 70.6 to 71.2 ps at TT (make top-port-clocks) and delayed the SRAM by
# 50 to 60 ps, where 15 to 20 were looked for, and hold repair then added 766 buffers, most at those SRAMs'
# inputs; with BUFx12f the pins switch in at most 31.1 ps (run T33). The stage's own estimate of the new nets
# cannot choose the size: it read 53 to 55 ps at SS for every size from BUFx4f to BUFx12f.
set lead_buffers 0
foreach line [sram_leads] {
    if {[llength $line] < 4 || [lindex $line 2] <= 36.0} {
        continue
    }
    incr lead_buffers
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins [lindex $line 0]/?clk] \
        -buffer_name sram_lead_$lead_buffers -net_name sram_lead_${lead_buffers}_clock
    puts [format "SRAM clock lead: %s led by %.1f ps" [lindex $line 0] [lindex $line 2]]
}
puts "SRAM clock lead: $lead_buffers SRAM clocks delayed by a buffer"
report_sram_leads 9_setup_sram_lead $out/reports/9_setup_sram.rpt
repair_in_place -hold -hold_margin 3 -setup_margin 10

repair_in_place -setup -setup_margin 10 -hold_margin 3
# The repair leaves the delay cells of the port registers' hold fixes alone (run T29: +0.04 ps after it, with
# 28 to 42 ps of hold slack at FF on the same paths), so they are trimmed to keep 10 ps of hold slack.
trim_hold_delay 10 10
detailed_placement

# Every net on a cell that is new, resized or moved loses its wires and is routed again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && \
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "setup ECO: $changed cells new, resized or moved; [dict size $touched] nets to route again"
report_top_added_cells 9_setup_repair $before $out/reports/9_setup_added.rpt
global_connect
global_route -end_incremental

# Eight threads whatever the caller gives, as in the routing stages.
set_thread_count 8
detailed_route -output_drc $out/reports/9_setup_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
finish_detailed_route

write_db $out/9_setup.odb
write_def $out/9_setup.def

# CHECKS
check_placement
check_supplies {VDD VSS}
check_antennas -report_file $out/reports/9_setup_antennas.rpt
check_routed_layout $out/reports/9_setup_check.rpt
