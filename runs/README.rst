Runs
====

Every run that decided something is listed here, failed ones too, with a short record beside this file. Timing
is at SS (0.63 V, 100 C) with 5% early and late derates on cells and nets and 10% on the SRAMs. Before the clock
tree it rests on ideal clocks and placement parasitics, so every slack there is an estimate. Up to T13 the top
used views of the placed lane with ideal clocks; from T14 on it uses the routed lane's views of L10, written one
corner per session. The SRAM has only a typical timing view, so every top figure that rests on it is an
estimate too. DRC is not run before routing.

Layout runs
-----------

=========== ======== ============ ================ ============ ========= ========= ======= ============== ===================================
run         level    stage        clk_core WNS ps  TNS ps       hold ps   overflow  DRC     cell area um2  record
=========== ======== ============ ================ ============ ========= ========= ======= ============== ===================================
L1          lane     synthesis    --               --           --        --        --      9,266          `Lane first placement`_
L3          lane     placed       -217.0           -531,297     -14.7     0.0997    not run 11,648         `Lane first placement`_
L4          lane     placed       -140.5           -114,676     -14.7     --        not run 11,632         `Lane first placement`_
L5          lane     placed       -147.0           -356,249     -15.2     0.0993    not run 11,745         `Lane first placement`_
L7          lane     placed       +91.1            0            -12.0     0.0981    not run 11,720         `Lane first placement`_
T1          top      placed       -164.7           -36,589      --        0.098     not run --             `Top first placements`_
T2          top      placed       -60.9            -8,499       -23.8     --        not run --             `Top first placements`_
T5          top      placed       -24.7            -184.5       --        --        not run --             `Top first placements`_
T6          top      placed       -131.9           -3,234       --        --        not run 9,080 (synth)  `Top first placements`_
T9          top      placed       -14.0            -14.0        -22.5     0.097     not run 11,396         `Top first placements`_
T10         top      placed       -118.9           -1,455       -22.5     0.094     not run 11,234         `Top first placements`_
T11         top      placed       +27.7            0            -22.3     --        not run 8,307 (synth)  `Top port stages`_
L8          lane     placed       +67.2            0            -11.4     0.0996    not run 11,205         `Two-entry cache`_
T12         top      placed       -15.2            -18.9        -22.3     --        not run 10,315         `Two-entry cache`_
T13         top      placed       -9.9             -19.5        -8.7      0.0941    not run 11,646         `Top scan`_
L9          lane     routed, GDS  +28.4            0            +5.1      0         0       12,916         `Lane route`_
L10         lane     routed, GDS  +37.0            0            +5.1      0         0       12,950         `Lane route`_
T14         top      placed       -118.4           -1,128       -10.3     --        not run 11,623         `Top route`_
T15         top      routed, GDS  -39.7            -913         -6.9      0         2,623   13,918         `Top route`_
T16         top      routed, GDS  +0.1             0            +5.1      0         620     14,003         `Top route`_
T17         top      global route -170.0           -23,970      --        --        --      --             `Top route`_
L11         lane     routed, GDS  +59.7            0            +5.0      0         0       12,956         `Clock insertion`_
T18         top      routed       -6.4             -41.2        -8.4      0         464     13,867         `Clock insertion`_
L12         lane     routed, GDS  +77.9            0            +5.1      0         0       12,975         `Scan capture`_
L13         lane     routed, GDS  +23.7            0            +5.6      0         0       13,075         `Scan capture`_
L14         lane     routed, GDS  +26.0            0            +5.1      0         0       --             `Scan capture`_
L15         lane     routed, GDS  +57.6            0            +6.1      0         0       13,079         `Scan capture`_
T20         top      routed, GDS  +6.1             0            +5.1      3         457     13,863         `Top routing`_
T21         top      routed, GDS  -21.4            -191.0       -15.0     2         223     13,820         `Top routing`_
T22         top      routed, GDS  +5.5             0            +5.1      3         3       13,864         `Top routing`_
T23         top      global route --               --           --        --        --      --             `Top routing`_
T24         top      routed, GDS  +0.6             0            +5.3      1         11      13,870         `Top routing`_
T25         top      routed, GDS  -8.2             -169.1       +3.3      1         13      14,102         `Top hold ECO`_
T26         top      routed       +0.5             0            +5.2      1         14      --             `Top hold ECO`_
T27         top      routed, GDS  -8.3             -46.6        +3.0      778       0       13,899         `Top hold ECO`_
T28         top      routed, GDS  -1.1             -2.7         +2.9      778       0       14,011         `Top hold ECO`_
T29         top      routed, GDS  +0.04            0            +2.4      766       0       13,973         `Top setup ECO`_
T30         top      routed, GDS  -0.01            -0.01        +2.4      766       0       13,969         `Top setup ECO`_
T31         top      routed, GDS  +9.4             0            +2.4      766       0       13,969         `Top setup ECO`_
T32         top      routed, GDS  +7.4             0            +2.4      766       0       14,014         `Top setup ECO`_
T33         top      routed, GDS  +7.4             0            +2.4      766       0       13,985         `Top setup ECO`_
L16         lane     routed, GDS  +62.2            0            +8.8      0         1       13,122         `RTL mends`_
L17         lane     routed, GDS  +70.1            0            +8.7      0         0       --             `RTL mends`_
L18         lane     routed, GDS  +71.6            0            +7.6      0         0       13,130         `RTL mends`_
T34         top      detail route -42.2            -88.0        -8.2      --        --      13,850         `RTL mends`_
T35         top      routed, GDS  -0.8             -0.8         +3.1      866       0       14,170         `RTL mends`_
T36         top      routed, GDS  +9.9             0            +0.5      866       0       14,170         `RTL mends`_
T37         top      routed, GDS  +10.0            0            +3.1      866       0       14,170         `RTL mends`_
L19         lane     routed, GDS  +67.6            0            +7.6      0         0       13,129         `WRLAT at the port`_
T38         top      routed, GDS  +5.3             0            +3.5      653       0       14,083         `WRLAT at the port`_
=========== ======== ============ ================ ============ ========= ========= ======= ============== ===================================

