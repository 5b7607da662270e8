Scan capture
============

In capture (``scan_mode`` high, ``scan_en`` low) each root gate of a lane pulses only when its bit of
``scan_cap_en`` is set. With both bits set, one ``scan_clk`` pulse clocks the DFI and core trees of a lane
together, and every path between them launches and captures on that pulse. Until now no constraint set timed
this case (DR-16). We added a ``capture`` mode at both levels that holds both enables high, because with either
bit low that tree neither launches nor captures and nothing between the trees races.

- At the lane, ``scan_clk`` is defined on ``clk_core`` and the DFI tree keeps its own generated clock,
  ``scan_clk_dfi``, on its root gate, as in shift. Nothing between the two clocks is cut, so the FIFO words,
  Gray pointers, handshakes and reset stages between the trees keep setup and hold. Ports and budgets are those
  of shift. The DFI reset stays asynchronous and keeps its bound.
- At the top the set is the shift set with ``scan_en`` low and both enables high: ``scan_clk`` on the
  ``scan_clk`` and ``clk_dfi<n>`` ports, the tester's port delays, and the reset bounds. The two test sets must
  change together.

The lane runs are on the routed lane of L10. K0 ran before the capture clock entry below was added, K1 and K2
at commit 36468ab, and K3 and K4 at 9e0fc2b, which changed only a crossing entry. K5 ran at 0de7932 on the
top's synthesized netlist of T16 with the routed lane's views.

==== ======================================================================= =============================
run  command                                                                 result
==== ======================================================================= =============================
K0   ``signoff run signoff/ecc_lane.toml --early build/ecc_lane/final.def``  sdc failed on the capture
                                                                             clock's period
K1   ``signoff run signoff/ecc_lane.toml --only slack``                      FAIL, hold in capture at
                                                                             every corner
K2   ``signoff run signoff/ecc_lane.toml --early build/ecc_lane/final.def``  PARTIAL, sdc, constrained and
                                                                             exceptions pass in all modes
K3   ``signoff run signoff/ecc_lane.toml --only crossings``                  PASS, capture searched
K4   ``signoff run signoff/ecc_lane.toml --only electrical``                 PASS in all three modes
K5   ``signoff run signoff/pinto_ecc.toml --early build/top/synth.v``        PARTIAL, sdc, constrained and
                                                                             exceptions pass in all modes
==== ======================================================================= =============================

Configuration
-------------

The locked limits give ``scan_clk`` its period and uncertainty in shift alone, so in K0 the capture clock fell
back to the core's target period::

    fail period/capture: scan_clk: 10 ns (at most 0.8889, the design's target_ns, where no [[timing.clock]]
         gives its period_ns)

Both configurations now give ``scan_clk`` in capture the figures that the limits give it in shift (10 ns,
10 and 50 ps of uncertainty). The entry could move into the locked limits. The first crossings search of the
capture mode found 142 unlisted crossings from ``rst_core_n``, which the core reset's entry made asynchronous
in every mode. In capture that input comes from the top's reset synchronizer on ``scan_clk`` and is a path of
one clock, so the entry now holds in ``func`` alone, and K3 passes.

Hold between the trees
----------------------

K1 passes func and shift with the figures of S3 and fails hold in capture at every corner::

    fail hold/capture/SS: -0.077968 ns (at least 0), rst_core_n to u_core_reset_dfi.stage[0]$_DFF_P_/D;
         1 of 49734 endpoints miss, by 0.07797 ns in all
    fail hold/capture/TT: -0.060865 ns (at least 0), rst_core_n to u_core_reset_dfi.stage[0]$_DFF_P_/D;
         2 of 49734 endpoints miss, by 0.06312 ns in all
    fail hold/capture/FF: -0.050994 ns (at least 0), rst_core_n to u_core_reset_dfi.stage[0]$_DFF_P_/D;
         4 of 49734 endpoints miss, by 0.06554 ns in all

We sorted the worst hold path into each endpoint by the clocks at its two ends, from the timing sessions'
endpoint lists. Slack is in ps.

========================== ========= ========= ========= ==========
paths                      SS        TT        FF        endpoints
========================== ========= ========= ========= ==========
core tree to DFI tree      +8.2      -2.3      -7.7      156
DFI tree to core tree      +36.9     +18.8     +7.9      281 to 285
inside the core tree       +27.5     +15.7     +4.7      27,974 to 27,988
inside the DFI tree        +32.8     +16.7     +4.7      18,864
inputs to the core tree    +16.9     +11.2     +4.3      676 to 686
inputs to the DFI tree     -78.0     -60.9     -51.0     137
========================== ========= ========= ========= ==========

The misses are these:

==================================================================== ======== ======== ========
path (to the first synchronizer stage)                               SS       TT       FF
==================================================================== ======== ======== ========
``rst_core_n`` to ``u_core_reset_dfi``                               -78.0    -60.9    -51.0
``u_write_buffer.write_gray[5]`` to ``u_write_buffer.u_write_sync``  +8.2     -2.3     -7.7
``u_write_buffer.write_gray[3]`` to ``u_write_buffer.u_write_sync``  +13.6    +1.1     -5.2
``u_link.go`` to ``u_go_sync``                                       +21.2    +7.0     -1.6
==================================================================== ======== ======== ========

