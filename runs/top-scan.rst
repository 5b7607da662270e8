Scan at the top
===============

The top's 17,295 flops were plain flops, and its 8 chain ports could not hold them at 2,000 flops a chain.
We widened ``scan_in`` and ``scan_out`` to 140 bits, so the top has 12 chains of its own (128 to 139), and
added the scan swap after the power grid and the stitch after global placement, as in the lane. T13 is
``make top`` at four threads on the lane views of L8, with the same RTL as T12 apart from the port width.

The shared swap script stopped on the staging SRAMs, whose master counts as sequential, so it now passes over
every macro. The flops-by-clock query asked for the clock of a lane as one pin, and a lane has two clock pins,
so it now asks each pin alone. With both changes the lane's DEF after global placement is the same as before.

Chains
------

======== ========= ====== ================ ===============
chain    clock     flops  scan wire um     longest hop um
======== ========= ====== ================ ===============
128      clk_core  1,563  3,334            89.0
129      clk_core  1,564  3,778            64.2
130      clk_core  1,564  4,933            102.0
131      clk_core  1,564  2,933            17.7
132      clk_core  1,564  2,577            13.0
133      clk_core  1,563  2,476            31.3
134      clk_core  1,564  2,354            26.2
135      clk_core  1,564  2,565            29.8
136      clk_core  1,564  4,298            80.1
137      clk_core  1,564  3,205            78.2
138      clk_core  1,564  3,376            159.9
139      clk_cfg   93     2,875            383.8
======== ========= ====== ================ ===============

Chains 128 to 138 are strips of equal flop count from west to east, so the western and eastern strips, where
the flops are sparse, are the widest. The 93 clk_cfg flops have a chain to themselves, because their leaves
hang below their own clock gate. Placement spreads them from x = 10 to 444 um (the configuration fields are
registered again beside the lanes), so their hops are long. In shift this costs only wire. The wire lengths
are Manhattan distances between cell origins in ``6_detail_place.def``.

Results
-------

From the stage reports::

    scan swap: 17295 flops replaced by their scan twins
    scan stitch: scan_en tree of 3 levels
    6_detail_place clk_core wns_ps -9.9 tns_ps -19.5 failing_endpoints 3
    6_detail_place clk_cfg wns_ps 94.8 tns_ps 0.0 failing_endpoints 0
    6_detail_place cells 81703 cell_area_um2 11646.3 macro_area_um2 157610.2 utilization_pct 66.0 slvt_pct 14.2
    6_detail_place hold_wns_ps -8.7

The floorplan and scan rules check passes on ``6_detail_place.def``, chains included::

    chains: ok 140 chains, 17295 flops, longest 1564, 128 through hardened blocks;
            clk_core (gate:u_core_clock_mux.u_select): 12 chains, 17295 flops

The check follows a clock through clock gates to the root multiplexer, so it counts the clk_cfg chain under
the core root. The shift enable check passes too (17,295 scan flops and 81 clock gates, none off
``scan_en``).

======= ============ ========= ========= ======== ============== ======
run     clk_core ps  TNS ps    hold ps   cells    cell area um2  SLVT
======= ============ ========= ========= ======== ============== ======
T12     -15.2        -18.9     -22.3     80,501   10,315         10.9%
T13     -9.9         -19.5     -8.7      81,703   11,646         14.2%
======= ============ ========= ========= ======== ============== ======

The scan flops add 1,331 um2 (12.9%), and the ``scan_en`` tree 755 buffers. The worst setup paths moved from
the scrub done status to ``u_correct_pipe.out_write`` into ``g_channel[6].u_scrub_channel.outstanding[6:5]``
(-9.9 and -9.2 ps), inside the -44 ps placement target. We read these moves as placement noise, since repair
took a different course after the swap. The worst hold path is now a controller request entry
(``g_channel[0].u_request_stage.entry1[3]``, -8.7 ps with ideal clocks). T12's record does not name its
-22.3 ps path, so the hold change is not explained.

The early sign-off run on ``6_detail_place.def``, now with the chains stitched, passed lock, placement (taps),
exceptions, constrained and sdc (SIGNOFF PARTIAL, the best an early run gives), in about 12 minutes.

Not run: shift-mode timing of the placed top, the scan shift simulation through the top's chains, clock
tree, hold repair, routing and IR drop.
