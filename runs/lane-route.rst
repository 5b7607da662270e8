Lane: clock tree to GDS and full sign-off
=========================================

Run L9 took the placed lane of L8 (two cache entries) through the clock tree, global and detailed routing,
fill and GDS with ``make lane-gds lane-views``, in under four minutes at six threads, and then through a full
sign-off run. Corners SS and FF are loaded together from the clock tree on, with a 5 ps hold margin.

Clock tree
----------

The tree builder alone (C1) took all 24,052 registers onto clk_core, because it follows clk_core through the
DFI root multiplexer's test input whatever case analysis says, and it balanced every ungated register to the
deepest of the 204 clock gates: 430 to 453 ps, 143 ps of hold skew. The kept structure (C5, C6) copies each
gate next to each group of registers within 70 um (width plus height), puts leaf buffers under the ungated
ones by script, and leaves the builder only the two root nets, with LVT clock cells.

Figures
-------

=================== ============ ============ ====== ========= ========= ===== ======= ========= ==================
stage               clk_core WNS clk_dfi WNS  TNS    hold WNS  overflow  DRC   cells   area um2  insertion core/dfi
=================== ============ ============ ====== ========= ========= ===== ======= ========= ==================
6 detail place      +67.2        +347.6       0      -11.4     --        --    51,663  11,205    ideal
7 clock tree        +25.5        +82.0        0      +4.2      --        --    59,901  12,766    311.8 / 322.8
8 global route      +24.1        +79.6        0      +5.2      0         --    61,405  12,915    --
9 detail route      +28.2        +90.9        0      +5.1      --        0     61,427  12,916    --
final, extracted    +28.4        +91.0        0      +5.1      --        0     61,427  12,916    312.5 / 312.8
=================== ============ ============ ====== ========= ========= ===== ======= ========= ==================

Slack is in ps at SS (hold at SS and FF together), from the flow's own reports. Skew at SS is 27.3 ps on
clk_core and 22.7 ps on clk_dfi (limit 80). Hold cells take 396.2 um2, 3.07% of the cell area (budget 8%).
Single-corner sessions on the extracted lane gave hold +26.3 ps at SS, +14.9 ps at TT and +5.1 ps at FF, and a
worst clock slew at the registers of 39.7 ps at TT (limit 60). Global routing first overflowed 1,909 tracks and
reached 0 after four more rounds; detailed routing ended with no violation after five passes.

Sign-off
--------

``signoff run signoff/ecc_lane.toml`` on the routed lane ended in SIGNOFF FAIL with 18 checks passed, among them
equiv, rtl, bench, gatesim, coverage, mutants, placement, grid, routing, drc, lvs, parasitics, corners, power
and ir. The failures, each now in the pending list:

- ``structure`` and ``crossings``: the configuration listed neither the line-address bits that the interface
  ties or ignores nor the lane's crossings. Both are now listed, and both checks pass on this lane
  (``--only structure,crossings``).
- ``slack``: setup in shift at SS, -21.0 ps from ``rst_dfi_n`` to ``u_dfi_reset_core.stage[0]``, two endpoints.
- ``electrical``: 49 pins over their slew limit at SS, worst ``fanout9799/A`` at 372 ps against 320 ps, on the
  scan enable and mode nets.
- ``clocks``, ``sdc``, ``constrained`` and ``exceptions``: their timing session had not finished after 60
  minutes, with 661 warnings of no common period between clk_core and clk_dfi in its log, so they gave no
  figure. The early run on the placed lane passes the last three.
- ``record``: no row in ``runs/signoff.csv`` yet.

Second routed run (L10)
-----------------------

Two causes were read from the failing items. The DFI root gate and multiplexer sat next to the core pin, so in
shift the DFI reset flop's clock came 77 ps late through a long wire, and the scan enable and mode nets, which
repair leaves alone because they are constant under case analysis, were one wide net each whose placement
estimate read 51 ps of slew where the routed net had 347 ps. The clock tree stage now places the DFI root
gate and multiplexer halfway between the two clock pins, and the scan enable and mode trees are built by
placement over the gate copies, in groups of 24 loads within 50 um and upward. L10 is ``make lane-gds
lane-views`` at commit cdbfbad, 4 min 51 s at eight threads.

