Top: hold on OpenRCX's extraction, the port buffer rows and the last router violations
======================================================================================

Why sign-off read hold 28 ps worse than the flow
------------------------------------------------

Run K11 read hold at FF -22.9 ps on 1,258 endpoints of T24, between the top's clock regions, where the flow's
final report read +5.3 ps and flat timing +4.7 ps. To find the cause, the worst path
(``u_correct_pipe.stage_line[5][28]`` in region 3 to ``g_channel[6].u_scrub_channel.result_entry0[56]`` in
region 4) was timed twice in OpenROAD, in one session each, with the same FF libraries, the same constraints and
the same database (K11's own ``layout/final.odb``); only the SPEF differed:

=================================== ============================ ============================
                                    OpenRCX (K11's ``FF.spef``)  router (T24's ``final.spef``)
=================================== ============================ ============================
launch clock at the register        490.4 ps                     456.4 ps
capture clock at the register       603.4 ps                     541.1 ps
reconvergence credit                25.9 ps                      24.4 ps
hold slack                          -22.91 ps                    +5.41 ps
``trunk_east_0`` stage (late)       56.5 ps                      42.5 ps
``trunk_east_1`` stage (late)       47.6 ps                      36.3 ps
``trunk_pair2_0`` stage (late)      60.1 ps                      45.2 ps
``trunk_west_0`` stage (early)      44.8 ps                      37.2 ps
=================================== ============================ ============================

The difference is all in the clock trunk. Its stages are double-width M6 and M7 wires of up to 270 um, about
1.65 kOhm each. Both extractions give the net ``trunk_east_0_clock`` the same resistance (1,651 and 1,645 Ohm),
but OpenRCX gives it 23.7 fF, of which 14.2 fF are couplings, against the router's 20.6 fF, and builds the net
from 6 resistors where the router builds 35, which puts more of the load behind the resistance. On these
RC-dominated stages that is up to 15 ps a stage, and the eastern half of the trunk, which the capture side of
the worst paths runs through with the late derate, gains about 40 ps more than the western half after the
split. The kit's via resistances, which sign-off sets and the technology LEF lacks, were not the cause: they
change the trunk nets' resistance by under 1%.

The open timing tools, and so sign-off, read OpenRCX. The flow now does the same where it matters
(design review DR-20): ``flow/common/extract_rcx.tcl`` runs OpenRCX in OpenROAD on the routed DEF, with the kit's
rules and the via resistances of its ``setRC.tcl``, and writes a SPEF whose trunk nets equal K11's to the last
digit. ``flow/top/hold_eco.tcl`` is a scripted ECO stage on the routed database: it reads that SPEF at SS and
FF, repairs setup and then hold with no cell moved that it does not add or resize, routes the nets of every
changed cell again, and writes ``9_hold``. ``flow/top/final_rcx.tcl`` reports the final layout on OpenRCX's
extraction of the final DEF, and flat timing reads that extraction too.

T25: the ECO on T24
-------------------

T24's routed database (``9_eco``) taken through the new stages at commit 7736e79's scripts, with a setup
margin of 2 ps in the ECO's setup repair (10 ps since). Before repair, on OpenRCX's SPEF, the stage read setup
-18.1 ps on 173 endpoints and hold at FF -23.1 ps, within 0.2 ps of K11. The repair brought setup to -1.6 ps and
hold at FF to +3.5 ps with 3,284 hold buffers and 683 resized cells (242 um2, 1.7% of cell area), and routed the
nets of the 5,073 changed cells again in 45 minutes, ending with the same 13 router violations at the east end
of channel 2's port fence. On OpenRCX's extraction of the final layout (``final_rcx``):

======================== ============================================
setup, func, SS          -8.2 ps on 76 endpoints (TNS -169.1 ps), all controller inputs into the request stages
hold at FF / SS          +3.3 ps / +40.4 ps
hold cells               16,747, 1,303 um2, 9.2% of 14,102 um2 of cells
router violations        13
======================== ============================================

Routing the repair cost the input paths 6.6 ps, so the ECO now repairs setup to a 10 ps margin. The router's
own final report reads the same layout at -40.4 ps of setup, since it sees no reason for the hold buffers that
the eastern regions' later clocks call for: on OpenRCX the flow's reading and sign-off's agree, on the router's
extraction they do not.

T26 and T27: port buffer rows and the last router violations
------------------------------------------------------------

T26 is the top rebuilt from synthesis with the new floorplan: the die is 2.16 um taller, with eight rows
between the lanes and the core's north edge, and every DFI output and reset port gets its buffer there
(``buffer_ports`` no longer skips them). Synthesis gave 57,138 cells. Placement read -156.9 ps (against -34.0 for
T24), global routing -37.6 ps, and detailed routing with its repair closed at +0.5 ps and hold +5.2 ps in the
router's view, with 14 router violations, all but one again at x = 374 um on the south edge. There about 180
nets cross a strip 7 um tall on M4, and 170 on M2, between channel 2's port fence and the cells east of it.
T26's ECO route was still working on its last two violations after an hour and was stopped, since T27 had
replaced it.

T27 is T26 from global routing on, with half of the global router's capacity on M2 to M4 in the box from
(368, 0) to (380, 12) um. Global routing then reported 778 tracks of overflow on 500 gcell edges, with no edge short of tracks (T26 ended at 1 track without the cut), and -15.8 ps;
detailed routing left 19 violations, now at the pin column of bank 1's fourth SRAM (x = 372.1 um) and three
at x = 374 um, and the ECO route cleared all of them. Figures at each stage:

=================================== ============== ============== ================= ===========
stage                               setup ps       hold FF ps     router violations extraction
=================================== ============== ============== ================= ===========
8_global_route                      -15.8 (6)      +0.8           --                estimate
9_detail_route                      +0.1           +5.0           19                router
9_eco                               +0.2           +5.0           0                 router
9_hold before repair                -1.0 (5)       -2.4           --                OpenRCX
final                               -14.2 (75)     +5.9           0                 router
final_rcx                           -8.3 (29)      +3.0           0                 OpenRCX
=================================== ============== ============== ================= ===========

The ECO on T27 added 1,914 hold buffers and resized 312 cells (118.5 um2); its setup repair stopped at -1.3 ps,
where further steps cost more area than the router would spend. The last setup misses are controller inputs into
the request stages: ``ctl4_req_addr[25]`` passes a port buffer (HB1xp67, 139 ps at SS, since ``buffer_ports``
takes the smallest buffer) and a hold buffer (HB4xp67, 186 ps) that input hold at FF asks for, and misses by
8.3 ps. Why T27's region-to-region hold came out at -2.4 ps before repair where T24's was -23.1 ps was not
traced; the trunk's taps were balanced again at T27's global route.

T27 at the end:

======================== ============================================
cells                    101,360 (13,898.9 um2), SLVT 19.4%
hold cells               12,829, 1,052 um2, 7.6% of cell area (scan 752, macro 818, lane 4,137, same-domain 7,122)
SRAM clock lead          at most 33.0 ps (router's extraction; bank 2, macro 1)
top clk_core registers   805.7 to 849.5 ps on OpenRCX, skew 43.8 ps
shift mode               setup +5,702.7 ps, hold +5.9 ps (router's extraction)
======================== ============================================

T28: hold repair that keeps the setup margin
--------------------------------------------

In T27 the hold repair took the controller inputs' setup down to about 0 ps, and routing the new cells then
left -8.3 ps. T28 is T27's routed database (``9_eco``) through the ECO again, with the hold repair given the
same 10 ps setup margin as the setup repair (``repair_timing -hold -hold_margin 3 -setup_margin 10``). It added
3,872 hold buffers and resized 420 cells (231.8 um2, 1.7% of cell area), twice as many as T27's ECO, since each
path may take only what keeps 10 ps of setup. Its route ended with no router violation. On OpenRCX's extraction
of the final layout:

======================== ============================================
setup, func, SS          -1.1 ps on 6 endpoints (TNS -2.7 ps); worst ``g_channel[7].u_request_stage.entry0[8]``,
                         which read -1.0 ps before the ECO, and which the ECO's setup repair left as it was
hold at FF / SS          +2.9 ps / +32.5 ps
cells                    103,318 (14,011.0 um2), SLVT 19.0%
hold cells               14,787, 1,165 um2, 8.3% of cell area (scan 915, macro 961, lane 4,568, same-domain 8,343)
SRAM clock lead          at most 33.0 ps (router's extraction)
top clk_core registers   805.5 to 849.3 ps on OpenRCX, skew 43.8 ps
shift mode               setup +5,702.7 ps, hold +5.9 ps (router's extraction)
router violations        0
======================== ============================================

T28 is the layout that ``make`` now builds: T26's synthesis, floorplan, placement and clock tree, T27's global
and detailed routing, and this ECO. Its files were put in ``build/top`` for the sign-off runs below.

Flat timing and clock report on T28
-----------------------------------

``make -k flat-timing clock-report clock-report-lane THREADS=4`` on T28 with L15, the top's parasitics now from
OpenRCX (``build/top/final.rcx.spef``) and each lane's from its own flow::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   SS           -5.1        -84.7       25.6          0.0
    func   TT          111.4          0.0       14.2          0.0
    func   FF          130.0          0.0        1.0          0.0
    shift  SS          287.9          0.0       25.6          0.0
    shift  TT          472.8          0.0       14.2          0.0
    shift  FF          551.3          0.0        5.3          0.0
    Worst setup path: -5.1 ps in func at SS, ports>top: ctl7_req_data[8] -> g_channel[7].u_request_stage.entry0[8]$_DFF_P_/D
    Worst hold path: 1.0 ps in func at FF, ports>top: ctl0_req_data[193] -> g_channel[0].u_request_stage.entry0[193]$_DFF_P_/D

Every class between the levels meets setup and hold at every corner; what misses is controller inputs into the
top's request stages, the same ports that the flow reads at -1.1 ps. The clock report at SS:

======================================= ================ =========================================================
figure                                  limit            T28
======================================= ================ =========================================================
top registers' insertion                350 ps           849.3 ps (``event_line[179]``), skew 43.8 ps
lanes' registers' insertion             600 ps           782.5 to 817.2 ps (u_lane3), skew 18.4 ps
clk_dfi insertion                       350 ps           268.8 ps, skew 18.2 ps
skew between top and lane registers     100 ps           69.0 ps at most (u_lane1)
SRAM clock lead over input registers    40 ps            34.2 ps (bank 2, macro 1; 22.4 ps at FF)
======================================= ================ =========================================================

The SRAM clock lead is now within its limit; the two insertion figures are not (design review DR-19).

``make scan-shift`` on T28 and L15 shifted a pattern through all 140 chains of the block (2,109 shift cycles) on
the routed netlists and found every bit at its ``scan_out``, with the new port buffers in the chains' paths::

    scan_shift: PASS 140 chains, 2109 shift cycles
    scan_shift: build/scan/top simulated in 237 s, exit status 0
