set corners {SS FF}
source flow/common/corners.tcl
source [file dirname [info script]]/macro_corners.tcl
source flow/common/checks.tcl
source flow/common/clock_build.tcl
source flow/common/added_cells.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/added_cells.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_trunk.tcl
set out $::env(TOP_OUT)
read_db $out/6_detail_place.odb
read_sdc $::env(TOP_SDC)
source flow/common/parasitics.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# The trunk is routed on M6 and M7 at double width and spacing. The placed estimate takes M7's values for
# clock wires here, and the global route stage balances the taps again on the routed layers.
set_wire_rc -clock -layer M7
create_ndr -name clock_trunk -width *2 -spacing *2

# Logic may use SLVT, as in placement; flops stay RVT.
unset_dont_use [get_lib_cells *_SL]
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL *xp33_*}

# PORT BUFFERS
# Every switching port meets a buffer; the DFI ports' buffers stand in the rows between the lanes and the north
# edge. The mode inputs are under case analysis, which buffer_ports passes over, so they get theirs by hand, as
# does any other input that still drives a single pin that is not a buffer's (buffer_ports passed over
# scan_in[128] in run T24). The port buffer is a plain buffer: left to choose, buffer_ports took the delay cell
# HB1xp67, 139 ps at SS on every controller input (run T28).
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port {scan_mode scan_en} {
    insert_buffer -net $port -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set clock_ports {clk_core scan_clk clk_dfi0 clk_dfi1 clk_dfi2 clk_dfi3 clk_dfi4 clk_dfi5 clk_dfi6 clk_dfi7}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
        continue
    }
    set name [$bterm getName]
    puts "port buffer by hand: $name"
    set load [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == input"]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load -buffer_name port_buffer -net_name port_buffered
}
# Timing repair removes buffers that it finds needless, and in run T28 it left scan_in[128] with none: each
# port's own net is dont_touch from here on, so that its buffer stays (it may still be resized).
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    $net setDoNotTouch 1
    incr port_nets
}
puts "port nets kept: $port_nets"

# SRAM CLOCKS
# Off the clock while the trees are built, so that the builder does not give the SRAMs a tree of their own.
# They are hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend srams $inst
        foreach pin {rclk wclk} {
            [$inst findITerm $pin] disconnect
        }
    }
}

# LEAVES
# As in the lane: each clock gate is copied beside every group of up to 16 of its registers within 70 um,
# and the ungated registers get leaf buffers in groups of the same size. Clock cells are SLVT, as in the
# lane: the region trees came out about 85 ps earlier at SS than in LVT.
set_dont_use {ICG*_R ICG*_L}
set leaf_size 16
set leaf_span [ord::microns_to_dbu 70]
set top_root [[[$block findInst u_core_clock_gate.u_icg] findITerm GCLK] getNet]
set cfg_root [[[$block findInst u_cfg_clock_gate.u_icg] findITerm GCLK] getNet]
puts "clock tree: clk_top [clock_leaves $top_root clk_top ICGx5_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL $leaf_size $leaf_span]"
puts "clock tree: clk_cfg [clock_leaves $cfg_root clk_cfg ICGx5_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL $leaf_size $leaf_span]"
foreach name {u_core_clock_mux.u_select u_core_clock_gate.u_icg u_cfg_clock_gate.u_icg} master {AO22x2 ICGx8DC ICGx8DC} {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster ${master}_ASAP7_75t_SL]
}

# TRUNK
# clk_core enters at the southwest corner and the lanes stand in one row. The trunk runs from the root
# multiplexer up to the seam under the lanes and east to the middle of the row, and splits there in two,
# then in four and in eight, so that every lane pin lies the same length of trunk from the root. Under each
# lane the last node feeds the lane pin through a tap buffer and the region of the strip below the lane
# through a copy of the core clock gate.
set lanes {}
foreach n {0 1 2 3 4 5 6 7} {
    lappend lanes [$block findInst u_lane$n]
}
set seam [ord::dbu_to_microns [[[lindex $lanes 0] getBBox] yMin]]
set pin_xs [lane_pin_xs]
set trunk_y [expr {$seam - 2.0}]
set trunk_step 150.0
set trunk_master BUFx16f_ASAP7_75t_SL
set eighths [lmap {west east} $pin_xs { expr {($west + $east) / 2.0} }]
set quarters [lmap {west east} $eighths { expr {($west + $east) / 2.0} }]
set middle_x [expr {([lindex $quarters 0] + [lindex $quarters 1]) / 2.0}]

