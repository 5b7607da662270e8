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
T24         L15      T22's routing from synthesis on                  +0.6         +5.3      11          13,869.6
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

The rebuilt top (T24)
---------------------

T24 is ``make top-gds`` at commit a4edf40 on the views of L15 (the lane rebuilt on this machine by ``make lane``,
which gave L15's figures again: clk_core +57.6 ps, clk_dfi +5.0 ps, hold +6.1 ps). Its detailed route and ECO
stage run from M2 up, as T22's did, but from a global route of their own (overflow 1 before the stage's repair; the incremental route after the
repair started from an overflow of 469 on 5 nets and printed no final figure).
The flow's figures on extracted wires:

- setup: clk_core +0.6 ps, clk_cfg +81.2 ps, the DFI clocks +126.6 ps; hold +25.0 ps at SS and +5.3 ps at FF;
- worst class slacks (setup/hold ps): top to lane +67.6/+15.2, lane to top +28.0/+26.4, into the SRAMs
  +172.4/+6.0, out of the SRAMs +51.3/+143.5;
- 100,368 standard cells, 13,869.6 um2, SLVT 19.2% of cells; hold cells 13,488 and 1,086.6 um2 (7.8% of cell
  area): same-domain 609.6, lane pins 344.3, macro 70.0 and scan 62.7 um2;
- clock: the top's flops at 728.5 to 786.8 ps from the pin at SS (58.3 ps of skew), the lanes' clk_core pins at
  474.2 to 510.0 ps, the SRAM clock pins at 729.0 to 785.2 ps;
- SRAM clock lead over the input registers up to 51.4 ps on ``g_bank[3]`` macros 2 and 3 (25.2 to 51.4 ps over
  their 80 registers), against 40 ps; the other banks read at most 25.1 ps;
- the project's checks on T24 and L15 (``scripts/cell_mix.py`` and ``scripts/check_floorplan.py``, as ``make
  signoff-scripts`` runs them) pass: hold cells 7.83% of the top's standard-cell area by its own classes (macro
  and lane pins 3.03%, same-domain 4.36%, scan 0.44%) and 4.18% of the lane's, SLVT 19.2% and 3.0%, and the
  floorplan, pin, keep-out, orientation, layer and chain rules of both levels;
- 11 router violations after the ECO stage (the report lists 14 markers: 11 shorts, 6 on M4, 4 on M2 and 1
  on M6, and 3 end-of-line markers on M2), all inside 0.7 x 7 um at x = 373.7 to 374.4 um, y = 1.8 to 8.2 um
  on the south edge, where channel 2's request stage registers (``entry0``/``entry1`` bits 256 to 284) stand
  in a column with about thirty hold and rebuffer cells around them.

That spot is the east end of channel 2's port register fence (``ports_ctl2``, x = 262.7 to 375.0 um, y = 1.1
to 7.3 um). The fence was sized for its registers at about half density, but the repair stages' hold and
rebuffer cells, which join no fence, were legalized into the same rows at its end (five hold cells stand at
y = 3.5 um between x = 373.5 and 374.4 um), and the wires of the request stage turn north there. A fix belongs
in placement (room at the fences' ends, or padding on the fenced registers) and is to be judged at the detailed
route of a rebuilt top; it was not tried in this run.

A trial that moved no cell (T24r, not kept in the flow) read T24's ECO database, took the wires off the 285
signal nets that the markers name or that reach one of the 169 cells within 2 um of them, and routed them again
from M2 up with the rest fixed. The router ended with 24 violations in place of 11 (19 shorts: 8 on M2, 4 on M4 and 7 on
M6), at the same timing (clk_core +0.6 ps, hold +5.2 ps at FF), which points at the placement as the cause.

.. image:: images/pinto_ecc_routed.png
   :width: 100%
