WRLAT at the port, and the lane routed from M2
==============================================

Two changes reached both levels together. The top's DRC on T37 (run K33) had found a V0.M1.AUX.3 marker inside
every lane copy, where the lane's router reached pin A2 of an AOI21xp5 with M1 stubs across the cell's own M1
bar at its V0. A directed test then showed that a write taken at ``ctl<n>_req`` in the last cycles before a
``WRLAT`` register write is applied could still be driven at the new latency. We routed the lane from M2 (L19),
mended the top's RTL, and laid the top out again on L19's views (T38).

The lane routed from M2
-----------------------

``flow/lane/detail_route.tcl`` now starts signal wires on M2, in the detailed route and in the repair rounds on
extracted wires, as the top's flow does. The cells' pins lie on M1 and are reached through V1, so the lane
holds no M1 wire. The rest of the lane's flow is unchanged (commit 7df8a5c).

======================== ======================= =======================
figure                   L18 (from M1)           L19 (from M2)
======================== ======================= =======================
setup, flow, SS          +71.6 / +15.9 ps        +67.6 / +15.0 ps
hold, flow               +7.6 ps                 +7.6 ps
router violations        0                       0
M1 wire                  pin stubs               0 um
======================== ======================= =======================

The lane's whole sign-off run S17 on L19 (``signoff run signoff/ecc_lane.toml --record -j 6``, at commit
7df8a5c) gave SIGNOFF PASS, with 26 checks passed and 8 not applicable::

    setup/func/SS      pass 0.015416 ns, rst_core_n to u_core_reset_dfi.stage[0]$_DFF_P_/D
    hold/func/SS       pass 0.027243 ns, u_cache.g_entry[1].tag[13]$_DFF_P_/QN to u_cache.g_entry[0].tag[13]$_DFF_P_/SI
    hold/func/TT       pass 0.014178 ns
    hold/func/FF       pass 0.007449 ns
    hold/capture/FF    pass 2.5e-05 ns, rst_core_n to u_core_reset_dfi.stage[0]$_DFF_P_/D
    SIGNOFF PASS ecc_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Power reads 18.42 mW. Hold in capture at FF is now 0.025 ps, on the core reset's input into its DFI-side
synchronizer, against 1.9 ps on L18. It passes, but that margin is a weakness of the layout. The
mutants check left the same six survivors as S15 (6, 24, 92, 101, 107 and 108).

.. image:: images/ecc_lane_routed.png
   :width: 30%