set mux [$block findInst u_core_clock_mux.u_select]
set root_net [[$mux findITerm Y] getNet]
set mux_point [lmap value [$mux getLocation] { ord::dbu_to_microns $value }]
# The root multiplexer drives only a strong buffer beside it. Left to drive the first 150 um of trunk, it
# took 107 ps at SS with a 203 ps slew.
lassign $mux_point mux_x mux_y
set mux_buffer [trunk_buffer trunk_mux_buffer BUFx24_ASAP7_75t_SL $root_net [expr {$mux_x + 2.0}] $mux_y]
set middle [lindex [trunk_path [trunk_output $mux_buffer] trunk_root $trunk_master $mux_point [list $middle_x $trunk_y] $trunk_step] end]
set quarter_nodes {}
foreach x $quarters side {west east} {
    set path [trunk_path [trunk_output $middle] trunk_$side $trunk_master [list $middle_x $trunk_y] [list $x $trunk_y] $trunk_step]
    lappend quarter_nodes [lindex $path end]
}
set eighth_nodes {}
foreach x $eighths pair {0 1 2 3} {
    set parent [lindex $quarter_nodes [expr {$pair / 2}]]
    set from [list [lindex $quarters [expr {$pair / 2}]] $trunk_y]
    set path [trunk_path [trunk_output $parent] trunk_pair$pair $trunk_master $from [list $x $trunk_y] $trunk_step]
    lappend eighth_nodes [lindex $path end]
}

foreach lane $lanes x $pin_xs n {0 1 2 3 4 5 6 7} {
    set parent [lindex $eighth_nodes [expr {$n / 2}]]
    set tap [trunk_buffer lane_tap_$n BUFx12f_ASAP7_75t_SL [trunk_output $parent] $x [expr {$seam - 1.2}]]
    [$lane findITerm clk_core] disconnect
    [$lane findITerm clk_core] connect [trunk_output $tap]
}

# Region n of the strip reaches halfway to the next lane pin on either side, and to the block's edge at
# either end. Its gate copy stands in the middle of the strip, and every leaf of the core tree joins the
# region that it stands in. The original gate is then left without loads and removed.
set core_gate [$block findInst u_core_clock_gate.u_icg]
set strip_middle [expr {$seam / 2.0}]
set region_nets {}
foreach x $pin_xs n {0 1 2 3 4 5 6 7} {
    set parent [lindex $eighth_nodes [expr {$n / 2}]]
    set gate [odb::dbInst_create $block [$core_gate getMaster] core_gate_tap_$n]
    foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$core_gate findITerm $pin] getNet]
    }
    [$gate findITerm CLK] connect [trunk_output $parent]
    set net [clock_new_net region_clock_$n]
    [$gate findITerm GCLK] connect $net
    clock_place $gate [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $strip_middle]]
    lappend region_nets $net
}
set bounds [region_bounds]
foreach iterm [clock_sinks $top_root] {
    set x [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 0]]
    set region 0
    foreach bound $bounds {
        if {$x >= $bound} {
            incr region
        }
    }
    $iterm disconnect
    $iterm connect [lindex $region_nets $region]
}
set enable_net [[$core_gate findITerm ENA] getNet]
odb::dbInst_destroy $core_gate
odb::dbNet_destroy $top_root

# The gate copies' enable is constant in function, so repair leaves it alone: it gets a buffer tree of its
# own across the strip.
puts "clock tree: core gate enable [fanout_tree $enable_net core_gate_enable BUFx4f_ASAP7_75t_R {{1 20} {2 300} {2 600}}]"

# SCAN ENABLE AND MODE
# Rebuilt over the gate copies, as in the lane.
foreach port {scan_en scan_mode} {
    set port_buffer [[lindex [clock_sinks [[$block findBTerm $port] getNet]] 0] getInst]
    set net [[$port_buffer findITerm Y] getNet]
    puts "clock tree: $port [fanout_tree $net ${port}_tree BUFx4f_ASAP7_75t_R {{24 50} {12 80} {8 120} {8 240}}]"
}

# Repair keeps away from the trunk, which is routed at double width and spacing.
set trunk_cells [get_cells {trunk_* lane_tap_* core_gate_tap_*}]
set_dont_touch $trunk_cells
foreach cell $trunk_cells {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {![string match region_clock_* [get_full_name $net]]} {
        assign_ndr -ndr clock_trunk -net [get_full_name $net]
    }
}
assign_ndr -ndr clock_trunk -net [$root_net getName]
hold_nets_to_layers M6-M7 [get_nets [trunk_nets]]
detailed_placement
estimate_parasitics -placement

# REGION TREES
build_clock_nets [concat [lmap net $region_nets { $net getName }] [$cfg_root getName]] \
    -max_skew 30 -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
report_cts -out_file $out/reports/7_clock_tree_cts.rpt
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_top_clocks 7_clock_tree_built $out/reports/7_clock_tree_built_clocks.rpt $bounds

# BALANCE
# Port budgets count from the mean arrival at the registers, and a lane's registers follow its pin by the
# lane's own tree. The top's flops are therefore balanced to the mean of the lanes' registers, not to the
# lane pins.
set pad_master BUFx4_ASAP7_75t_L
set estimate_mode -placement