- In test the DFI tree starts at the ``clk_core`` pin and runs through the scan feed buffer and the root
  multiplexer before its own gate, which the core tree does not. At FF, with the derates, the write pointer's
  register is clocked at 164.0 ps (early) and its synchronizer's first stage at 205.3 ps (late). The data path
  between them is a clock-to-output and one inverter (44 ps), so 7.7 ps are missing. The pointer bit 3 and the
  reset hand-off flag are the same case. Each needs a hold buffer on the routed lane, and we left the layout as
  it is.
- ``rst_core_n`` has a hold budget of zero, counted from the core tree's reference register, which the early
  derate puts at 254.9 ps at SS. The late derate puts the DFI reset synchronizer's clock at 335.0 ps (302.7 ps
  without derates, against a core mean of 283.2 ps). In the block this input comes from the top's reset
  synchronizer at the west end, so its wire may well cover the 78 ps, but only flat timing in capture can show
  it, and none was run. Otherwise the lane needs a delay cell on that input, or a hold budget for it in capture
  taken from the placed top.

Hold in capture is not met at the lane, so the test program keeps capturing one domain at a time. The
setup slack in capture equals shift's (+51.8 ps at SS, on the DFI reset's bound), since the 10 ns period
leaves every other path about 9 ns.

Hold repair in capture (L12 to L15)
-----------------------------------

The lane's flow now repairs hold in capture in a stage of its own (``flow/lane/capture_hold.tcl``), between
the clock tree and global routing, in a session that reads the capture constraints alone, with 20 ps more
hold uncertainty between the two trees than sign-off uses. Each layout below was routed to GDS by ``make
lane`` and checked with ``signoff run signoff/ecc_lane.toml --only slack,electrical``; electrical passed in
all three modes every time.

===== ====== ==================================================== ===================================================
run   layout flow change                                          slack check
===== ====== ==================================================== ===================================================
K7    L12    the stage added, with the hold repair's margin of    hold in capture -26.6, -27.1 and -26.9 ps at SS,
             20 ps at first, which added 12,571 cells, most on    TT and FF, on ``rst_core_n`` into
             paths inside one tree, and then with the 20 ps on    ``u_core_reset_dfi`` alone
             paths between the trees only (622 cells, 0.33% of
             cell area)
K8    L13    eight BUFx6f on that reset path, kept from resizing  the reset path passes; hold in capture -2.9 ps at
                                                                  FF on 4 write buffer words into the write drive
K9    L14    40 ps in place of 20 between the trees (not          hold in capture -10.0 ps at FF on 19 such words
             committed)
K10   L15    20 ps again, and every cell that the stage adds kept pass: setup +5.7 ps, hold +25.3, +13.9 and +5.0
                                                                  ps at SS, TT and FF, in every mode
===== ====== ==================================================== ===================================================

- On L12 the stage had put three delay cells on the reset path, and the functional setup repair of the next
  stage made them BUFx6f again: in function that path is bounded into its synchronizer at one core period from
  444.4 ps after the core tree's mean arrival, which leaves about 150 ps at SS for the whole path, while
  capture needs about 52 ps more than the input buffer at FF. The window fits only cells whose delay at SS is
  a small multiple of that at FF: BUFx2 read 28.6 ps at SS and 11.4 ps at FF there, BUFx6f about 19 and 8.6.
  With eight BUFx6f the path reads +5.7 ps of setup at SS in function and shift, the lane's worst setup path.
- On L13 and L14 the misses were paths whose hold cells from the capture stage were gone by the global route:
  the functional repair there does not see capture hold and took them out. More margin (L14) only moved the
  loss elsewhere. The stage now keeps every cell it adds (947 on L14, 627 on L15).

The figures of L15 at SS (flow, extracted): clk_core +57.6 ps, clk_dfi +5.0 ps on the reset path, hold +6.1 ps,
no router violation, 64,174 cells and 13,078.9 um2.

Top
---

K5 reads the capture set cleanly on the top's netlist, as CI will (CI uses views of the placed lane)::

    PASS  exceptions   3 of 3 items passed, 968 s
    PASS  constrained  26 of 26 items passed, 971 s
    PASS  sdc          38 of 38 items passed, 988 s

The same early run on T16's final DEF read all three modes' constraints in its timing sessions without a
warning, but the machine ran out of memory beside other jobs before its audit sessions ended, and it gave no
verdict. A crossings run on the top (``--only crossings``) was stopped the same way. So the top's capture set is
judged only on the netlist, and its crossing entries for capture only at the lane. K5 ran with the top's
first capture set, which put ``scan_clk`` on the ``clk_dfi<n>`` ports as the shift set then did. Both test sets
now define ``scan_clk`` on its own pin and take out the lanes' ``clk_dfi`` arcs, since the lanes' views carry
the test arcs from ``clk_core`` (run K6, ``runs/lane-views.rst``); the capture set with that change has not
been read at the top by the sign-off command yet.

Not run
-------

The top's slack in capture, the constraint audit without ``--early`` (clocks, sdc, constrained and exceptions,
hours at the lane), flat timing in capture, and a simulation of a capture cycle. Any change to the lane's
clock tree moves the latencies above, so the slack check must be run again on each new lane layout, as K7 to
K10 were.