The overflow column is the placer's final overflow for a placed run and the global router's for a routed one,
and the DRC column counts the router's violations left after detailed routing. Of the placed runs only T6 was
taken through global routing: 890 overflowing tracks, 0.2% of the die over 100%. Routed runs give hold as the
worse of SS and FF, on extracted wires: up to T24 the router's extraction, from T25 on OpenRCX's, which sign-off
reads too (design review DR-20). T26 was stopped in its ECO route and gives the routing stage's figures.

Sign-off runs
-------------

Whole runs of the sign-off command, each on a routed layout. ``runs/signoff.csv`` holds the figures of the last
run made with ``--record``, as that run wrote them.

===== ======== ====== ============================================================== ========
run   level    layout verdict                                                        commit
===== ======== ====== ============================================================== ========
S1    lane     L9     FAIL: slack, electrical, structure, crossings, and four checks  --
                      that timed out
S2    lane     L10    FAIL only through six pending rows with nothing under them      cdbfbad
S3    lane     L10    FAIL only through the pending row of ``record``; figures         2841aff
                      recorded
S4    top      T16    not finished in the session; size open, structure, crossings,     f1c116b
                      lvs, slack and electrical failed, eleven checks passed (see
                      `Top route`_)
S5a   lane     L10    stopped by the machine's memory at 08:18, holding 12.2 GB,     94cdd06
                      while a CI check ran beside it (`Top sign-off`_)
S5    lane     L10    started at 08:24; the machine was replaced before it ended,    94cdd06
                      and its results were lost
S6a   top      T16    stopped by the machine's memory after 38 min (14.3 GB)         94cdd06
                      (`Top sign-off`_)
S6b   top      T16    stopped by the machine's memory after 48 min (29.4 GB); eleven 94cdd06
                      checks passed and size open before it (`Top sign-off`_)
S7a   lane     L15    started in the session before; the machine was replaced before it  bc5145d
                      ended, and its results were lost
S7    lane     L15    22 checks passed and none failed; stopped unfinished at the      4df2b5e
                      session's end in the constraint audit of capture, the last of
                      the three modes' audits (`Top sign-off`_)
S8    top      T24    stopped in DRC after 135 of 531 windows; nine checks passed,     4df2b5e
                      size and lvs open, crossings failed on three entries since
                      written (`Top sign-off`_)
S9    lane     L15    FAIL: 22 checks passed; clocks, sdc, constrained and           03f6b09
                      exceptions stopped at their 180-minute time-out in the
                      constraint audits (`Top sign-off`_)
S10   lane     L15    no verdict: 22 checks passed, then the command was stopped by   32dd63a
                      the machine's memory at 01:16 while top checks ran beside it;
                      its orphaned audits ended by 03:20 unjudged (`Top sign-off`_)
S11   lane     L15    FAIL only through the four audit checks' pending rows with      320451f
                      nothing under them: every check passed on its own items, the
                      audits included (`Top sign-off`_)
S12   lane     L15    SIGNOFF PASS: 26 checks passed, the four audit checks among      6a8f067
                      them (`Top sign-off`_)