The lane's DRC draws 41 of its 204 windows of 10 um on each run. S17 drew one set and passed. We drew 57 more
with ``--only drc --seed N -j 2``, each in its own output folder: K43 to K46 with seeds 3, 4, 9 and 2 (seeds 3,
4 and 9 had found K33's marker on L18), K60 to K100 with seeds 5 to 8 and 10 to 46, K120 to K125 with seeds 63
to 68, and K140 to K145 with seeds 83 to 88. Every draw passed. Between them, S17 and these draws drew all 204
windows. We counted them from the window clips that each draw leaves in its output folder, placing each clip by
the span of its M1 shapes on an even 12 by 17 division of the die; every draw placed its 41 clips in 41
different windows. The pending row lane_drc_windows is removed.

The WRLAT hand-off at the top
-----------------------------

The lane loads a new ``WRLAT`` only while none of its writes waits, and it counts a write from the cycle in which
it takes it. It closes its own request port while a new value waits. The top's request stage and the
multiplexer's output register can still hold writes that ``ctl<n>_req`` took before the register write
was applied, and those entered the lane only after the load. Each channel of the top now closes its request stage
from the cycle after the register write is applied, passes the new value to its lane only once neither the
stage nor the multiplexer's output register holds a foreground write, and opens its port again once the lane
takes requests, which the lane does only after the load (commit 3995152).

The new case ``wrlat_port`` runs within ``wrlat_change``. It streams 30 writes into channel 2 with their
``dfi2_wrcmd`` pulses held back, writes ``WRLAT`` after the controller has taken two, three or five write
commands, and checks each foreground write's latency against the time that the port took it:

======================= ================================================ ==============================================
step                    old RTL                                          new RTL
======================= ================================================ ==============================================
8 to 13, after 2        a write taken 1.0 core cycle before the B        14 writes taken up to the handshake, all at 8
                        handshake came 13 cycles after its pulse
8 to 15, after 3        a write taken 2.0 core cycles before it came 15  13 writes, all at 8
8 to 12, after 5        a write taken 1.0 core cycle before it came 12   15 writes, all at 8
======================= ================================================ ==============================================

Each step also fails if no write was taken in the four core cycles up to the handshake, so that the case is
known to be reached. ``make bench`` passes all twelve runs in 25.5 s of run time on this machine, one run at a
time, under the 40 s that the sign-off bench check allows; the pending row bench_time, which recorded 82 s on
the machine of the RTL mends, is removed. The interface now counts a write as waiting from the cycle in which
``ctl<n>_req`` takes it, and states that a request at the port holds ``SCRUB_GAP`` from the cycle after
``ctl<n>_req_valid`` rises, as the scrub sequencer sees the port's valid through the register beside the pin.

The case keeps ``axi_bready`` high, so each B handshake above came at the first ``clk_cfg`` edge after the
register write's AW and W handshakes, which is where the block applies the write. The block applies it at that
edge whatever the B channel does, so with ``axi_bready`` held low the writes taken between that edge and a later
B handshake are driven at the new value. The interface's Registers section therefore gives the boundary as that
edge, naming the B handshake only for ``axi_bready`` high. That is a change of wording alone; no case or run was
made for it.

The top's layout T38
--------------------

T38 is the top built from synthesis of commit 3995152 on L19's views (``make top-route top-gds top-views
top-scan-arrival top-port-clocks THREADS=8``). The ECO routes ended with 99 router violations after the trim
ECO, which found nothing to step down: shorts, cut and end-of-line spacing on M2 to M6, all at x 371 to 374 um
and 410 to 412 um and y 21 to 40 um. There the wires on M2 to M4 turn round the corners of staging bank 1's
SRAMs, whose blockage covers M1 to M4, and the router reported more nets than tracks.

A route fix stage (``flow/top/route_fix.tcl``, commit 530511e) now sits between the trim ECO and fill. It
routes again from the wires as they stand until the report is empty. Two trials on T38's trim ECO first took
wires off: the violations' nets alone left 158, then 143; every net within 1 um of a violation (2,400 nets)
left 348. Routing again with nothing taken off left 43 and then none. In the flow the rounds read 99, 99, 37
and 0.

============================== ==================================================================
setup, func, SS, OpenRCX       clk_core +5.3 ps, clk_cfg +169.9 ps, clk_dfi +81.6 ps
hold at FF / SS, OpenRCX       +3.5 ps / +41.0 ps
router and antenna violations  0 and 0 after the route fix; global route overflow 653 tracks (0 edges short)
cells                          104,811 (14,082.9 um2) before fill; hold ECO 2,361 cells, setup ECO 285
port registers from the mean   -24.5 to +25.3 ps at SS (``make top-port-clocks``, limit 44.4 ps)
clock pin slew, TT             top 29.8 ps, SRAM pins 31.5 ps
scan_clk mean arrival          810.3, 656.2 and 571.7 ps at SS, TT and FF (``make top-scan-arrival``)
views                          ``make top-views``: LEF and Liberty at SS, TT and FF, one corner a session
============================== ==================================================================

.. image:: images/pinto_ecc_routed.png
   :width: 100%

The router's own extraction in ``final.rpt`` reads setup -19.5 ps on 30 endpoints and hold +2.3 ps. Sign-off
and the flat timing read OpenRCX's extraction, as on T37.

The top's sign-off on T38
-------------------------

The top's command needs about 32 GB in DRC, so its checks ran as single-check runs, each with its own output
folder, at commit 530511e with L19's record of S17 in ``runs/signoff.csv``:

