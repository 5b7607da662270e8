Top: plain port buffers and the setup ECO
=========================================

T28 missed setup at sign-off by 5.3 ps on 35 controller inputs (run K13), and one input, scan_in[128], had no
port buffer. Both came from the port buffers: ``buffer_ports`` had taken the delay cell HB1xp67 (139 ps at
SS) for every port, and a later repair stage had removed scan_in[128]'s. Runs T29 to T31 start from T28's
placement (``6_detail_place``, unchanged since T26) and go through the clock tree stage again.

T29: plain port buffers on dont_touch port nets
-----------------------------------------------

The clock tree stage now calls ``buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R`` and then
marks every signal port's own net dont_touch (7,659 nets), so that later repairs may resize a port buffer but
never take it away. The clock tree stage ended at -89.5 ps (T28: -90.7 ps), global routing at -24.7 ps
(T28: -15.8 ps), and the router left no violation. At the end of the hold ECO (``9_hold``), on OpenRCX's
extraction:

======================== ============================================
setup, func, SS          -9.9 ps on 29 endpoints (TNS -61.0 ps), worst ``g_channel[4].u_request_stage.entry1[29]``
hold at FF / SS          +2.4 ps / +38.3 ps
======================== ============================================

The worst path shows why: ``ctl4_req_data[29]`` passes its port buffer (resized by the repair to HB1xp67 in
SLVT, 26 ps at SS) and then three delay cells, HB4, HB2 and HB4 (330 ps at SS). Before the hold ECO this
endpoint had +88 ps of setup and +7.7 ps of hold at FF; the hold ECO then put the HB2 on the chain that feeds
both registers of the port pair (``entry0`` and ``entry1``) for a hold miss of the other one, within its
10 ps setup margin on its own estimate, and routed it took 98 ps. The same endpoint ends with +46 ps of hold
slack at FF. The hold ECO's own setup repair, which only resizes, had left the setup misses as they were.

A first setup ECO stage (``9_setup``: OpenRCX extraction of the routed hold ECO, ``repair_timing -setup
-setup_margin 10 -hold_margin 3`` with no cell moved, and the changed nets routed again) took T29 to +0.04 ps on
OpenRCX, with the worst controller input at +0.87 ps; the repair stopped there on its own measure of area
against slack. A second round of the same repair on its result changed one cell, and one with a larger area
allowance ended at -1.6 ps. This is the T29 that sign-off judged. Its stage was not committed as it ran: commit
ff48190 holds it with T31's two further steps.

Sign-off on T29 (K15, K16)
--------------------------