=================== ============ ============ ====== ========= ========= ===== ======= ========= ==================
stage               clk_core WNS clk_dfi WNS  TNS    hold WNS  overflow  DRC   cells   area um2  insertion core/dfi
=================== ============ ============ ====== ========= ========= ===== ======= ========= ==================
7 clock tree        +20.2        +64.8        0      +4.0      --        --    60,100  12,814    326.6 / 337.4
8 global route      +27.1        +55.0        0      +5.1      0         --    61,723  12,948    --
9 detail route      +36.8        +91.5        0      +5.1      --        0     61,749  12,950    --
final, extracted    +37.0        +91.6        0      +5.1      --        0     61,749  12,950    327.7 / 309.5
=================== ============ ============ ====== ========= ========= ===== ======= ========= ==================

Global routing overflowed 1,672 tracks at first and none after five rounds, with 32.1% of the tracks used and
the tightest gcell at 120%. Detailed routing left 7,332 violations after its first pass and none after the
sixth (67 s). Hold cells were added in three repairs (5,213 at the tree, 1,492 at global route and 26 after
detailed routing), 427 um2 at most, 3.3% of the cell area against the 8% budget. Skew is 27.9 ps on clk_core
and 22.3 ps on clk_dfi at SS.

Sign-off of L10
---------------

The full run (``patience = 3``) took 9,088 s, of which the constraint audit of the 1,066 ports in both modes
took about 2 h 25 min. Every check passed on its own items. The verdict was SIGNOFF FAIL only because six
pending rows (slack, electrical, clocks, sdc, constrained and exceptions) no longer had anything under them,
and those rows were then removed. ``record`` stayed open, since ``runs/signoff.csv`` had no lane row.

=================== ============ ============ ============ ============ ============ ============
figure              func SS      func TT      func FF      shift SS     shift TT     shift FF
=================== ============ ============ ============ ============ ============ ============
setup slack ps      +45.9        +165.1       +222.7       +51.8        +150.8       +207.8
hold slack ps       +14.0        +8.7         +2.7         +16.9        +11.2        +4.3
=================== ============ ============ ============ ============ ============ ============

Other figures from the same run: clock arrival at SS 283.2 ps on clk_core and 270.9 ps on clk_dfi, skew
25.8 ps, port skew 11.8 ps at SS (limit 44.4), clock slew 35.6 ps at TT (limit 60), power 15.3 mW, static drop
0.43% (3.0 mV, limit 1%), 0 router violations, DRC clean beyond the kit's 22,046 stock markers, 61,749 cells,
12,949 um2, 70.3% utilization, 487,362 um of wire.

======================== =========== ===========
item                     L9          L10
======================== =========== ===========
shift setup at SS        -21.0 ps    +51.8 ps
pins over slew limit     49          0
constraint audit         timed out   passed
func setup at SS         +33.2 ps    +45.9 ps
hold at FF               +4.6 ps     +2.7 ps
======================== =========== ===========

Against the plan, the lane's own clk_core tree takes 327.7 ps at SS against the 130 ps target, and clk_dfi
309.5 ps against 200 ps (the limit is 350 ps). The first figure means that the top's flops must be clocked
about 330 ps after each lane's pin, so the top's own insertion target of 350 ps and the 600 ps limit into the
lanes cannot both hold with the planned pin arrival of 260 ps. Hold at FF is thin at +2.7 ps, against the 4 to
6 ps that flat timing is expected to lose inside a block.

Recorded sign-off of L10
------------------------

A second whole run on the same layout, ``signoff run signoff/ecc_lane.toml --record`` (commit 2841aff, the
layout of cdbfbad), took 10,276 s, again mostly in the constraint audit. Every check passed on its own items,
with the same figures as above, and the run wrote the lane's figures to ``runs/signoff.csv``. Its verdict was
SIGNOFF FAIL through the pending row ``ecc_lane:record`` alone, which no longer had anything under it::

    PASS  exceptions   3 of 3 items passed, 10274 s
    PASS  clocks       16 of 16 items passed, 10275 s
    PASS  constrained  19 of 19 items passed, 10275 s
    PASS  sdc          21 of 21 items passed, 10276 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ecc_lane:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ecc_lane (not signed off): 26 passed; failed: record; not applicable: frozen, macros, ...

The row has been removed. Line coverage was 98.8% and branch coverage 98.1%, mutants 27 of 30 and 15 of 20
in control logic. A whole run on the same layout is still needed for the lane to read SIGNOFF PASS, which the
top's ``levels`` check asks for.

.. image:: images/ecc_lane_routed.png
   :width: 30%
