# ROUTER HOOKS
# The flow's steps that have no OpenROAD command of their own. A tool that takes OpenROAD's commands alone can
# replace these bodies: plain extract_parasitics, and repair_timing between incremental routes.

# Extraction that the timer reads at once, without writing and reading a SPEF
proc extract_wires {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Setup and hold repair on routed wires, in rounds that route their changes and extract again
proc repair_on_routes {rules top_layer {every_gain 0} {bottom_layer M1}} {
    set gain [expr {$every_gain ? "-all_gains" : ""}]
    repair_routed_timing {*}$gain -hold_margin 5 -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# The router's repair buffers every net into or over a hardened block against crosstalk, which no limit of
# this design asks for
proc keep_crosstalk_buffers_off {} {
    set_signoff_parts -noise_cures 0
}

# Registers and ports in the fan-in of some pins; OpenROAD's all_fanin -startpoints_only
proc fanin_startpoints {pins} {
    get_fanin -to $pins -startpoints_only
}

# Register data pins, output ports and other endpoints in the fan-out of some pins; OpenROAD's
# all_fanout -endpoints_only
proc fanout_endpoints {pins} {
    get_fanout -from $pins -endpoints_only
}

# Closing passes after the detailed route, which the router keeps apart from detailed_route
proc finish_detailed_route {} {
    finish_route
}

# Router violations to a report, and the wiring's own connectivity check
proc check_routed_layout {report} {
    detailed_route -check_only -output_drc $report -verbose 1
    check_wiring
}

# Keep some nets to a range of routing layers, such as M6-M7
proc hold_nets_to_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Setup or hold repair that moves no cell of the design, only those that it adds or resizes, for an ECO on a
# routed layout
proc repair_in_place {args} {
    repair_timing {*}$args -skip_cell_moves
}

# Trees below the given nets only, without the builder's own timing-driven sizing
proc build_clock_nets {nets args} {
    clock_tree_synthesis -clk_nets $nets -no_timing {*}$args
}