S13   top      T32    stopped by the machine's memory after 38 min (31.8 GB), with     6a8f067
                      a layout run and timing sessions beside it; ten checks passed
                      and size open before it (`Top sign-off`_)
S14   top      T33    no verdict: 20 checks passed (drc, lvs, slack 54 of 54 among     f98f253
                      them), size open, the functional audit stopped at its time-out
                      (1,430 of 7,584 port steps); the session ended in the shift
                      audit, before routing and record reported (`Top sign-off`_)
S15   lane     L18    SIGNOFF PASS: 26 checks passed, the four audit checks among      e622384
                      them (`RTL mends`_)
S16   top      T37    stopped by the machine's memory in DRC at 19:44 (31.9 GB) with   c1e1e0f
                      a routing check beside it; 15 checks passed, size open
                      (`RTL mends`_)
S17   lane     L19    SIGNOFF PASS: 26 checks passed, the four audit checks among      7df8a5c
                      them (`WRLAT at the port`_)
===== ======== ====== ============================================================== ========

Constraint runs
---------------

Single sign-off checks and early runs that decided something about a constraint set.

===== ======== ====== ============================================================== ========
run   level    layout result                                                         commit
===== ======== ====== ============================================================== ========
K0    lane     L10    early: sdc failed, the capture clock fell back to the core's     --
                      target period (`Scan capture`_)
K1    lane     L10    slack: func and shift pass, hold in capture fails at SS, TT      36468ab
                      and FF (`Scan capture`_)
K2    lane     L10    early: sdc, constrained and exceptions pass in all three modes   36468ab
K3    lane     L10    crossings: pass, with capture searched                           9e0fc2b
K4    lane     L10    electrical: pass in all three modes                              9e0fc2b
K5    top      T16    early on the synthesized netlist: sdc, constrained and           0de7932
                      exceptions pass in all three modes
K6    top      T16    own timing sessions with the lanes' views for every mode:      d9b4739
                      shift DFI output hold from -510.2 to +51.7 ps at SS
                      (`Lane views`_)
K7    lane     L12    slack: hold in capture fails on the core reset path only         248d454
                      (`Scan capture`_)
K8    lane     L13    slack: hold in capture -2.9 ps at FF on 4 write buffer words   835519d
K9    lane     L14    slack: hold in capture -10.0 ps at FF on 19 such words           --
K10   lane     L15    slack and electrical pass in all three modes                     c0a4e1d
K11   top      T24    crossings, placement, macros, grid, power, parasitics and      08e53dd
                      corners pass; slack and electrical open (`Top sign-off`_)
K12   top      T25    slack: every hold item passes (+3.7 ps at FF), setup -8.1 ps   03f6b09
                      on 71 controller inputs; electrical open on the DFI port
                      buffers and 2 slew pins (`Top hold ECO`_)
K13   top      T28    slack: every hold item passes (+0.8 ps at FF), setup -5.3 ps   cbc2e97
                      on 35 controller inputs; electrical open on scan_in[128]
                      alone (`Top sign-off`_)
K14   top      T28    lvs: no short and no open; passes but for the pending row,     cbc2e97
                      now removed (`Top sign-off`_)
K15   top      T29    slack and electrical: electrical passes (every port has its      --
                      buffer), every hold item passes (+2.8 ps at FF), setup -1.0 ps
                      on 10 controller inputs (`Top setup ECO`_)
K16   top      T29    routing: passes, 0 violations, shorts or opens                   --
                      (`Top setup ECO`_)
K17   top      T31    slack, electrical and routing: stopped after a few             ff48190
                      minutes when the SRAM clock lead was found over its limit
K18   top      T31    drc: stopped after 136 of 531 windows, nothing judged            ff48190
                      (`Top setup ECO`_)
K19   top      T32    slack and electrical pass in all three modes (setup +6.4 ps,   b85f5de
                      hold +2.6 ps at FF); routing passes (`Top setup ECO`_)
K20   top      T32    lvs: passes, no short and no open (`Top setup ECO`_)            b85f5de
K21   top      T32    clocks, a retry of the tool row: stopped in its timing         b85f5de
                      sessions before the audit began, for the machine's memory
K23   top      T32    drc: no judged marker in the 531 windows drawn; fails only       320451f
                      through its pending row (`Top sign-off`_)
K24   top      T32    every check but drc, levels and the audits: 19 passed and size  5aec038
                      open by 15:30; routing and ir unfinished at the session's end
                      (`Top sign-off`_)
K25   top      T33    levels: passes on the lane's SIGNOFF PASS of S12                 1a77044
                      (`Top sign-off`_)
