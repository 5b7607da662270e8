Top: whole sign-off runs and the machine's memory
=================================================

The top's first whole run (S4, on T16) had not ended when its session closed. Two more whole runs of the same
layout, ``signoff run signoff/pinto_ecc.toml --record``, were started with the time-outs lengthened by a quarter
(``patience = 1.25``), so that the constraint audit, which cannot finish on the top's 7,671 ports, would stop
within the session. Neither gave a verdict: the machine ran out of memory, and the kernel stopped the
sign-off command's own process both times.

======== ======= ========================================================= ==========================================
attempt  started  stopped                                                   what else ran beside it
======== ======= ========================================================= ==========================================
S6a      06:49   after 38 min; the command's process held 14.3 GB           the lane's whole run, the L11 and T18
                                                                            layout runs, two top-level timing
                                                                            sessions of other work
S6b      08:22   after 48 min; the command's process held 29.4 GB           the lane's whole run, two top-level
                                                                            timing sessions of other work
======== ======= ========================================================= ==========================================

The kernel's lines for the second::

    Out of memory: Killed process 2307 (python3) total-vm:34351700kB, anon-rss:29370960kB, ... oom_score_adj:0

Before it stopped, S6b passed lock, structure, design, bench, coverage, equiv, gatesim, grid, crossings, mutants
and rtl, and left size open as listed. Structure and crossings, which failed in S4 for want of entries, now
pass in a whole run. The lane's first attempt at its own whole run (S5a) was stopped the same way at 08:18,
holding 12.2 GB, while a CI check ran beside it.

The top's whole run therefore needs the machine to itself: about 30 GB for the command and up to 9 GB for
each timing session of the flat top, on a machine of 47 GB. At the rate of S4 it then takes four to five
hours, most of it in DRC over 531 windows and in the two constraint audits that stop at their time-outs. It is
the first thing to run in the next session, with nothing beside it.

Whole run on T24 (S8)
---------------------

