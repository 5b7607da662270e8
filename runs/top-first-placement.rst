Top: first placements
=====================

The top was placed ten times against the lane views as they changed. The figures are the clk_core path group at
SS with ideal clocks and the placed but unrouted lane views. Cell counts are the top's own standard cells; the
8 lanes and 16 SRAMs add 163,124 um2 of macros.

Scrub window arithmetic (T1, T2)
--------------------------------

The first placement missed by 165 ps. The scrub sequencer computed the window length through four full adders
and a compare in one cycle (about 1 ns of logic), and the lanes' ``scan_out`` ports were still timed in the
functional mode. The window length was split over two cycles and ``scan_out`` was cut in the functional
constraints with its reason. T2 then missed by 61 ps on the patrol window count, the scrub outstanding count,
the request multiplexer and the pipe's check-byte select.

Floorplan-aware synthesis (T4, T5)
----------------------------------

Synthesis that reads the planned floorplan for its wire lengths, with SLVT offered, brought T5 to -24.7 ps.
The flow now synthesizes twice: a quick netlist to draw the floorplan, then the netlist that is placed.

Port registers far from their pins (T9)
---------------------------------------

``scr_done_valid`` missed by 85 ps because its register was placed at x = 460 um while its pin is at the west
end. The ``scr_*`` port registers are now fenced at the west end, like the controller port registers under
their lanes. T9 then reached -14.0 ps, but 5,506 of its 19,520 flops were LVT or SLVT.

Flops held to RVT (T10)
-----------------------

With the flops held to RVT, as the specification plans, T10 missed by 118.9 ps on two RTL paths::

    ctl7_req_valid -> two NANDs, an AOI, two long wires -> g_channel[7].u_request_stage.port_ready   -118.9
    u_correct_pipe.stage_byte -> AND5, AOI22, NAND4 -> u_correct_pipe.check_bytes[*]                -86 to -58

Both were taken to the RTL (the next record).

=========== ======================== =============== ============ ========= ================
run         change                   clk_core WNS ps TNS ps       SLVT      synth cells
=========== ======================== =============== ============ ========= ================
T1          first top RTL            -164.7          -36,589      0%        63,225
T2          window split             -60.9           -8,499       0%        64,897
T5          floorplan-aware, SLVT    -24.7           -184.5       6.2%      --
T9          scr_* fenced             -14.0           -14.0        15.0%     67,524
T10         flops RVT                -118.9          -1,455       9.3%      66,250
=========== ======================== =============== ============ ========= ================

Global routing was tried once, on T6: 890 overflowing tracks, 0.2% of the die over 100%, clk_core -155.8 ps.
Not run: scan swap and stitch at the top (its flops exceed its 8 chains of 2,000), clock tree, routing, hold
repair, IR drop, the TT and FF corners.