K26   top      T33    routing: started beside S14 at 21:49, not ended when the       1a77044
                      session had to end (`Top sign-off`_)
K27   lane     L16    routing: fails on one corner spacing marker on M1 at net8989     75bfcd3
                      (`RTL mends`_)
K28   lane     L16    structure, equiv, crossings and slack pass; electrical fails     75bfcd3
                      on rst_dfi_n with no port buffer (`RTL mends`_)
K29   lane     L18    routing, slack and electrical pass; routing fails only on the  4903651
                      pending row left for L16's marker, now removed (`RTL mends`_)
K30   top      T37    levels: passes on the lane's SIGNOFF PASS of S15                 c1e1e0f
                      (`RTL mends`_)
K31   top      T37    routing: 6 of 6 items pass (`RTL mends`_)                      c1e1e0f
K32   top      T37    slack (54 of 54), electrical, corners and parasitics pass       8b40a19
                      (`RTL mends`_)
K33   top      T37    lvs passes; drc fails on one V0.M1.AUX.3 marker inside lane 5,  8b40a19
                      from the lane's router (`RTL mends`_)
K34   top      T37    sdc, the audit's retry: the functional audit stopped at its      8b40a19
                      time-out after 11,001 of 15,168 port steps (`RTL mends`_)
K35   lane     L18    drc with seeds 2 to 9 (K35 to K42): seeds 3, 4 and 9 fail on     87eda98
                      K33's marker and no other (`RTL mends`_)
K43   lane     L19    drc with 57 further seeds (K43 to K46, K60 to K100, K120 to      7df8a5c
                      K125, K140 to K145): every draw passes, and with S17 they
                      drew all 204 windows (`WRLAT at the port`_)
K47   top      T38    lvs passes; drc judges no marker in 531 windows and fails only   530511e
                      through its pending row, now removed (`WRLAT at the port`_)
K48   top      T38    17 front-end and physical checks pass, levels among them on      530511e
                      S17; size open (`WRLAT at the port`_)
K49   top      T38    slack (54 of 54), electrical, corners and parasitics pass       530511e
                      (`WRLAT at the port`_)
K50   top      T38    routing: 6 of 6 items pass (`WRLAT at the port`_)               530511e
K51   top      T38    sdc, the audit's retry: the functional audit stopped at its      530511e
                      time-out after 12,204 of 15,168 port steps
                      (`WRLAT at the port`_)
===== ======== ====== ============================================================== ========

.. _Lane first placement: lane-first-placement.rst
.. _Top first placements: top-first-placement.rst
.. _Top port stages: top-port-stages.rst
.. _Two-entry cache: two-entry-cache.rst
.. _Top scan: top-scan.rst
.. _Lane route: lane-route.rst
.. _Top route: top-route.rst
.. _Clock insertion: clock-insertion.rst
.. _Scan capture: scan-capture.rst
.. _Lane views: lane-views.rst
.. _Top routing: top-routing.rst
.. _Top sign-off: top-signoff.rst
.. _Top hold ECO: top-hold-eco.rst
.. _Top setup ECO: top-setup-eco.rst
.. _RTL mends: rtl-mends.rst
.. _WRLAT at the port: wrlat-port.rst

Bench runs
----------

===== ========================================== ================================================ ==========
run   command                                    result                                           commit
===== ========================================== ================================================ ==========
B1    sign-off bench check on the block          24 of 24 items, throughput 102.4 GB/s, hit       8398374
                                                 latency 5.41 core cycles
M1    sign-off mutants check on the block        28 of 30 caught (bar 26), 18 of 20 in control    020fc5c
                                                 logic (bar 14); four survivors that change no
                                                 output the contract lets a test reach
B2    sign-off bench, coverage and mutants       24 of 24 items, 102.4 GB/s, 5.41 cycles; lines   aa70249
      checks on the block, strengthened bench    98.9%, branches 97.9%; 28 of 30 and 18 of 20
                                                 mutants caught, the same four survivors
B3    sign-off bench, coverage and mutants       24 of 24 items, 102.4 GB/s, 5.41 cycles; lines   bd9f33e
      checks on the block, RTL mends             99.3%, branches 98.3%; 28 of 30 and 17 of 20
                                                 mutants caught, survivor 104 new (`RTL mends`_)
B4    sign-off mutants check on the block with   28 of 30 and 18 of 20 caught, survivor 104       --
      the reset-overlap test                     killed, the four survivors of M1 left
                                                 (`RTL mends`_)
===== ========================================== ================================================ ==========

The pictures in ``images/`` are the flow's own (``flow/common/image.tcl`` and ``flow/top/image.tcl``), reduced
in size for the repository.
