RTL mends and the new layout
============================

Four faults of the frozen RTL were shown by directed tests at the block's ports and by reading the WRLAT
crossing. We mended each at its cause, added a test that fails on the old RTL and passes on the new one, and
took the new RTL through both levels again as runs L16 to L18 and T34.

RTL mends
---------

- WRLAT was loaded whenever the write drive had no pulsed command, so lines waiting in the write buffer for
  their ``dfi<n>_wrcmd`` were driven at the new latency. A write now waits from the cycle in which the lane takes
  it until its pop is seen back on the core side, the lane's request port is closed while a new value is
  pending, and pushes stop while the hand-off is under way.
- A core reset dropped ``request`` and reset ``hold`` on one ``clk_core`` edge while the DFI side could still
  sample ``hold``. A core reset alone now lets the hand-off finish, ``hold`` has no reset and changes only when a
  hand-off starts, and a DFI reset keeps ``ack`` high until it sees ``request`` low.
- SCRUB_GAP opened whenever the request stage's head entry was empty, although a request held at the pins
  needs two cycles or more to reach an entry. The stage's registered port valid now keeps the gap closed too.
- A DFI reset ended a scrub command only inside an open window. A command waiting for ``CHAN_READY``, between
  two windows, or whose window closes in the cycle of the reset now ends with ``scr_done_status`` 3.

The write drive's WRLAT taps also read zero past the 14-stage delay line now, so that the lane's equivalence
proof no longer needs to take the RTL's unknowns as don't-care.

========================================= =============================================== ==========================
test                                      old RTL                                         new RTL
========================================= =============================================== ==========================
``wrlat_waiting`` (in ``wrlat_change``)   bursts 0 to 4 came 12 cycles after their        13 bursts at the old value
                                          pulses, expected 8                              for each of 12 to 15
``scrub_gap_load`` (in ``scrub``)         45 scrub reads within 1166 cycles, expected     1408 cycles at SCRUB_GAP
                                          at least 1320                                   30, 946 at 24
``scrub_reset_idle`` (in ``scrub``)       no done, then status 0 and 7 scrub reads        status 3 in every case
                                          after the reset
``make proof-wrlat``                      ``hold`` set to 8 by the core reset while       proved by k-induction
                                          ``request`` is high (step 21)
lane equivalence, RTL unknowns free       no answer after 1,441 s                         equivalent in 44 s
========================================= =============================================== ==========================

The block's bench, coverage and mutants checks pass on the new RTL (run B3): lines 99.3%, branches 98.3%, 28
of 30 and 17 of 20 control mutants caught. One survivor was new, u_lane5's ``dfi_rst_core_n`` stuck at 1 where
it clears the WRLAT request under both resets (survivor 104 of B3). The ``wrlat_change`` run now goes on into a
test that keeps a new WRLAT waiting behind ``dfi5_wrcmd`` pulses with no line and then overlaps both resets. It
fails on a copy of the RTL with the mutant applied by hand (the DFI half loads the stale 12), and the mutants
check run again (B4) catches 28 of 30 and 18 of 20, leaving the four survivors of M1.

Lanes, runs L16 to L18
----------------------

Synthesis gives 46,823 cells (46,671 before). L16 meets timing in the flow, and its structure, equivalence,
crossings and slack checks pass on their own (run K28), but two checks fail:

- routing (K27): the router leaves one corner spacing marker on M1, at the access via of ``hold11660``'s input
  (net ``net8989``, 12.950, 2.598 um), from the routing of the timing repair's hold buffers. Routing again from
  the routed wires with seeds 3, 7 and 11, and rerouting the net alone, left the same marker, and moving the
  cell under an incremental global route left both of its nets open, because the session kept their guides.
- electrical (K28): ``rst_dfi_n`` meets the first stages of its two synchronizers with no buffer between.
  ``buffer_ports`` passes over that pin, and a buffer inserted by hand in the clock tree stage is removed by the
  timing repair (L17) unless it is kept by dont_touch (L18).

============================ ============ ============ ============ ============
figure                       L15          L16          L17          L18
============================ ============ ============ ============ ============
clk_core setup, flow, SS     +57.6 ps     +62.2 ps     +70.1 ps     +71.6 ps
clk_dfi setup, flow, SS      +5.0 ps      +14.5 ps     +14.8 ps     +15.9 ps
hold, flow, FF               +6.1 ps      +8.8 ps      +8.7 ps      +7.6 ps
router markers               0            1            0            0
buffer on ``rst_dfi_n``      yes          no           no           yes
============================ ============ ============ ============ ============

