Clock insertion: SLVT clock cells and the trunk's floor
=======================================================

Runs L10 and T16 missed both insertion limits at SS. The lane's own clk_core tree took 327.7 ps against a
130 ps target, the trunk reached the lane pins at 528 to 560 ps against about 260 ps, and the top's registers,
balanced to the lanes' registers, sat at 832 to 878 ps against 350 ps. These runs look for the cause in each
part of the tree and take the fixes that were found through routing.

Lane tree
---------

Each trial below rebuilt the lane's clock tree on L10's placed database and read insertion at SS on the
placement estimate (clock wires at M5's resistance), about 20 s each. Only the kept change was routed.

==================================================== ================= ================= ============
trial                                                clk_core ps       clk_dfi ps        skew ps
==================================================== ================= ================= ============
L10's tree (LVT clock cells)                         326.8             337.8             18.9 / 23.3
clusters of 32 sinks within 60 um                    326.9             331.9             19.7 / 22.7
skew bound 60 ps in place of 30 ps                   326.8             337.8             18.9 / 23.3
slew aim eased by half                               322.4             330.2             17.0 / 19.6
two levels of buffers placed by script, 32 and 8     246 to 414        256 to 349        168 / 93
the same tree in SLVT                                266.9             290.2             17.2 / 19.3
==================================================== ================= ================= ============

The tree builder's settings move insertion by a few ps at most. It builds six to seven levels over the lane's
1,000 leaf gates and buffers because on ASAP7 a clock wire of 150 um costs about as much as a buffer: a shallow
tree placed by script reached its nearest gates at 246 ps but its farthest at 414 ps. The cell flavour is what
matters. With SLVT clock cells (root gates, DFI multiplexer, leaf gates and the built tree) the same structure
is 60 ps earlier on clk_core and 48 ps earlier on clk_dfi, for 1,944 SLVT cells, 3.1% of the lane's cells.

The kept change was taken through routing as run L11 (``make lane-route lane-gds lane-views`` from L10's
placed database, 4 min 54 s at four threads).

=================== ============ ============ ========= ========= ===== ======= ========= ==================
run                 clk_core WNS clk_dfi WNS  hold WNS  overflow  DRC   cells   area um2  insertion core/dfi
=================== ============ ============ ========= ========= ===== ======= ========= ==================
L10 final           +37.0        +91.6        +5.1      0         0     61,749  12,950    327.7 / 309.5
L11 final           +59.7        +125.2       +5.0      0         0     61,916  12,956    265.5 / 267.5
=================== ============ ============ ========= ========= ===== ======= ========= ==================

Skew at SS is 21.2 ps on clk_core and 19.1 ps on clk_dfi, and hold cells take 3.29% of the cell area (budget
8%). ``signoff run signoff/ecc_lane.toml --only slack,electrical`` on L11 passed both checks: setup +62.4 ps in
function and +96.5 ps in shift at SS, hold +3.5 ps at FF in function and +4.5 ps in shift (L10: +45.9, +51.8,
+2.7 and +4.3). L11 has had no whole sign-off run, so the lane's signed layout is still L10.

Trunk
-----

The same kind of trial on the top's clock tree stage (B13's placed top, L11's views) listed the arrival at
each trunk node at SS on the placement estimate. With the trunk as built for T16:

==================================== ============ =========== =============
node                                 x um         arrival ps  slew ps
==================================== ============ =========== =============
root multiplexer (AO22x2, LVT)       1            107.2       202.7
first trunk buffer                   66           160.4       32.7
trunk middle                         507          295.8       42.9
quarter, eighth and pair nodes       381 to 882   338 to 431  24 to 46
lane taps                            68 to 945    465.3 to 466.3  16.0
==================================== ============ =========== =============

The root multiplexer drove the first 150 um of trunk by itself, which cost about 70 ps. Every further stage
costs 40 to 45 ps whether the segment is 60, 125 or 200 um long, and the whole path is about 940 um to every
lane pin, so the trunk itself runs at about 0.3 ps/um. BUFx24 in place of BUFx16f, steps of 100, 200 or
250 um, and a fourfold wire width in the non-default rule made no stage faster (the placement estimate does not
see the rule's width). A BUFx24 beside the multiplexer cut the multiplexer's own delay from 107 to 44 ps and
its slew from 203 to 60 ps, and with the trunk otherwise as before the lane pins came 55 ps earlier (411.5
against 466.3 ps). SLVT cells in the region trees brought the top's registers about 85 ps closer to their tap.

Run T18 took both changes, with L11's views, from B13's placed top through the flow's clock tree, global
route, detailed route, ECO and final stages (21 min at four threads). Figures are the flow's own, on
extracted wires.

====================== ==================== ============== ================ ============= ================
figure                 T16 (B11 and E1)     T18            figure           T16           T18
====================== ==================== ============== ================ ============= ================
clk_core WNS / TNS     +0.1 / 0             -6.4 / -41.2   lane pins ps     528 to 560    483 to 512
hold WNS               +5.1                 -8.4           top flops ps     833 to 878    745 to 788
router violations      620                  464            SRAM pins ps     821 to 890    734 to 764
cells / area um2       101,965 / 14,003     99,598 / 13,867 hold cells      9.05%         7.95%
SLVT share             19.6%                19.2%          lanes' flops ps  828 to 887    727 to 778
====================== ==================== ============== ================ ============= ================

The lanes' flops are given as the lane pins plus L11's tree (244 to 266 ps) and were not timed flat. T18's
setup misses 14 endpoints by up to 6.4 ps, 12 of them in the request stages behind the controller inputs, and hold
misses 12 request-stage endpoints of channels 3 and 4 by up to 8.4 ps at FF. These are port paths, whose window
moves with the clock's arrival: the ECO stage undid its last repair round, which had brought router
violations.

What this means for the limits
------------------------------

About 100 ps of insertion was gained everywhere, and hold cells fell by 1,800, but neither limit is met. The
lane's tree is near its floor at about 255 ps on average, and the trunk's rate of about 0.3 ps/um over the
1,010 um from the southwest pin to the eastern taps puts those taps at about 380 ps at best before any region
tree. The top's eastern registers therefore cannot come before about 510 ps at SS, against the 350 ps limit,
and the lanes' registers not before about 640 ps, against 600 ps, whatever the balancing. Both stay pending
rows. The figures come from the placement estimate and the flow's routed reading; no flat timing or clock
report has been run on T18.

Not done here: no sign-off run on T18, no GDS, no flat timing, and no second ECO round to close its last
setup and hold misses.