- K47, ``--only lvs,drc -j 4``: lvs passes (7 of 7 items, 780 s).
- K48, every check but drc, lvs, routing, slack, electrical, corners, parasitics, antenna and the four audit
  checks, ``-j 4``: 17 passed, size open (58,101 cells against 51,000), frozen, rebuilt and faults not
  applicable. Levels passes on S17. IR drop reads 1.52% on VDD and 1.33% on VSS, power 304.0 mW at TT. The
  mutants check caught 28 of 30 and 18 of 20 in control logic, leaving the four survivors of M1 (17, 18, 102
  and 107 here), which the design review reads as unreachable.
- K49, ``--only slack,electrical,corners,parasitics,antenna -j 3``: slack 54 of 54, electrical 19 of 19,
  corners 14 of 14 and parasitics 3 of 3 pass; antenna has nothing to judge (the kit has no antenna rules).
- K50, ``--only routing -j 2``: 6 of 6 items pass (1292 s).

K49's worst items::

    setup/func/SS    pass 0.003855 ns, ctl5_req_data[88] to g_channel[5].u_request_stage.entry1[88]$_DFF_P_/D
    hold/func/SS     pass 0.040999 ns, g_channel[1].u_request_stage.port_seen$_DFF_P_/QN to ...entry1[283]$_DFF_P_/SI
    hold/func/TT     pass 0.02149 ns
    hold/func/FF     pass 0.001625 ns, ctl4_req_data[127] to g_channel[4].u_request_stage.entry0[127]$_DFF_P_/D
    hold/capture/FF  pass 0.008691 ns, g_channel[7].u_request_stage.entry1[280]$_DFF_P_/QN to ...entry0[280]$_DFF_P_/SI

K47's DRC judged no marker in the 531 windows that it drew, and failed only through the pending row
pinto_ecc:drc, which is removed. The top has no whole run on T38: its command holds about 32 GB in DRC, and its
four audit checks stop at their time-outs, so a whole run outlasts a working session.

``make signoff-scripts THREADS=4`` on T38 and L19 gives, from ``build/flat/timing.rpt``, in ps:

======== ================ ================ ================
mode     SS setup / hold  TT setup / hold  FF setup / hold
======== ================ ================ ================
func     +4.3 / +27.7     +125.1 / +14.4   +178.3 / +2.9
shift    +258.2 / +27.7   +430.1 / +14.4   +521.8 / +7.2
======== ================ ================ ================

The worst setup and hold are controller inputs into the top (ports>top); within the lanes hold is +7.6 ps at
FF, as for the lane alone. The clock report puts the top's registers at up to 856.2 ps at SS with 60.9 ps of
skew, the latest at channel 7's new WRLAT hand-off state register, the lanes' at 763.6 to 817.1 ps with 17.4
ps, the lanes' DFI registers at up to 281.5 ps, the worst skew between a top register and a lane register at
86.3 ps (u_lane5, limit 100), and the SRAM clock lead at 37.0 ps (bank 1, limit 40). Its two insertion items
fail, as the pending rows clock_insertion_top and clock_insertion_lane state, and that is the only failure
of the scripts: the scan shift simulation passes all 140 chains, the cell mix reads hold cells at 9.02% of the
top's cell area and SLVT at 16.5% (lane 3.01% and 3.6%), and the floorplan checks and the four-state reset
simulation pass.

Weaknesses of T38 and L19, as read here: setup at SS is +3.9 ps at sign-off and +4.3 ps flat, hold at FF +1.6
ps at sign-off and +2.9 ps flat, the lane's hold in capture at FF +0.03 ps, lanes 0 to 3 are clocked 60 to 70
ps ahead of the top's mean at SS, and the top's skew within its level rose from 42.6 to 60.9 ps against 80.
The route fix met a congested corner that T37 did not have; the floorplan around staging bank 1 was not
changed.

The constraint audit was tried again on T38 (K51, ``--only sdc -j 2``, sign-off 1.6d), beside the lane's DRC
draws. The functional audit began at 03:31, made its first pass over all 7,584 ports by about 04:07 and 4,620
steps of its second pass by 04:45, when it stopped at its 75-minute time-out: 12,204 of 15,168 steps, against
11,001 in K34, at about 160 steps a minute. The shift mode's audit then began. The run had not ended when this
record was written. The four audit checks stay ``tool:`` rows.
