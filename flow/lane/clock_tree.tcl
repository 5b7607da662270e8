set corners {SS FF}
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/clock_build.tcl
source flow/common/added_cells.tcl
set out $::env(LANE_OUT)
read_db $out/6_detail_place.odb
read_sdc $::env(LANE_SDC)
source flow/common/parasitics.tcl
set block [ord::get_db_block]

# PORT BUFFERS
# Every switching port meets a buffer and nothing else. The mode inputs are under case analysis, which
# buffer_ports passes over, so they get theirs by hand. It also passed over the DFI reset in run L16, whose pin
# feeds the first stages of synchronizers on both clocks. Its buffer is kept from the timing repair, which
# removed it in L17 where nothing held it.
buffer_ports -inputs -outputs
foreach port {scan_mode scan_en rst_dfi_n} {
    insert_buffer -net $port -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set_dont_touch [get_cells rst_dfi_n_buffer*]

# CLOCK ROOTS
# The core root gate sits at the clk_core pin. Clock cells are SLVT: the same tree in LVT came out 60 ps later
# for clk_core and 48 ps later for clk_dfi at SS, and the lane's registers must be early enough for the skew
# limit across levels, since the top's own registers are capped at 350 ps from its pin.
set core_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set root_x [expr {[ord::dbu_to_microns [[$core_pin getBBox] xCenter]] + 1.0}]
clock_root_at_port u_core_root.u_icg clk_core 0 1.5
foreach {name master} {u_core_root.u_icg ICGx8DC u_dfi_root.u_icg ICGx8DC u_dfi_mux.u_select AO22x2} {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster ${master}_ASAP7_75t_SL]
}

# The DFI root gate and mux go halfway between the two clock pins, over the middle of the DFI registers, which
# lie mostly in the southern half. From the clk_dfi pin the tree is then no later in function, and in test,
# where the clock comes from the clk_core pin, the DFI tree's latency stays within the DFI reset's bound of one
# core period (at the clk_dfi pin it missed by 21 ps in shift).
set middle [list [ord::microns_to_dbu $root_x] [expr {[[$block getDieArea] yMax] / 2}]]
lassign $middle x y
clock_place [$block findInst u_dfi_root.u_icg] $middle
set row_above [expr {$y + [ord::microns_to_dbu 0.54]}]
clock_place [$block findInst u_dfi_mux.u_select] [list $x $row_above]
clock_place [$block findInst u_dfi_mux.u_select_inverter] [list [expr {$x + [ord::microns_to_dbu 2.0]}] $row_above]

# SLVT buffers are lifted from the flow's dont-use list only while the clock cells are built.
unset_dont_use [get_lib_cells */BUFx*_ASAP7_75t_SL]

# The clk_core input of the DFI mux is used only in test. It gets a buffer at the clk_core pin, so that the
# port meets only that buffer and the core root gate.
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [get_pins u_dfi_mux.u_select/A1] \
    -buffer_name clk_core_scan_feed -net_name clk_core_scan_clock -location [list $root_x 1.5]

# LEAVES
# Groups of up to 16 registers, each behind a gate copy or a leaf buffer. A group is also kept within 70 um
# of width and height together, or the widest groups of a gate put the slew at their registers over 60 ps at
# TT. Later steps may resize the gates, but only within SLVT, the one flavour that the flow otherwise keeps out.
set_dont_use {ICG*_R ICG*_L}
unset_dont_use [get_lib_cells */ICGx*_ASAP7_75t_SL]
set leaf_size 16
set leaf_span [ord::microns_to_dbu 70]
set root_nets {}
foreach {root prefix} {u_core_root.u_icg clk_core u_dfi_root.u_icg clk_dfi} {
    set net [[[$block findInst $root] findITerm GCLK] getNet]
    lappend root_nets [$net getName]
    puts "clock tree: $prefix [clock_leaves $net $prefix ICGx5_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL $leaf_size $leaf_span]"
}

# SCAN ENABLE AND MODE
# Rebuilt over the gate copies, which added 1,600 loads to the scan enable.
foreach port {scan_en scan_mode} {
    set port_buffer [[lindex [clock_sinks [[$block findBTerm $port] getNet]] 0] getInst]
    set net [[$port_buffer findITerm Y] getNet]
    puts "clock tree: $port [fanout_tree $net ${port}_tree BUFx4f_ASAP7_75t_R {{24 50} {12 80} {8 120} {8 240}}]"
}
detailed_placement
estimate_parasitics -placement

# TREES
# From each root gate to its gates and leaf buffers. The mux is disconnected from clk_core while the trees
# are built, or the builder takes the DFI registers into the core tree through it.
set mux_input [[$block findInst u_dfi_mux.u_select] findITerm A1]
set scan_feed [$mux_input getNet]
$mux_input disconnect
build_clock_nets $root_nets -max_skew 30 \
    -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
$mux_input connect $scan_feed
set_dont_use {BUFx*_SL}
report_cts -out_file $out/reports/7_clock_tree_cts.rpt

detailed_placement
global_connect

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival at the port registers, so the constraints are read again over the
# built tree.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
report_clock_skew > $out/reports/7_clock_tree_skew.rpt
puts "clock tree: hold before repair [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# REPAIR
set_max_fanout 24 [current_design]
set_max_transition 150 [all_outputs]
repair_design
repair_timing -setup

# Hold at both corners with a small margin, and every cell that this step adds is counted.
set before [cell_names]
repair_timing -hold -hold_margin 5
report_added_cells 7_clock_tree_hold $before $out/reports/7_clock_tree_hold.rpt

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
estimate_parasitics -placement
check_supplies {VDD VSS}
report_stage 7_clock_tree $out/reports/7_clock_tree.rpt
report_clock_tree 7_clock_tree $out/reports/7_clock_tree_clocks.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/reports/7_clock_tree_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/reports/7_clock_tree_hold_paths.rpt

write_db $out/7_clock_tree.odb
write_def $out/7_clock_tree.def
write_verilog $out/7_clock_tree.v