``signoff run signoff/pinto_ecc.toml -D top=build/t29 --only slack,electrical -j 6`` (K15, 82 min, with the
lane's whole run and the routing check beside it)::

    FAIL  electrical   19 of 20 items passed, 4920 s
            fail pending/*: nothing fails under the pending row pinto_ecc:electrical: remove the row
    OPEN  slack        53 of 54 items passed, 4924 s
            fail setup/func/SS: -0.001014 ns (at least 0), ctl3_req_data[31] to g_channel[3].u_request_stage.entry0[31]$_DFF_P_/D; 10 of 40736 endpoints miss, by 0.006317 ns in all
    figures: period_ns=0.8889 setup_slack_ns=-0.001014 hold_slack_ns=0.002801

Every port now has its buffer, and every hold item passes (+2.8 ps at FF). Sign-off read the controller
inputs about 1.9 ps worse than the flow (+0.87 ps in the flow against -1.0 ps). The ten misses had 28 to 42
ps of hold slack at FF behind their delay cells (``ctl3_req_data[31]``: HB1, HB4, HB4, HB2 with +34.1 and
+30.9 ps of hold at FF on the two registers that it feeds).

``signoff run signoff/pinto_ecc.toml -D top=build/t29 --only routing -j 4`` (K16, 44 min)::

    FAIL  routing      6 of 7 items passed, 2631 s
            fail pending/*: nothing fails under the pending row pinto_ecc:routing: remove the row
    figures: wire_length_um=2.2465e+06

The routing check read the die in seven strips twice, with tiles of 17 and of 21 um, and found 227 and 97
markers; none stood in both readings, and the check counts only those, so it passes: 0 rule violations, 0
shorts, 0 opens of 114,606 signal nets. (In T28's first attempt, K13, the run had been stopped after the
first strip at 17 um, whose 12 markers were read as findings.) A bare reading of one of T29's markers with
OpenROAD's checker on the same DEF, a 20 x 24 nm "Min Width" on a patch that the router joined to a via's
enclosure, went away with a gcell step of 2,000 or 2,600 nm in place of the check's 2,428, and so did five
markers at another place; that is why the check reads twice.

T30: delay cells trimmed on setup paths
---------------------------------------

The setup ECO stage then steps down the delay cells (HB1xp67 to HB4xp67, each in its own threshold voltage)
on the worst path of every endpoint below 10 ps of setup, one size at a time, and takes a step back when the
worst hold slack through the cell would fall below 10 ps (``flow/top/trim_hold.tcl``). In T30 it found 510
delay cells and took 292 steps. On OpenRCX, every controller input was at +8.6 ps or better, and the one
endpoint below 0 was ``u_scrub_control.scr_req_ready`` at -0.01 ps: its register stands by its port at the
west end and takes lane 7's ``sts_busy`` across about 880 um, after lane 7's 470 ps from clock to output; the
paths that it launches had 126 ps of setup and 10 ps of hold slack, and those into it 175 ps of hold slack.

T31: one clock buffer of useful skew
------------------------------------

The setup ECO stage gives that register's clock pin one buffer (BUFx2 in SLVT) before it repairs. T31 is T30
with it. The stage found 570 delay cells and took 324 steps, and the router left no violation. The register's
clock now arrives at 815.7 ps at SS on OpenRCX, 16.7 ps later; setup into it reads +13.6 ps, and its output
to the port ``scr_req_ready`` keeps 160.2 ps of setup slack. It is an output port register, and whether it
stays within the port-skew bound of the sign-off clocks check is not known, since that check cannot run at the
top (``signoff/pending``, pinto_ecc:clocks). On OpenRCX's extraction of the final layout:

======================== ============================================
setup, func, SS          +9.4 ps, worst ``g_channel[7].u_request_stage.entry0[57]``; clk_cfg +60.3 ps
hold at FF / SS          +2.4 ps / +38.3 ps
cells                    104,962 (13,968.8 um2), SLVT 19.9% at the start of the setup ECO
hold cells               15,639, 1,212 um2, 8.7% of cell area (scan 1,163, macro 1,032, lane 4,847, same-domain 8,597;
                         T30's count, the stage's last report)
top clk_core registers   743.7 to 803.0 ps (router's extraction), skew 59.3 ps
router violations        0
======================== ============================================

The flat clock report on T31 (``make flat-timing clock-report``) then read the first SRAM of bank 0 leading
its input registers by up to 53.1 ps at SS, against the 40 ps of design review DR-11 (T28: 34.2 ps). The
clock tree stage, whose SRAM buffers are unchanged since T28, had read 41.4 ps on the placed estimate, and the
router's extraction 46.9 ps on the final layout. A sign-off run of slack, electrical and routing on T31 (K17)
was stopped when this was found; the DRC run on T31 (K18) was let go on.

T32: SRAM clocks delayed where they lead too far
------------------------------------------------

The setup ECO stage now reads each SRAM's lead on OpenRCX's extraction before it repairs, puts one BUFx4f in
SLVT in front of the two clock pins of each SRAM that leads by more than 36 ps, and repairs hold in place
with the 10 ps setup margin kept, before the setup repair and the trim. In T32 five SRAMs got a buffer (bank
0 macros 0, 2 and 3, bank 3 macros 0 and 1), each of which moved the SRAM's clock 50 to 60 ps later, far more
than the 15 to 20 ps that was looked for; the largest lead fell to 32.5 ps and the smallest to -48.0 ps (the
SRAM clocked after its registers), and hold repair added 766 hold buffers, most of them on those SRAMs'
inputs. The trim then found 570 delay cells and took 325 steps; the router left no violation. T32 is the
layout that ``make`` now builds (``build/top``). On OpenRCX's extraction of the final layout:

======================== ============================================
setup, func, SS          +7.4 ps, worst ``g_channel[7].u_request_stage.entry1[205]``; clk_cfg +60.2 ps
hold at FF / SS          +2.4 ps / +38.3 ps
cells                    105,733 (14,014.3 um2), SLVT 19.7%
hold cells               16,402, 1,257.6 um2, 9.0% of cell area (scan 1,176, macro 1,539, lane 4,853,
                         same-domain 8,834)
SRAM clock lead          at most 32.4 ps (router's extraction)
top clk_core registers   743.4 to 802.7 ps (router's extraction), skew 59.3 ps
router violations        0
======================== ============================================

A buffer of a smaller delay would have kept more lead for the SRAMs' hold and cost fewer hold buffers; the
stage does not yet size it to the lead that it has to remove.

Flat timing, clock report and scan shift on T32
-----------------------------------------------

``make -k flat-timing clock-report clock-report-lane THREADS=4`` on T32 with L15, the top's parasitics from
OpenRCX and each lane's from its own flow::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   SS            7.0          0.0       25.6          0.0
    func   TT          106.3          0.0       14.2          0.0
    func   FF          152.3          0.0        2.7          0.0
    shift  SS          287.9          0.0       25.6          0.0
    shift  TT          457.2          0.0       14.2          0.0
    shift  FF          541.4          0.0        6.1          0.0
    Worst setup path: 7.0 ps in func at SS, ports>top: ctl7_req_data[205] -> g_channel[7].u_request_stage.entry1[205]$_DFF_P_/D
    Worst hold path: 2.7 ps in func at FF, ports>top: ctl4_req_data[7] -> g_channel[4].u_request_stage.entry0[7]$_DFF_P_/D

Every class within the top, within each lane and between the levels meets setup and hold at every corner,
and the project's flat report lists no pending row (T28: -5.1 ps of setup). The clock report at SS:

======================================= ================ =========================================================
figure                                  limit            T32
======================================= ================ =========================================================
top registers' insertion                350 ps           864.2 ps, skew 69.5 ps (T28: 849.3 ps, 43.8 ps)
lanes' registers' insertion             600 ps           779.7 to 832.0 ps (u_lane5), skew 18.4 ps
clk_dfi insertion                       350 ps           268.8 ps, skew 18.2 ps
skew between top and lane registers     100 ps           64.8 ps at most (u_lane1)
SRAM clock lead over input registers    40 ps            33.1 ps (bank 2, macro 0; 23.0 ps at FF)
======================================= ================ =========================================================

The top's skew grew from 43.8 to 69.5 ps with T29's new clock tree stage, within its 80 ps (traced in
`Top skew by region`_ below). On T31, before the SRAM step, the same report read 53.1 ps of SRAM lead. The
two insertion figures stay open (design review DR-19).

Top skew by region
~~~~~~~~~~~~~~~~~~

``make clock-regions`` traces each of the top's 17,202 clk_core registers up its clock net to the trunk's gate
copy that feeds it, and lists each region's pads and arrivals at SS in the flat session. It was run on T32 and,
with ``FLAT=build/flat_t28 FLAT_TOP_NETLIST=build/t28/final.v flat_top_spef=build/t28/final.rcx.spef``, on
T28:

====== ========= ============ ================== ============ ==================
region registers pads T28/T32 mean ps T28        mean ps T32  spread ps T28/T32
====== ========= ============ ================== ============ ==================
0      1,259     5 / 4        832.0              800.8        13.8 / 20.9
1      1,536     5 / 5        811.6              804.3        11.4 / 15.0
2      1,446     6 / 6        825.7              833.6        18.0 / 15.9
3      4,788     5 / 5        817.0              825.9        19.6 / 19.2
4      4,075     5 / 6        825.9              851.0        20.3 / 22.1
5      1,384     6 / 6        841.1              842.6        14.2 / 11.6
6      1,553     6 / 5        827.9              823.0        16.1 / 22.4
7      1,161     6 / 6        818.8              825.6        14.2 / 17.1
all    17,202                 823.5              829.8        43.8 / 69.5
====== ========= ============ ================== ============ ==================

The spread inside each region stayed near 20 ps. What grew is the spread of the region means, from 29.5 to
50.2 ps: the balancing step pads each gate copy in whole BUFx4 stages of about 26 ps, from arrivals on the
placement estimate, and after T29's port buffers three regions rounded the other way (region 0 lost a pad,
regions 4 and 6 changed by one). Region 0, now a pad short, holds the earliest registers (channel 0's
response stage, 794.8 ps), and region 4, a pad long, the latest (bank 2's write data, 864.2 ps). Pads of
half the step, or a second balancing pass on extracted arrivals after routing, would take most of it back;
neither has been tried.

``make scan-shift SCAN_TOP_DB=build/top/final.odb`` on T32 and L15 shifted a pattern through all 140 chains
of the block on the routed netlists and found every bit at its ``scan_out``::

    scan_shift: PASS 140 chains, 2109 shift cycles
    scan_shift: build/scan/top simulated in 188 s, exit status 0

DRC on T31 (K18, stopped)
-------------------------

``signoff run signoff/pinto_ecc.toml -D top=build/t31 --only drc -j 5 --out build/signoff/pinto_ecc.K18`` was
started on T31 at 02:18, beside other runs. It spent 38 minutes cutting the GDS into its 531 windows and then
ran the deck on them at two to three windows a minute; it was stopped at 03:47, with 136 windows done, to free
memory for the runs below, and it judged nothing. T32 differs from T31 by the SRAM step of the setup ECO
(773 cells added or resized and their nets routed again), so DRC has judged neither layout.

The deck's reports of the 136 windows hold markers in 25 rules. Fifteen of them also stand in the lane's
41 windows of run S10, whose drc check passed with a note that 12 rules which stock blocks break too are not
judged: V4.M5.AUX.2, V2.M3.AUX.2, LIG.S.4-5, M4.S.5, V0.S.1, LIG.LISD.S.7, M4.W.5, M4.S.3, GATE.S.1,
GCUT.AUX.1, M4.S.4, ACTIVE.AUX.1, V1.M2.EN.2, M2.A.1 and a rule with a blank name. The others appear only at
the top, counted over the 136 windows: V5.M6.AUX.2 (36,524), V6.M7.AUX.2 (3,306), M5.S.5 (2,056), M4.S.2 (48),
M6.W.5 (8), M3.A.1 (4), M5.W.5 (2), GATE.ACTIVE.S.4 (2), M2.S.2 (1) and M2.S.6 (1). Which of them the check
judges was not read from it; the first two are of the same kind as the lane's via rules on M5 and M3.

Sign-off on T32 (K19, K20)
--------------------------

``signoff run signoff/pinto_ecc.toml -D top=build/t32 --only slack,electrical,routing -j 6 --out
build/signoff/pinto_ecc.K19`` on T32, from 02:43, with other runs beside it for most of its time::

    FAIL  electrical   19 of 20 items passed, 5936 s
            fail pending/*: nothing fails under the pending row pinto_ecc:electrical: remove the row
    FAIL  slack        54 of 55 items passed, 5939 s
            fail pending/*: nothing fails under the pending row pinto_ecc:slack: remove the row
    FAIL  routing      6 of 7 items passed, 7571 s
            fail pending/*: nothing fails under the pending row pinto_ecc:routing: remove the row
    figures: wire_length_um=2.2473e+06 period_ns=0.8889 setup_slack_ns=0.006399 hold_slack_ns=0.00258

All three checks pass on their merits, and their rows are removed. Routing read 240 markers with tiles of
17 um and 107 with tiles of 21 um, none in common: 0 rule violations, 0 shorts, 0 opens of 115,375 signal
nets. Worst slack of each session's reports, in ps:

======== ================ ================ ================
mode     SS setup / hold  TT setup / hold  FF setup / hold
======== ================ ================ ================
func     +6.4 / +38.3     +106.5 / +20.1   +152.2 / +2.6
shift    +814.8 / +38.3   +841.9 / +20.1   +853.6 / +6.3
capture  +814.8 / +38.3   +841.9 / +20.1   +853.6 / +6.3
======== ================ ================ ================

Sign-off read setup 1.0 ps worse and hold 0.2 ps better than the flow's +7.4 and +2.4 ps; flat timing read
+7.0 and +2.7 ps.
``signoff run signoff/pinto_ecc.toml -D top=build/t32 --only lvs -j 2 --out build/signoff/pinto_ecc.K20`` on the
same layout, from 04:08 to 04:42::

    PASS  lvs          7 of 7 items passed, 2041 s
    lvs  gds/wires, gds/cells, wells, devices, ports (0 of 7671 lack their label on their pin), shorts (0 shorts),
         opens (0 of 115377 nets open): pass

As with T28, the SRAMs are black boxes taken as their LEF pins and the lanes are traced to their pins.

T33: SRAM lead buffers of BUFx12f
---------------------------------

``make top-port-clocks`` (``runs/top-signoff.rst``, section "Port registers and clock slew at the top") found on
T32 that the ten clock pins of the five SRAMs behind the setup ECO's lead buffers switch in 70.6 to 71.2 ps at
TT, against the 60 ps clock slew limit; every other clock pin of the top switches within 24.8 ps. Each BUFx4f
drove the SRAM's two clock pins (25 fF each in the SRAM's view) and delayed it by 50 to 60 ps. The stage now
inserts a BUFx12f (commit 86ee428). A first try that picked the size from the stage's own slew estimate read
53 to 55 ps at SS for every size from BUFx4f to BUFx12f and so always ended on BUFx12f; the estimate cannot
choose, and the fixed cell replaced it. T33 is T32 with that change, built again from the routed hold ECO by
``make top-gds top-route`` (in build/top33, moved to build/top afterwards). On OpenRCX's extraction of the
final layout:

======================== ============================================
setup, func, SS          +7.4 ps; clk_cfg +60.2 ps
hold at FF / SS          +2.4 ps / +38.3 ps
cells                    105,219 (13,984.8 um2), SLVT 19.8% (``scripts/cell_mix.py``)
setup ECO                259 cells added (T32: 773), 554 new, resized or moved, 1,012 nets routed again
hold cells               15,888, 1,227.0 um2, 8.77% of cell area (macro 6,219, scan 1,136, same-domain
                         8,533, cross-domain 0; ``scripts/cell_mix.py``)
SRAM clock lead          at most 33.8 ps after the stage's insertion (router's extraction); the five
                         delayed SRAMs now lead by 18.4 to 33.8 ps
SRAM clock pin slew, TT  at most 31.1 ps (``make top-port-clocks``)
top clk_core registers   794.7 to 864.2 ps at SS, skew 69.5 ps (OpenRCX)
router violations        0; antenna violations 0
======================== ============================================

``make -k flat-timing clock-report clock-report-lane`` on T33 with L15::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   SS            7.8          0.0       25.6          0.0
    func   TT          107.5          0.0       14.2          0.0
    func   FF          152.9          0.0        3.4          0.0
    shift  SS          287.9          0.0       25.6          0.0
    shift  TT          457.2          0.0       14.2          0.0
    shift  FF          541.4          0.0        6.1          0.0
    Worst hold path: 3.4 ps in func at FF, ports>top: ctl4_req_data[7] -> g_channel[4].u_request_stage.entry0[7]$_DFF_P_/D
    SRAM clock pins ahead of their input registers (ps), largest lead
      SS: 34.6 at g_bank[0].u_bank.u_ram.g_macro[0].u_macro/wclk (pin at 791.7, g_bank[0].u_bank.read_enable_q$_DFF_P_; least lead 12.6), 32 pins
    flat_report: PASS
    clock_insertion_top  top insertion_core 864.2 ps at SS against 350 ps
    clock_insertion_lane  u_lane5 insertion_core 831.9 ps at SS against 600 ps
    clock_report: FAIL (2 items)

Against T32, flat setup gains 0.8 ps and hold at FF 0.7 ps, the largest SRAM lead is 34.6 ps (T32: 33.1, limit
40), and the two insertion rows stay as they were. The project's floorplan check passes on T33's final DEF.

``make scan-shift-top SCAN_TOP_DB=build/top/final.odb`` on T33 and L15 shifted a pattern through all 140
chains and found every bit at its ``scan_out``::

    scan_shift: PASS 140 chains, 2109 shift cycles
    scan_shift: build/scan/top simulated in 110 s, exit status 0
