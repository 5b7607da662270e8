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
which is then removed. L18 has no whole sign-off run.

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