``signoff run signoff/pinto_ecc.toml --record -j 6`` was started on T24 at 13:24, at commit 4df2b5e, beside the
lane's whole run (S7), which was given the lower claim on memory. It passed its first checks in 51 minutes::

    PASS  lock, structure, design, bench (24 of 24), coverage, equiv, gatesim (24 of 24), mutants, rtl
    OPEN  size         fail cells: 57231 cells (at most 51000), buffers and ties aside; 34000 planned
    FAIL  crossings    16 unlisted crossings in func (scan_cap_en[0] and [1] to the lanes' scan_cap_en pins),
                       8 in capture (u_core_reset_sync.stage[1] to the lanes' rst_core_n), and the entry
                       static/u_lane*.scan_out matching no crossing
    OPEN  lvs          fail shorts: 7 shorts: net43967 to net54061, net44052 to net44116, ...

The command's own process held 26.9 GB during LVS. Its DRC then ran the deck on the die's 531 windows, three to
five at a time, at about 2.7 windows a minute, and its first timing session (func at SS) had written its
reports but no check had judged them. At that rate DRC alone would
have ended near 17:25, after the time this session could give it, so the run was stopped at 14:55 with 135
windows done, and the checks that judge the layout were run on their own instead (run K11). S8 gave no verdict.

The crossings items come from two changes since the top's last crossing run: the lanes' views now carry the
test arcs (run K6), which makes the lanes' capture enables endpoints and times the lanes' scan outputs from
clk_core, and the capture mode is new. The configuration now lists the first two and drops the third.

The lane's whole run on L15 (S7)
--------------------------------

``signoff run signoff/ecc_lane.toml --record -j 4`` was started on L15 at 11:37, at commit a4edf40 (the same
lane sources and configuration as 4df2b5e). In its first 2 h 1 min it passed lock, size, placement, structure,
design, lvs, grid, crossings, equiv, rtl, power, parasitics, electrical, slack (45 of 45 items, capture
included), corners, ir, routing, coverage, bench, drc, gatesim and mutants, 22 checks with none failed (rebuilt,
frozen, antenna and macros had nothing to judge). What was left is the constraint audit, which times each of the
lane's ports in turn in each mode: func and shift ran side by side from 12:26 to about 15:35, and the capture
audit started only at about 15:09 and had timed 1527 of its about 2,070 port steps at 17:07, at 9 to 16 a minute. The
session had to end before it did, so S7 gave no verdict, and clocks, sdc, constrained, exceptions, levels,
goals, faults and record were not judged. The lane's run should start first in a session, on a machine with
nothing else on it, so that its three audits run side by side from the start; that takes about 3.5 hours.

The layout checks on T24 (K11)
------------------------------

``signoff run signoff/pinto_ecc.toml --only crossings,placement,macros,grid,routing,power,ir,corners,parasitics,slack,electrical
-j 6 --out build/signoff/pinto_ecc.K11`` on T24 at commit 08e53dd, started at 14:55. Its timing sessions ran
one at a time, about 8 minutes each::

    PASS  crossings (9 of 9), placement, macros (11 of 11), grid, power (12 of 12), parasitics, corners
    OPEN  electrical   fail port_buffers: 1169 ports meet logic with no buffer or pad between: dfi0_wrdata[0], ...
    OPEN  slack        fail setup/func/SS: -0.018012 ns, ctl1_req_addr[21] to
                       g_channel[1].u_request_stage.entry1[272]$_DFF_P_/D; 170 of 40715 endpoints miss
                       fail hold/func/FF: -0.022905 ns, u_correct_pipe.stage_line[5][28]$_DFF_P_/QN to
                       g_channel[6].u_scrub_channel.result_entry0[56]$_DFF_P_/D; 1258 of 40548 endpoints miss
                       (and hold at SS -4.2 ps on 1 endpoint and at TT -11.9 ps on 32, in each mode; 288 at FF
                       in shift and in capture)

Routing and ir had not ended when this record was written. The worst hold path launches in clock region 3,
fed from the trunk's west half, and captures in region 4, fed from the east half through six pad buffers: at FF
the capture clock arrives at 603.4 ps and the launch clock at 490.4 ps, and reconvergence gives back only
25.9 ps, since the two paths part at the trunk's root. The flow's final report reads hold +5.3 ps at FF and
the project's flat timing +4.7 ps on the same layout with the same constraints, so something in the way the
two read these paths differs from sign-off's reading by about 28 ps; that is the first thing to find in the
next session. In shift the DFI output hold miss of T16 (-454 ps) is gone, as run K6 predicted, and capture
shows no miss of its own.

The lane's whole run on L15 (S9)
--------------------------------

``signoff run signoff/ecc_lane.toml --record -j 8`` was started on L15 at 17:44, at commit 03f6b09, first in the
session, with the three constraint audits side by side from 17:57. In its first 70 minutes it passed the same 22
checks as S7 (slack 45 of 45 items, with setup +5.7 ps and hold +5.0 ps), and frozen, rebuilt, antenna and
macros had nothing to judge. Layout runs of the top (T25 to T28), a sign-off run of the top (K12) and a CI check
then shared the machine, and the three audits, each one process on one core, had each done about 1,600 of their
some 2,070 port steps when their 180-minute time-out (``patience = 3``) stopped them at 21:13::

    ERROR sdc          0 of 1 items passed, 12538 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out)
    ERROR exceptions, clocks, constrained: the same
    SIGNOFF FAIL ecc_lane (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions

The run wrote its figures to ``runs/signoff.csv`` (setup 5.722 ps, hold 5.018 ps, cell area 13,079 um2, power
17.08 mW); the audits' own figures are missing from it, since they never ended. The lane's patience is now 5, the
four checks are pending rows, and the run is to be repeated with the machine to itself. The lane's audits passed
within 180 minutes once before, on L10 in run S3, on a machine with less beside them.

Sign-off's timing and LVS on T28 (K13, K14)
-------------------------------------------

``signoff run signoff/pinto_ecc.toml --only slack,electrical -j 4 --out build/signoff/pinto_ecc.K13b`` on T28 at
commit cbc2e97, from 21:46 to 22:59 (a first attempt that also took routing and lvs was stopped after 22
minutes, while the command was still reading the routing check's first tile, and is not counted)::

    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[128]
    OPEN  slack        53 of 54 items passed
            fail setup/func/SS: -0.00529 ns (at least 0), ctl7_req_data[8] to
                 g_channel[7].u_request_stage.entry0[8]$_DFF_P_/D; 35 of 40736 endpoints miss, by 0.09608 ns in all
    figures: period_ns=0.8889 setup_slack_ns=-0.00529 hold_slack_ns=0.000835

Worst slack of each session's reports, in ps:

======== ================ ================ ================
mode     SS setup / hold  TT setup / hold  FF setup / hold
======== ================ ================ ================
func     -5.3 / +32.5     +111.3 / +19.6   +129.9 / +0.8
shift    +813.9 / +32.5   +841.0 / +19.6   +853.2 / +5.3
capture  +813.9 / +32.5   +841.0 / +19.6   +853.2 / +5.3
======== ================ ================ ================

Every hold item passes, in every mode and at every corner, for the first time at the top. The flow read the
same setup paths at -1.1 ps and flat timing at -5.1 ps; sign-off's -5.3 ps is the flat figure, and the 4 ps
between them and the flow was not traced. The DFI ports' buffers are in; ``scan_in[128]`` lost its buffer after
the clock tree stage, where the flow looks for inputs without one.

``signoff run signoff/pinto_ecc.toml --only lvs -j 2 --out build/signoff/pinto_ecc.K14`` on the same layout, from
21:46 to 22:19::

    lvs  gds/wires, gds/cells, wells, devices, ports (0 of 7671 lack their label), shorts (0 shorts), opens
         (0 of 112961 nets open): pass; pending/*: nothing fails under the pending row pinto_ecc:lvs: remove the row

The row is removed. Routing, DRC and the whole run on T28 were not run in this session.

The lane's whole run on L15 (S10)
---------------------------------

``signoff run signoff/ecc_lane.toml --record -j 8`` (patience 5) was started on L15 at 23:50 on the next day, at
commit 32dd63a, first in the session and at first alone. By 00:42 it had passed 22 checks (lock, placement,
size, structure, design, crossings, lvs, equiv, grid, parasitics, electrical, slack with 45 of 45 items,
corners, routing, coverage, rtl, bench, power, drc, ir, gatesim and mutants; frozen, rebuilt, antenna and
macros had nothing to judge). The mutants check left the six survivors that the design review reads as
unreachable (L10's 6, 24, 92, 102, 108 and 109, by the same lines). Its three constraint audits ran from
00:09.

At 01:16 the kernel stopped the command's own process (12.6 GB) for want of memory, while a sign-off run of the
top (K15, timing) and the top's routing check (K16, one OpenROAD session of 11.5 GB) ran beside it, with two
small timing sessions of other work::

    Out of memory: Killed process 20858 (python3) total-vm:16890540kB, anon-rss:12571432kB, ... oom_score_adj:0

The three audit processes, left without their parent, ran on and wrote all of their port steps by about 03:20
(about 2,070 in each of the two passes of each mode; func, the slowest, from 00:09 to 03:20), but nothing was left
to judge them, and the run gave no verdict and recorded nothing. Runs S6a and S6b at the start of this record had
shown the risk; the top's checks should not have been started beside it. The audits' pace shows that on this
machine and sign-off version they end within about 3 h 15 min, within the lane's 300-minute time-out. The four
audit checks stay pending rows.

Both levels rebuilt on a new machine
------------------------------------

The machine was replaced during the session after S10, with a first start of S11 and a DRC run on T32 (K22) in
flight; both were lost unjudged, and the next session began with an empty build folder. ``make lane
lane-equiv`` (four threads) and then ``make top-gds top-route THREADS=6`` (the routing stages pin eight) rebuilt both levels from
commit 320451f, whose flow and constraints are those of L15 and T32. The rebuilt lane's final report reads what
L15's did (clk_core +57.6 ps, clk_dfi +5.0 ps, hold +6.1 ps, cell area 13,078.9 um2), and the rebuilt top's
OpenRCX report what T32's did (clk_core +7.4 ps, clk_cfg +60.2 ps, hold +2.4 ps), so the runs below name them
L15 and T32. The top took 13 minutes from synthesis to GDS on this machine, which also ran sign-off's checks
about twice as fast as the last one. A byte-for-byte comparison with the earlier databases was not possible,
since those were on the replaced machine.

The lane's whole run on L15 (S11)
---------------------------------

``signoff run signoff/ecc_lane.toml --record -j 6`` (patience 5) on L15 at commit 320451f, from 11:29 to 13:36,
with the top's build and the top's DRC run (K23) beside it. In 29 minutes it passed 22 checks, the same as S10,
and its three constraint audits then ran side by side and ended within the run::

    PASS  lock, placement, size, structure, design, grid, equiv, lvs, parasitics, electrical, slack (45 of 45),
          corners, crossings, routing, coverage, rtl, power, bench, ir, drc (41 of 204 windows), gatesim (24 of
          24), mutants
    FAIL  exceptions   3 of 4 items passed, 7594 s
            fail pending/*: nothing fails under the pending row ecc_lane:exceptions: remove the row
    FAIL  constrained  26 of 27 items passed, 7595 s
            fail pending/*: nothing fails under the pending row ecc_lane:constrained: remove the row
            note: timed by set_max_delay alone, with no port budget: rst_dfi_n
    FAIL  clocks       24 of 25 items passed, 7595 s
            fail pending/*: nothing fails under the pending row ecc_lane:clocks: remove the row
    FAIL  sdc          30 of 31 items passed, 7596 s
            fail pending/*: nothing fails under the pending row ecc_lane:sdc: remove the row
    N/A   frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL ecc_lane (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions

Every check of the lane passed on its own items, the audits included, for the first time since S3 on L10. The
verdict is FAIL only because the four audit checks still stood as pending rows when the run started, and a row
with nothing failing under it fails its check. The rows are now removed; the run has not been repeated without
them, so the lane has no SIGNOFF PASS on record yet. The mutants check left the same six survivors as S10, and
the run wrote its figures to ``runs/signoff.csv`` (setup 5.722 ps, hold 5.018 ps, 150,827 timed endpoints, 21
exceptions).

The top's DRC on T32 (K23)
--------------------------

``signoff run signoff/pinto_ecc.toml --only drc -j 6 --out build/signoff/pinto_ecc.K23`` on T32, from 11:54 to
13:06, beside S11. The deck ran in 72 minutes, cutting the GDS took about ten of them::

    FAIL  drc          3 of 4 items passed, 4308 s
            pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 258 rules
            fail pending/*: nothing fails under the pending row pinto_ecc:drc: remove the row
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
            note: the deck ran on 531 of the die's 2652 windows; --seed draws others
            note: 265586 markers lie in 17 rules that stock blocks break too, and are not judged

No judged rule has a marker in the 531 windows drawn, and the row is removed. The deck covers a fifth of the
die's windows, as the check draws them; the other four fifths were not run. The M4.S.2 markers at the SRAMs'
pin edges that run K18 had shown on T31 (24 nm between the abstract's signal pins and its own supply rails)
fall among the stock rules here, as do the V5.M6.AUX.2 and V6.M7.AUX.2 markers of the grid.

The top's other checks on T32 (K24)
-----------------------------------

``signoff run signoff/pinto_ecc.toml --only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,
crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,electrical,rebuilt,
goals,faults -j 4 --out build/signoff/pinto_ecc.K24`` on T32 at commit 5aec038, started at 14:10 beside a CI
check, to judge on T32 every check but drc (K23), levels (which needs the lane's SIGNOFF PASS) and the four
audit checks. By 15:11 it had given::

    PASS  lock, structure (7 of 7), design (14 of 14), equiv (6 of 6), bench (24 of 24), coverage, gatesim
          (24 of 24), rtl (7 of 7), placement, mutants, grid (7 of 7), crossings (9 of 9), macros (11 of 11),
          power (12 of 12), and by 15:30 lvs (7 of 7), parasitics, electrical (19 of 19), slack (54 of 54) and
          corners (14 of 14)
    OPEN  size         1 of 2 items passed
            fail cells: 56983 cells (at most 51000), buffers and ties aside; 34000 planned [open: ...]
    N/A   frozen, rebuilt, antenna

Routing and ir had not ended at 15:30, when this record was written, and the run stops with the session.
Routing passed on T32 in K19; ir was last judged on T24 (K11). Size is the pending row ``pinto_ecc:size``, now with T32's figure.

Both levels rebuilt again, and flat timing through its shared loader
--------------------------------------------------------------------

The machine was replaced again before the next session. ``make lane lane-equiv`` and ``make top-gds top-route
THREADS=6`` rebuilt L15 and T32 from commit 6a8f067 with the recorded figures (lane 13,078.9 um2; top on
OpenRCX setup +7.4 ps, clk_cfg +60.2 ps, hold +2.4 ps at FF). ``make flat-timing clock-report
clock-report-lane`` then ran for the first time since the flat sessions share ``flow/flat/load.tcl`` (commit
616e6c4) and gave T32's recorded figures: setup +7.0 ps in func at SS, hold +2.7 ps at FF, flat_report PASS,
and clock_report failing on the two insertion rows only.

Port registers and clock slew at the top
----------------------------------------

The constraint audit that gives the clocks check its port-skew and clock-slew items cannot finish at the top
(``pinto_ecc:clocks``), so ``make top-port-clocks`` stands in for those two items. It reads the top as sign-off
does, the final database with the lanes and SRAMs by their Liberty views and OpenRCX's extraction, one corner a
session in the functional mode, and writes ``build/top/reports/ports_CORNER.tsv``; ``scripts/port_clocks.py``
judges them:

- each of the top's registers on a path from or to a controller port (``ctl*``, ``scr_*``, ``cfg_phase``,
  against clk_core) or a configuration port (``axi_*``, ``irq``, against clk_cfg) must be clocked within 5% of
  its clock's period of the mean arrival that the constraints' ``at_mean_arrival`` gives, every latency taken
  midway between its early and late arrival as that mean takes it, at SS, TT and FF;
- every register clock pin and every SRAM clock pin must switch within 60 ps at TT.

These are the ASAP7 figures of the clocks check as the lane's whole runs apply them (port skew within 44.4 ps,
5% of 888.9). What the stand-in leaves out: the DFI ports, whose budgets count from their clock's edge at the
port and which reach the lanes' registers only (the lane's own run judges those against the lane's mean);
the test, reset and clock ports; the 137 controller address bits that reach no register of the top; the
clocks check's other items. Its six cases in ``scripts/test_checks.py`` show it failing on an offset, an SRAM
slew, a count, a missing row and a missing corner.

A first version compared late arrivals with the constraints' mean, which is a midpoint, and read every port
register 17 to 85 ps after it; taking each register's latency as the same midpoint gave the figures below.

On T32::

    corner clock         mean   limit  ports   latest  earliest  over
    SS     clk_core     777.4    44.4   4934    +30.3     -33.6     0
    SS     clk_cfg      735.7    88.9     95     +2.9      -3.9     0
    TT     clk_core     635.9    44.4   4934    +21.7     -24.4     0
    FF     clk_core     558.1    44.4   4934    +17.5     -22.1     0
    Clock pin slew at TT (ps); limit 60
      top             24.8  over 17295 pins
      top_macros      71.2  over 32 pins, at g_bank[3].u_bank.u_ram.g_macro[0].u_macro/wclk
      SRAM clock pins over 60 ps: 10 of 32
    clock_slew_top  top_macros clock pin slew 71.2 ps at TT against 60 ps ...; 10 of 32 SRAM clock pins over
    port_clocks: FAIL (1 item)

The useful-skew register ``u_scrub_control.scr_req_ready`` lies 13.7 ps before the mean at SS, 7.0 at TT and
3.1 at FF. The ten slow pins are those of the five SRAMs behind the setup ECO's BUFx4f lead buffers; T33
(``runs/top-setup-eco.rst``) drives them with BUFx12f, and on T33 the same run passes: port registers within
-33.6 and +30.3 ps of the mean at SS, every SRAM clock pin within 31.1 ps at TT::

    port_clocks: PASS

The top's whole run on T32 (S13), stopped by the machine's memory
-----------------------------------------------------------------

``signoff run signoff/pinto_ecc.toml --record -j 4`` was started on T32 at 16:55, at commit 6a8f067, beside
the lane's whole run S12. While it ran, T33 was built and timed beside both (a layout stage, six flat timing
sessions and the port sessions), and at 17:33 the kernel stopped the command's own process, which then held
31.8 GB::

    Out of memory: Killed process 9643 (python3) total-vm:36007788kB, anon-rss:31787536kB, ... oom_score_adj:0

By then it had passed lock, structure, design, bench, equiv, coverage, gatesim, placement, rtl and mutants, and
left size open (56,983 cells). T33 replaces T32 as the layout that ``make`` builds, so the top's whole run
was started again on T33, with the machine kept for it.

The lane's whole run on L15 (S12): SIGNOFF PASS
-----------------------------------------------

``signoff run signoff/ecc_lane.toml --record -j 6`` on L15 at commit 6a8f067, the first whole run since the
four audit rows left ``signoff/pending``, from 16:29 to 19:02 (9,130 s; the top's run S13, T33's layout stages
and timing sessions ran beside it for part of the time)::

    PASS  lvs (7 of 7), equiv (5 of 5), parasitics, electrical (19 of 19), slack (45 of 45), corners (14 of 14),
          crossings (10 of 10), grid, coverage, power, routing, ir, bench (16 of 16), drc, rtl, gatesim
          (24 of 24), mutants, lock, placement, size, structure, design
    PASS  exceptions   3 of 3 items passed, 9128 s
    PASS  clocks       24 of 24 items passed, 9129 s
    PASS  constrained  26 of 26 items passed, 9129 s
    PASS  sdc          30 of 30 items passed, 9130 s
    SIGNOFF PASS ecc_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures equal S11's, so ``runs/signoff.csv`` is unchanged: setup +5.7 ps, hold +5.0 ps, power 17.08 mW,
clock insertion 259.2 ps, skew 17.9 ps, port skew 9.7 ps and clock slew 34.6 ps at TT. The top's port clock
session reads the lane's registers in the assembled block at 34.8 ps of clock slew at TT, against the 34.6 ps
that sign-off reads for the lane alone.

The top's whole run on T33 (S14)
--------------------------------

``signoff run signoff/pinto_ecc.toml --record -j 5`` on T33 at commit f98f253 (the layout and constraints of
every later commit up to this record are the same), started at 18:59 with nothing else on the machine but the
last audit of the lane's run S12 (until 19:02) and a CI check (19:57 to 20:12). By 20:41 it had given::

    PASS  lock, structure (7 of 7), design (14 of 14), bench (24 of 24), equiv (6 of 6), coverage, gatesim
          (24 of 24), rtl (7 of 7), placement (4 of 4), mutants, grid (7 of 7), lvs (7 of 7, 3400 s),
          crossings (9 of 9), power (12 of 12), parasitics (3 of 3), electrical (19 of 19), slack (54 of 54),
          corners (14 of 14), ir (2 of 2, 5414 s)
    OPEN  size         1 of 2 items passed (56,983 cells against 51,000)

Its DRC had drawn 308 of its 531 windows then, and the constraint audit of the functional mode had begun at
20:29. Later::

    PASS  drc          3 of 3 items passed, 8761 s

The worst slack of each timing session (``timing/MODE/CORNER/sta.tsv``), in ps:

======== ================ ================ ================
mode     SS setup / hold  TT setup / hold  FF setup / hold
======== ================ ================ ================
func     +5.6 / +38.3     +106.7 / +20.1   +152.2 / +2.6
shift    +812.4 / +38.3   +841.0 / +20.1   +852.6 / +7.9
capture  +812.4 / +38.3   +841.0 / +20.1   +852.6 / +7.9
======== ================ ================ ================

Setup at SS reads 0.8 ps worse than T32's +6.4 (K19), hold at FF the same +2.6 ps. The run takes its
sessions one at a time, so the three modes' audits follow each other. The functional mode's audit stopped at
its 75-minute time-out at 21:44 with 1,430 of its 7,584 port steps done (``timing/func/SS/audit.tsv``), about
19 a minute, which puts one mode's audit near 6 h 40 min and the three near 20 hours; the shift mode's audit
began at 21:46. The run's routing, record and level checks had not reported when the session had to end,
and the run stops with it, so S14 gives no verdict.

Two checks were run on their own on T33 beside it:

- ``signoff run signoff/pinto_ecc.toml --only levels -j 1 --out build/signoff/pinto_ecc.K25`` at 21:48 (K25)::

      PASS  levels       1 of 1 items passed, 65 s

  It reads the lane's SIGNOFF PASS of S12 on the same GDS and RTL.
- ``signoff run signoff/pinto_ecc.toml --only routing -j 2 --out build/signoff/pinto_ecc.K26`` from 21:49
  (K26), which had not reported by 22:18, when the session had to end; routing on T33 is therefore not
  judged (it passed on T32 in K19, and T33's router reports 0 violations).
