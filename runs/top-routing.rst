Top routing: router violations, DFI port buffers and the rebuilt top
=====================================================================

Every top below was built by ``make top-gds`` from a clean build folder on the flow of its commit, at six
threads (the detailed routes at eight), with the lanes' views of the run named. Figures are the flow's own, at
SS (setup) and the worse of SS and FF (hold), on extracted wires.

=========== ======== ================================================ ============ ========= =========== ==========
run         lane     change                                           clk_core     hold ps   router      cell area
            views                                                     WNS ps                 violations  um2
=========== ======== ================================================ ============ ========= =========== ==========
T20         L12      none: the flow of T18 from synthesis on          +6.1         +5.1      457         13,863.3
T21         L12      two rows above the lanes for DFI port buffers    -21.4        -15.0     223         13,820.1
                     (trial)
T22         L12      T20's global route, then detailed routes from    +5.5         +5.1      3           13,864.4
                     M2 up
T23         L13      one site of padding beside every delay cell      --           --        --          --
                     before legalization (trial)
T24         L15      T22's routing from synthesis on                  not yet run
=========== ======== ================================================ ============ ========= =========== ==========

Router violations (T20, T22)
----------------------------

T20 left 960 violations after its detailed route and 457 after the ECO stage's second route. Sorted by kind,
layer and place (``9_eco_drc.rpt``):

============================== ====== ===================================================================
kind                           count  where
============================== ====== ===================================================================
corner spacing, M1             255    133 in the rows along the south edge (y < 12 um), 122 in the top rows
                                      of the channels between the lanes (y > 240 um), 10 to 19 a channel
end-of-line keep-out, M2 to M6 71     south edge and the SRAM band (y 12 to 60 um)
short                          59     27 on M6 and 23 on M2, south edge and SRAM band
end-of-line spacing            29     the same places
cut spacing, V3 to V5          23     the same places
============================== ====== ===================================================================

The corner spacing faults sit among rows packed with hold cells: at x = 2 to 5 um, y = 253.3 to 254.3 um there
are about thirty HB3xp67 and HB4xp67 side by side in the channel's top three rows, where the DFI inputs take their hold
cells (3,860 cells on lane pins in T20), and at the south edge among the port registers' hold cells. The
router could use M1 there for its own wires. The lane routes signals from M2 up and leaves M1 to the cells' pins,
and had no violation. T22 took T20's global route and ran the detailed route and the ECO stage from M2 up:
771 violations after the first route, none on M1, and 3 after the ECO stage (two shorts on M4 and one on M6
at the south edge), with setup +5.5 ps and hold +5.1 ps. The flow now routes the top from M2 up.

T23 tried to spread the delay cells instead, with one site of padding on each side before legalization. The
channels have no room for it: legalization after the global route stopped with DPL-0036 (120 sites short),
and the run was given up.

DFI port buffers (T21)
----------------------

The top's DFI outputs run from the lane pins to the ports with no buffer, since the lanes abut the north
edge and no row lies above them; sign-off's electrical check counts 1,169 ports that meet logic with no buffer
(run T16). T21 moved the lanes down by two rows and let the port buffers stand above them. It cut the lane-pin
hold cells from 3,860 to 1,517 and the router violations to 223, but setup missed by 21.4 ps over 48
endpoints and hold by 15.0 ps, all in the request stages behind the controller inputs (the same endpoints that
T18 missed by less), so it was not taken. The band stays a trial (it is not in the flow), and the electrical
check's port buffer item stays pending.
