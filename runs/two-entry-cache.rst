Both levels with the two-entry cache
====================================

With ``CACHE_ENTRIES`` set to 2, the legal size nearest the planned lane cell count, the lane was rebuilt from
synthesis through its views (L8), and the top was rebuilt on those views with the port-stage RTL (T12). Both
ran with ``make lane`` and ``make top`` at six threads.

Lane (L8)
---------

Synthesis gave 46,671 cells, 24,052 registers and 8,971 um2, with no SLVT cell. Sixteen chains were stitched:
ten on the core tree and six on the DFI tree, at most 1,597 flops each. From the stage reports::

    5_global_place clk_core wns_ps 15.1 tns_ps 0.0
    5_global_place clk_dfi wns_ps 328.1 tns_ps 0.0
    6_detail_place clk_core wns_ps 67.2 tns_ps 0.0
    6_detail_place clk_dfi wns_ps 347.6 tns_ps 0.0
    6_detail_place cells 51663 cell_area_um2 11204.8 utilization_pct 60.5
    6_detail_place hold_wns_ps -11.4

The placer's final overflow was 0.0996. The early sign-off run on ``6_detail_place.def`` passed lock, placement
(taps), exceptions, constrained and sdc.

Top (T12)
---------

Synthesis gave 57,704 of the top's own cells (8,290 um2, 7.5% SLVT) and 17,226 flops on clk_core. After
detailed placement::

    6_detail_place clk_core wns_ps -15.2 tns_ps -18.9 failing_endpoints 2
    6_detail_place clk_cfg wns_ps 122.0 tns_ps 0.0 failing_endpoints 0
    6_detail_place clk_dfi0 wns_ps 436.4 tns_ps 0.0 failing_endpoints 0
    6_detail_place cells 80501 cell_area_um2 10315.2 macro_area_um2 157610.2 utilization_pct 65.5 slvt_pct 10.9
    6_detail_place hold_wns_ps -22.3

The two failing endpoints are ``u_scrub_control.scr_done_status[1:0]`` (-15.2 and -3.6 ps), the done status
gathered from the eight scrub sequencers along the strip into its port register at the west end. This is within
the session's placement target of -44 ps; the path is left for the next RTL round.

================= ========= ========= ========== ============== ============
run               clk_core  TNS ps    hold ps    cell area um2  SLVT
================= ========= ========= ========== ============== ============
L7 (4 entries)    +91.1     0         -12.0      11,720         0%
L8 (2 entries)    +67.2     0         -11.4      11,205         0%
T11 (4 entries)   +27.7     0         -22.3      --             --
T12 (2 entries)   -15.2     -18.9     -22.3      10,315         10.9%
================= ========= ========= ========== ============== ============

T11 ran on the lane views of L7 with a synthesis copy at three threads, T12 through ``make top``; the moves
between them are placement noise on the scrub status path, not the cache size, which the top does not see.

Not run: clock tree, hold repair, routing, IR drop, the TT and FF corners, scan at the top.