On L18 sign-off's routing, slack and electrical checks pass on their own (run K29: 45 of 45 slack items, 19
of 19 electrical items, every routing item). The routing check failed only on the pending row for L16's marker,
which is then removed.

The lane's whole run on L18, S15
--------------------------------

build/ had been lost, so the lane was built again from the committed files of commit e622384 (``make lane
lane-equiv THREADS=8``). It reproduced L18's figures: setup +71.6 ps (clk_core) and +15.9 ps (clk_dfi), hold
+7.6 ps, no router marker. ``signoff run signoff/ecc_lane.toml --record -j 6`` on it, from 18:17 to 19:30
with the top's layout stages beside it::

    PASS  lock, placement, size, structure, design, lvs, equiv, crossings, grid, parasitics, electrical,
          slack, corners, routing, coverage, drc, bench, gatesim, rtl, power, ir, mutants
    PASS  exceptions, clocks, constrained, sdc (sdc 30 of 30 items, 2649 s)
    SIGNOFF PASS ecc_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults,
          record

The worst slack of each timing session (``timing/MODE/CORNER/sta.tsv``), in ps:

======== ================ ================ ================
mode     SS setup / hold  TT setup / hold  FF setup / hold
======== ================ ================ ================
func     +15.7 / +28.1    +129.6 / +14.7   +185.8 / +6.3
shift    +15.7 / +28.1    +129.6 / +14.7   +185.8 / +6.3
capture  +85.1 / +28.1    +172.2 / +14.7   +218.2 / +1.9
======== ================ ================ ================

Setup at SS is the core reset's path into its DFI synchronizer (``u_core_reset_dfi.stage[0]``), and the least
hold is the same path in capture at FF. ``runs/signoff.csv`` holds its figures (power 18.40 mW at TT against
17.08 mW on L15). The mutants check left the six survivors of S10 to S12 at the same lines, numbered 6, 24,
92, 101, 107 and 108 in this run's ``mutants.csv`` (L10's 102, 108 and 109 are its 101, 107 and 108).

Top, run T34
------------

T34 was built on L16's views and stops in the setup ECO. After detailed routing clk_core misses setup by
42.2 ps on 8 endpoints and hold by 8.2 ps. The hold ECO repairs setup (+10.0 ps) but leaves hold at -12.6 ps at
FF on 67 endpoints (first ``u_config_registers.write_offset[4]``). The setup ECO's hold repair then inserts
3,540 hold buffers and 540 resized cells, where T33's added 259 cells, and legalization fails (DPL-0038, 121
sites short). T33 on the old RTL read +2.4 ps of hold at FF after the same stages.

The worst hold paths before the hold ECO are controller and AXI inputs into the western port registers. Their
input delays count from the mean clk_core arrival, 511.7 ps at FF, but channel 0's request stage is clocked at
607.9 ps through clock region 0, whose tap is reached over the western trunk (``trunk_west_0``,
``trunk_west_1``, ``trunk_pair0_0``) and six pad buffers:

.. code-block:: text

   Startpoint: ctl0_req_addr[33] (input port clocked by clk_core)
   Endpoint: g_channel[0].u_request_stage.entry0[284]$_DFF_P_
     511.73 ^ lane_check_base[211]$_DFF_P_/CLK        (reference of the input delay)
     600.45   data arrival time
     607.87 ^ g_channel[0].u_request_stage.entry0[284]$_DFF_P_/CLK
     -13.43   slack (VIOLATED)

So the port registers of the western channels sit about 96 ps after the mean at FF, where T33 kept every
port register within -33.6 and +30.3 ps of it at SS, and the hold repair has to fill the crowded port stage
rows. The next top run starts from the clock tree stage, with the western region taps balanced to the port
registers' mean. T33 stays the last routed top, built from commit 6d945d6. T34 was built on L16's views, and
no top has been built on L18's.

Top, runs T35 to T37
--------------------

T35 is the top built from synthesis on the views of L18 as built again here (``make top-cts``, then ``make
top-route top-gds``, ``THREADS=8``), with the stages of commit e622384. Its clock tree balanced the eight
region means to 650.4 to 667.9 ps at SS on the placed estimate and to 742.4 to 767.8 ps after the global
route's second balance; after detailed routing, on the router's extraction, they read 735.8 to 762.7 ps, so
the western port registers do not trail the mean as in T34. The routing stage read setup +0.5 ps and hold +5.7
ps, and the ECO route left no violation. The hold ECO changed 2,534 cells and the setup ECO 471. On OpenRCX's
extraction of the final layout one endpoint missed setup:

.. code-block:: text

   Startpoint: ctl0_req_data[107] (input port clocked by clk_core)
   Endpoint: g_channel[0].u_request_stage.entry0[107]$_DFF_P_
     802.31 ^ g_channel[3].u_request_mux.req_data[218]$_DFF_P_/CLK   (reference of the input delay)
     input48671 HB1xp67 85.90, hold67620 HB4xp67 128.45, hold67621, hold83533, hold85050 HB1xp67 29 to 40 each
      -0.79   slack (VIOLATED), SS
      49.35   slack (MET), hold at FF

The same port feeds entry1[107] through the first three cells, with 24.2 ps of hold at FF. T35 read hold +3.1
ps at FF, and its router extraction -3.9 ps of setup on four endpoints.

A probe of T35's routed stage with the fast corner loaded alone, against the slow and fast corners together as
the flow loads them, gave the same hold slack on every clk_cfg path and 1.0 ps more on the controller inputs
at FF, where the reference register of the input delays differs; the flow's two-corner sessions do not hide or
invent hold misses on this layout.

The trim ECO (``flow/top/trim_eco.tcl``, a stage between the setup ECO and fill) reads OpenRCX's extraction of
the routed setup ECO and steps down the delay cells on paths below 10 ps of setup:

- T36, its first form, kept 10 ps of hold: 71 delay cells, 37 steps down, then routed. Setup read +9.9 ps and
  hold +0.5 ps at FF, on entry1[107], since the HB4xp67 that both registers share went to HB3xp67 where the
  stage read 13.3 ps of hold left; once routed, the port buffer's net and the cell's own were lighter, and the
  two cells 13.7 ps faster at FF.
- T37 keeps 20 ps of hold and may take the smallest delay cell to a plain BUFx2 of its threshold voltage: 71
  delay cells, 56 steps down, 60 cells resized or moved and 102 nets routed again, with no router violation.

T37 is the top's layout of commit c1e1e0f:

============================== ==================================================================
setup, func, SS, OpenRCX       clk_core +10.0 ps, clk_cfg +140.5 ps, clk_dfi +64.0 ps
hold at FF / SS, OpenRCX       +3.1 ps / +41.7 ps
router and antenna violations  0 and 0; global route overflow 866 tracks (0 edges short)
cells                          107,317 (14,170.2 um2), SLVT 19.5%; hold cells 16,606, 9.05% of cell area
                               (macro 3.60%, scan 0.65%, same-domain 4.80%; ``scripts/cell_mix.py``)
SRAM clock lead                34.8 ps at SS (bank 0, flat clock report)
port registers from the mean   -23.6 to +14.9 ps at SS (``make top-port-clocks``, limit 44.4 ps)
clock pin slew, TT             top 29.8 ps, SRAM pins 29.6 ps
scan_clk mean arrival          787.9, 638.8 and 556.9 ps at SS, TT and FF (``make top-scan-arrival``)
views                          ``make top-views``: LEF and Liberty at SS, TT and FF, one corner a session
============================== ==================================================================

``make signoff-scripts THREADS=4`` with L18 gives the flat timing of the assembled block, the clock report, the
scan shift simulation and the cell and floorplan checks. Flat timing (``build/flat/timing.rpt``), in ps:

======== ================ ================ ================
mode     SS setup / hold  TT setup / hold  FF setup / hold
======== ================ ================ ================
func     +8.7 / +28.7     +139.3 / +15.1   +182.8 / +2.4
shift    +278.6 / +28.7   +465.8 / +15.1   +547.7 / +7.6
======== ================ ================ ================

The worst hold is a controller input into the top (ports>top, +2.4 ps at FF); within the lanes it is +7.6 ps,
as for the lane alone. The clock report (``build/flat/clocks.rpt``) puts the top's registers at up to 820.2 ps
at SS with 42.6 ps of skew, the lanes' at 752.2 to 798.4 ps (u_lane5 latest) with 16.5 ps, the lanes' DFI
registers at up to 286.1 ps, and the worst skew between a top register and a lane register at 74.1 ps (u_lane1).
Its insertion items fail against 350 and 600 ps, as the pending rows clock_insertion_top and
clock_insertion_lane state (design review DR-19). Lanes 0 and 1 sit 50 to 60 ps earlier than the top's mean at
SS: the global route's balance found lane 0's pin the latest on its estimate and gave the six other lane taps
one pad each, and after detailed routing the pins of lanes 0 and 1 read 25 to 47 ps earlier than the others'
on both the router's extraction and OpenRCX's (``final_clocks.rpt``, ``final_rcx_clocks.rpt``).

The top's sign-off on T37: S16 and K30 to K34
---------------------------------------------

