Lane: clock tree to GDS and first full sign-off
===============================================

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

The clock tree stage was then changed to place the DFI root gate and multiplexer halfway between the two clock
pins and to let repair buffer the scan enable and mode nets; in a trial this took 77 ps off the DFI reset
flop's clock in shift and left no pin over its slew limit. That change has not yet been taken through routing
and sign-off.

.. image:: images/ecc_lane_routed.png
   :width: 30%