# The clk_cfg gate takes the trunk node that leaves its tree nearest the aim, through a feed buffer
# beside it.
set flops [top_flop_pins]
set lane_pin [tcl::mathfunc::max {*}[lmap n {0 1 2 3 4 5 6 7} { pin_arrival u_lane$n/clk_core }]]
set target [tcl::mathfunc::max {*}[region_means [dict get $flops clk_core] $bounds] [expr {$lane_pin + [lane_tree_delay]}]]
set cfg_gate [$block findInst u_cfg_clock_gate.u_icg]
set cfg_depth [expr {[mean [pin_arrivals [lmap entry [dict get $flops clk_cfg] { lindex $entry 1 }]]] \
    - [pin_arrival u_cfg_clock_gate.u_icg/CLK]}]
set best ""
foreach cell [get_cells trunk_*] {
    set arrival [pin_arrival [get_full_name $cell]/Y]
    if {$arrival + $cfg_depth < $target && ($best eq "" || $arrival > [lindex $best 1])} {
        set best [list [get_full_name $cell] $arrival]
    }
}
lassign [$cfg_gate getLocation] x y
set feed [trunk_buffer cfg_feed BUFx12f_ASAP7_75t_SL [trunk_output [$block findInst [lindex $best 0]]] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + [ord::microns_to_dbu 0.54]}]]]
[$cfg_gate findITerm CLK] disconnect
[$cfg_gate findITerm CLK] connect [trunk_output $feed]
set_dont_touch [get_cells cfg_feed]
estimate_parasitics -placement
puts "clock tree: clk_cfg gate fed from [lindex $best 0]"
balance_taps $pad_master

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock pin loads 25 fF, so each SRAM gets a buffer of its own beside its pins, fed from the net
# above the nearest ungated leaf buffer, which puts it level with the registers. The buffer then moves one
# level up the tree wherever the SRAM still leads every input register by at most 40 ps, since a lead
# helps its 50 ps hold.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clk_top_leaf_* [$inst getName]]} {
        lappend leaves $inst
    }
}
set sram_buffers {}
set buffer_of {}
set index 0
foreach sram $srams {
    set box [[$sram findITerm rclk] getBBox]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set side [expr {[$box xMin] > [[$sram getBBox] xCenter] ? 1.5 : -1.5}]
    set buffer [trunk_buffer sram_clock_$index BUFx16f_ASAP7_75t_SL [[$best findITerm A] getNet] \
        [expr {[ord::dbu_to_microns [$box xMin]] + $side}] [ord::dbu_to_microns [$box yMin]]]
    foreach pin {rclk wclk} {
        [$sram findITerm $pin] connect [trunk_output $buffer]
    }
    lappend sram_buffers $buffer
    dict set buffer_of [string map {\\ {}} [$sram getName]] $buffer
    incr index
}
detailed_placement
estimate_parasitics -placement
set leaf_net {}
foreach buffer $sram_buffers {
    set net [[$buffer findITerm A] getNet]
    dict set leaf_net [$buffer getName] $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [[[$iterm getInst] findITerm A] getNet]
        }
    }
}
estimate_parasitics -placement
set moved 0
foreach line [sram_leads] {
    set buffer [dict get $buffer_of [string map {\\ {}} [lindex $line 0]]]
    set net [dict get $leaf_net [$buffer getName]]
    if {[llength $line] < 4 || [lindex $line 2] > 40.0} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
    } elseif {[[$buffer findITerm A] getNet] ne $net} {
        incr moved
    }
}
estimate_parasitics -placement
puts "clock tree: [llength $sram_buffers] SRAM buffers, $moved of them a level above the leaves"
set_dont_touch [get_cells sram_clock_*]
report_top_clocks 7_clock_tree_balanced $out/reports/7_clock_tree_balanced_clocks.rpt $bounds
report_sram_leads 7_clock_tree_balanced $out/reports/7_clock_tree_balanced_sram.rpt

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival at the port registers, so the constraints are read again over
# the finished tree.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew -include_internal_latency > $out/reports/7_clock_tree_skew.rpt
report_top_stage 7_clock_tree_before_repair $out/reports/7_clock_tree_before_repair.rpt

# REPAIR
set_max_fanout 24 [current_design]
repair_design
repair_timing -setup

# Hold at both corners with a small margin, and every cell that this step adds is counted.
set before [cell_names]
repair_timing -hold -hold_margin 5
report_top_added_cells 7_clock_tree_hold $before $out/reports/7_clock_tree_hold.rpt

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
estimate_parasitics -placement
check_supplies {VDD VSS}
report_top_stage 7_clock_tree $out/reports/7_clock_tree.rpt
report_hold_corners 7_clock_tree $out/reports/7_clock_tree_hold_corners.rpt
report_top_clocks 7_clock_tree $out/reports/7_clock_tree_clocks.rpt $bounds
report_sram_leads 7_clock_tree $out/reports/7_clock_tree_sram.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/reports/7_clock_tree_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/reports/7_clock_tree_hold_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $out/reports/7_clock_tree_endpoints.rpt
report_checks -path_delay min -group_path_count 200 -format end > $out/reports/7_clock_tree_hold_endpoints.rpt

write_db $out/7_clock_tree.odb
write_def $out/7_clock_tree.def
write_verilog $out/7_clock_tree.v