``signoff run signoff/pinto_ecc.toml --record -j 4`` on T37 at commit c1e1e0f (S16) started at 19:01, beside
the lane's S15 until 19:30. By 19:42 it had given::

    PASS  lock, design (14 of 14), structure (7 of 7), equiv (6 of 6), coverage, bench (24 of 24), rtl (7 of 7),
          grid (7 of 7), gatesim (24 of 24), crossings (9 of 9), placement (4 of 4), mutants, macros (11 of 11),
          power (12 of 12), ir (2 of 2, 2454 s)
    OPEN  size         1 of 2 items passed (59,344 cells against 51,000)

At 19:44, in DRC, with the single routing check K31 started beside it at 19:37, the kernel stopped the
command's process for want of memory (31.9 GB resident), so S16 has no verdict. Its IR drop reads 1.48% on VDD
against the top's 2.0%.

The other checks were run on their own, each with its own output folder, at commits c1e1e0f (K30, K31) and
8b40a19 (K32 to K34), which hold the same layout and constraints:

- K30, ``--only levels -j 1``: passes on the lane's SIGNOFF PASS of S15 (39 s).
- K31, ``--only routing -j 2``: 6 of 6 items pass (1159 s).
- K32, ``--only slack,electrical,corners,parasitics,antenna -j 3``: slack 54 of 54, electrical 19 of 19,
  corners 14 of 14 and parasitics 3 of 3 pass; antenna has nothing to judge (the kit has no antenna rules).
- K33, ``--only lvs,drc -j 4``: lvs 7 of 7 items pass (884 s); drc fails (5464 s, 531 of the die's 2652
  windows drawn) on one marker, described below.
- K34, ``--only sdc -j 2``, the retry of the audit's ``tool:`` rows: after the nine timing sessions, the
  functional audit began at 21:24 and made its first pass over all 7,584 ports by about 22:04 and 3,417 of the
  7,584 steps of its second pass by 22:35, when it stopped at its 75-minute time-out and the shift mode's
  audit began. That is some 150 port steps a minute, against about 19 in S14, so one mode needs about 100
  minutes. The run had not ended when this record was written.

K33's marker::

    FAIL  drc          3 of 4 items passed, 5464 s
          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
          perpendicular to the M1 length' at (672.38, 111.38) in pinto_ecc; stock blocks have none

The point lies inside u_lane5, at (34.32, 25.79) in the lane. There, in the lane's own GDS, pin A2 of
AOI21xp5 ``_46939_`` (net ``_24433_``) is an M1 bar 18 nm tall from x = 34.303 to 34.380 um with the cell's V0
at x = 34.308 to 34.326. The lane's router reached the pin through two VIA12 above and below the bar at x =
34.308 and joined them to it with vertical M1 stubs from y = 25.722 to 25.848 um, which cross the bar on the
V0, so that the merged M1 no longer has the V0's width across it. The marker is part of the lane's layout and
stands in every lane copy; the lane's own DRC in S15 drew 41 of the lane's 204 windows, and not this one.

The lane's DRC was then drawn again on L18 with other seeds, ``signoff run signoff/ecc_lane.toml --only drc
--seed N`` for N = 2 to 9 (runs K35 to K42, 41 windows each, each with its own output folder). The draws of
seeds 3, 4 and 9 (K36, K37, K42) fail on the same one marker at (34.32, 25.79) and no other; the other five
pass. The draws overlap, so they do not cover all 204 windows.

The lane routes from M1 (``flow/lane/detail_route.tcl``), where the top routes from M2, which lets its router
join pins with M1 stubs. A trial in a separate checkout, with the lane's detailed route and its repair rounds
from M2 (``-bottom_routing_layer M2`` and ``repair_on_routes $rules M5 0 M2``), routed the same placement with
no router violation, setup +67.6 ps (clk_core) and +15.0 ps (clk_dfi) and hold +7.6 ps in the flow, and at
the marker's place it reaches pin A2 by a VIA12 on the pin's own vertical bar, with no M1 wire of its own.
Sign-off's DRC on the trial's GDS passes the draws of seeds 3 (which failed on L18), 10 and 11.
That change is not in this tree: it is a new lane layout, whose views, top layout and sign-off runs are the
next work.

The worst slack of each timing session of K32 (``timing/MODE/CORNER/sta.tsv``), in ps:

======== ================ ================ ================
mode     SS setup / hold  TT setup / hold  FF setup / hold
======== ================ ================ ================
func     +9.1 / +41.7     +137.1 / +19.9   +182.8 / +3.3
shift    +815.6 / +41.7   +842.3 / +21.8   +855.6 / +8.5
capture  +815.6 / +41.7   +842.3 / +21.8   +855.6 / +8.5
======== ================ ================ ================
