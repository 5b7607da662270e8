Pinto-ECC integration notes
===========================

Pinto-ECC sits between the LPDDR5X controller and the eight DFI data slices of the PHY. It reaches full rate,
one line every two DFI cycles on each channel (102.4 GB/s in all), only if the controller and the SoC around
it keep to the figures below. The ports and registers themselves are given in "Pinto-ECC interface", and the
derivations behind these figures in "Pinto-ECC specification".

Controller
----------

The controller sends line requests on ``ctl<n>_req`` and issues the commands that come back on ``ctl<n>_cmd``.
It must issue each channel's commands to DRAM in the order it accepted them, including the fills, write-backs
and scrub commands that the block adds, and return read data on the DFI in that order. Writes are posted and
get no response. Every controller link output leaves a register in the block and every input enters one, so no
combinational path crosses the block.

Read loop
~~~~~~~~~

Every read takes a slot in its lane's 32-line read return buffer when it is issued and frees it when the line
leaves the lane. The controller's share of this loop is at most **76 core cycles**, from ``ctl<n>_cmd`` accepted
(valid and ready high) to the line's last data beat at the lane's DFI pins (the second ``dfi<n>_rddata_valid``
cycle). This covers a closed row with a precharge (tRP 18 ns, tRCD 18 ns, RL 21.25 ns and a 2.5 ns burst, 67
core cycles) and 9 cycles of controller and PHY pipeline. The block's own part of the loop is 11.4 cycles.

Write loop
~~~~~~~~~~

Every write, scrub write-back and check-line write-back takes a line of the 32-line write buffer from the
moment its command is offered until its last beat has been driven. The controller's share of this loop is at
most **40 core cycles**, from ``ctl<n>_cmd`` accepted to the ``dfi<n>_wrcmd`` pulse at the lane's pins. The
block's own part is 31.3 cycles at ``WRLAT`` 15 and 21.5 cycles at the default of 8.

A longer share
~~~~~~~~~~~~~~

A longer share costs throughput, never data. When every slot is taken, the lane holds ``req_ready`` low until
one frees, so nothing is lost or reordered. A channel keeps full rate as long as its whole loop stays within
90 core cycles (32 lines of 2.8125 cycles each). Beyond that, its rate on that kind of traffic falls to
12.8 GB/s times 90 over the loop.

================================ =================== ============= ======================
share (core cycles)              loop (core cycles)  channel rate  traffic
================================ =================== ============= ======================
76, the stated read share        87.4                12.8 GB/s     reads
78.6, the longest at full rate   90.0                12.8 GB/s     reads
100                              111.4               10.3 GB/s     reads
40, the stated write share       71.3                12.8 GB/s     writes, ``WRLAT`` 15
58.7, the longest at full rate   90.0                12.8 GB/s     writes, ``WRLAT`` 15
68.5, the longest at full rate   90.0                12.8 GB/s     writes, ``WRLAT`` 8
90                               121.3               9.5 GB/s      writes, ``WRLAT`` 15
================================ =================== ============= ======================

A controller that holds ``ctl<n>_rsp_ready`` low lengthens the read loop in the same way.

Write data and WRLAT
~~~~~~~~~~~~~~~~~~~~

For each write command the controller pulses ``dfi<n>_wrcmd`` for one DFI cycle, in command order, at least
two DFI cycles after the previous pulse. If the pulse is sampled on DFI edge ``t``, the block drives
``dfi<n>_wrdata_en`` in the two cycles that start on edges ``t + WRLAT`` and ``t + WRLAT + 1``, low half first,
with ``dfi<n>_wrdata_mask`` set on every byte that must not be written. The controller therefore places the
pulse ``WRLAT`` DFI cycles ahead of the cycle in which the PHY expects write data for that command.

``WRLAT`` is 2 to 15 (8 after reset). A new value reaches a lane only while it has no write waiting, so it
should be written while the controller is idle, for example right after reset and before ``CHAN_READY`` is
set. Until the lane has loaded a new value, ``ctl<n>_req_ready`` stays low. The controller must go on pulsing
``dfi<n>_wrcmd`` for the write commands that it has taken, and the change completes once their data has been
driven. A pulse for which no line waits is answered with two cycles of fully masked data.

Resets and DRAIN
~~~~~~~~~~~~~~~~

Both resets are synchronized inside the block, so each must stay low for the least time that "Pinto-ECC
interface" gives under Conventions, and a transfer made in the first core cycles after a reset pin falls counts
as made before the reset. While either half of a channel is in reset, and until its drain has ended, the
channel accepts no request and issues no command (``STATUS.CHAN_BUSY``). The drain starts once the reset has
ended and every read that it hit has been answered, and it lasts ``DRAIN`` core cycles. A controller that
holds ``ctl<n>_rsp_ready`` low therefore keeps the channel busy for longer. During the drain the block
discards read data and answers each ``dfi<n>_wrcmd`` with fully masked data, so commands that the controller
accepted before the reset can run out harmlessly.

- ``DRAIN`` must cover the time from the reset to the last data beat or ``dfi<n>_wrcmd`` pulse of any command
  accepted before it. The default of 256 core cycles (228 ns) covers the 76-cycle read share plus about 60
  queued commands of the channel, and the register takes up to 1023.
- A core reset loses every outstanding read without a response. The controller's state for every channel
  must be reset with it.
- A DFI reset of channel ``n`` answers every outstanding read of that channel with ERROR, in order, and drops
  every write not yet driven. The controller must keep taking those responses.

Software procedures
-------------------

Check bytes held dirty in a lane's cache are lost by any reset, and so are writes not yet driven on the DFI.
``CHAN_READY`` is clear after any reset, and every read that a lane takes while its channel's bit is clear is
answered with ERROR. Writes are carried out as usual.

Planned reset
~~~~~~~~~~~~~

For a core reset, or a DFI reset of some channels:

1. Stop the controller's traffic to the channels concerned and wait until every read has been answered.
2. Clear ``CTRL.PATROL_EN`` and wait until ``STATUS.SCRUB_ACTIVE`` is clear for those channels.
3. Set ``CTRL.CLEAN`` and wait until ``STATUS.CLEAN_DONE`` is set for those channels.
4. Apply and release the reset.
5. After a core reset, write the configuration again (``CHECK_BASE_LO``, ``CHECK_BASE_HI``, ``WRLAT``,
   ``DRAIN``, ``SCRUB_GAP``, ``PATROL_LINES``, ``IRQ_ENABLE``). After a DFI reset, clear ``CTRL.CLEAN``.
6. Wait until ``STATUS.CHAN_BUSY`` is clear for those channels.
7. Set their ``CHAN_READY`` bits. DRAM holds every check byte, so reads are good at once.
8. Restart traffic and, if it was on, the patrol.

``CLEAN_DONE`` says only that nothing was dirty at that moment, so writes must have stopped before step 3.

Unplanned reset and power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A DFI reset that software did not plan sets ``IRQ_STATUS.CHAN_RESET``. The channel's scrub command, open or
waiting, ends with ``scr_done_status`` 3. After a core reset, or at power-up, every channel is in the same
state. The check region of such a channel may not match its data, so:

1. Keep ``CTRL.PATROL_EN`` clear and send no scrub command for the channel.
2. Rewrite all of the channel's memory that is in use, in whole groups (aligned runs of eight lines). A group
   that is only partly rewritten keeps stale check bytes for its other lines.
3. Set ``CTRL.CLEAN``, wait for ``STATUS.CLEAN_DONE``, and clear it.
4. Set the channel's ``CHAN_READY`` bit, then restart the patrol.

Data whose write was dropped by the reset cannot be recovered from the block.

Configuration port and cfg_phase
--------------------------------

The AXI4-Lite port and ``irq`` run on ``clk_cfg``, which the block makes from ``clk_core`` by dividing by two.
The SoC does not see ``clk_cfg``. Instead the block gives ``cfg_phase`` on ``clk_core``, which is high in the core
cycle that ends on a ``clk_cfg`` rising edge. ``rst_core_n`` is the port's reset. The SoC's master is reset
with it, and a transfer outstanding at the reset is lost.

The SoC's side of the port runs on ``clk_core`` with ``cfg_phase`` as its clock enable. It changes its AXI
outputs and samples the block's AXI outputs and ``irq`` only on a core edge that ends a cycle with ``cfg_phase``
high. Seen from the SoC, each AXI path is then a two-cycle path of 1777.8 ps, of which the block leaves 980 ps
outside. ``cfg_phase`` leaves a register of the block and is budgeted like the controller links. The SoC should
take the phase from ``cfg_phase`` after every reset and assume no fixed phase. During a core reset ``clk_cfg``
runs at the core rate, so that its domain resets from a known phase, and ``cfg_phase`` is high in every cycle.

Clocks
------

``clk_core`` enters at the southwest corner, where the SoC's clock spine ends, and the block's own trunk
carries it east along the row of lanes. The budgets of the controller links, the scrub port and ``cfg_phase``
count from the mean clock arrival at the top's registers on ``clk_core``, and those of the AXI port and ``irq``
from the mean arrival at the top's registers on ``clk_cfg``. The SoC balances the controller's registers to
that arrival.

``clk_dfi<n>`` comes from PHY slice ``n`` at lane ``n``'s north edge. No register of the top is on it, and the
block is signed off with its 450 ps DFI budgets counted from the ``clk_dfi<n>`` edge at the block's pin, so the
PHY's budget is counted at the block's ports. The lane's own sign-off counts the same 450 ps from the mean
clock arrival at its DFI registers, which its constraints measure on the lane's layout. The two references
differ by the lane's DFI insertion, and the PHY keeps to the block's.

``scan_clk`` enters on the west edge and is used only in test.

The arrivals below were measured on routed run T38 at SS, on extracted parasitics, from the block's clock pin.
They change with each layout.

================================ ============== ====================== =====
registers                        clock pin      arrival at SS          run
================================ ============== ====================== =====
top, on ``clk_core``             ``clk_core``   up to 856.2 ps         T38
lanes, on ``clk_core``           ``clk_core``   763.6 to 817.1 ps      T38
lanes' DFI registers             ``clk_dfi<n>`` up to 281.5 ps         T38
top, on ``scan_clk`` (test)      ``scan_clk``   810.3 ps (mean)        T38
================================ ============== ====================== =====

The hand-off views give the arcs from the clock pins with these arrivals inside them, so the SoC times its
side against them rather than against the table. For the block they are ``build/top/views/pinto_ecc.lef`` and
``pinto_ecc_SS.lib``, ``pinto_ecc_TT.lib`` and ``pinto_ecc_FF.lib`` in the same folder, which ``make top-views``
builds from the routed top. For the lane they are ``build/ecc_lane/views/ecc_lane.lef`` and
``ecc_lane_SS.lib``, ``ecc_lane_TT.lib`` and ``ecc_lane_FF.lib``.

Power
-----

The top's power grid ends at M7, and its supply pins are its M7 straps, which run north to south. The SoC's
M8 straps cross them and land on them with vias, and these landings are the block's supply sources. As a
planning figure we take one landing of each supply every **40 um along each M7 supply strap**, so no point of
a strap is more than 20 um from a source. The block's share of the 3% static drop is 2.0% in the top and 1.0%
in each lane (14 mV and 7 mV at 0.7 V), counted from the landings down. The figure is to be confirmed by the IR
analysis of the first routed top, which may ask for a tighter pitch. The SoC's own drop above M8 is outside
this budget. Each of the 16 SRAMs is counted at 1.5 mW.

Test mode
---------

=================== === ===== =====================================================================
port                dir width use
=================== === ===== =====================================================================
``scan_clk``        in  1     test clock, up to 100 MHz
``scan_mode``       in  1     high for the whole test session, low in functional operation
``scan_en``         in  1     high to shift, low to capture
``scan_cap_en``     in  2     in capture, bit 0 pulses the core-domain trees and bit 1 the DFI trees
``scan_in``         in  140   bits ``16n`` to ``16n+15`` feed lane ``n``, bits 128 to 139 the top
``scan_out``        out 140   in the same order
=================== === ===== =====================================================================

With ``scan_mode`` high, ``scan_clk`` replaces ``clk_core`` at the block's root and also clocks every lane's
DFI logic, so the ``clk_dfi<n>`` inputs are not used. ``scan_mode`` must be set before ``scan_clk`` starts and
kept steady, because it switches the clock roots. Every flop is on a chain of at most 2,000 flops, so one load
takes at most 20 us at 100 MHz. A chain port with no chain behind it reads low.

The tester drives every input and strobes every output on ``scan_clk``. The test constraints count its window
from the mean ``scan_clk`` arrival at the top's registers, which run T38 puts 810.3 ps after the pin edge at SS,
656.2 ps at TT and 571.7 ps at FF (``make top-scan-arrival``). Counted from the ``scan_clk`` edge at the
block's pin, at the 10 ns period, a window that holds at every corner is:

- the controller, scrub, AXI and DFI inputs, ``scan_in``, ``scan_cap_en`` and ``clk_core`` change between
  1.82 ns and 2.57 ns after the pin edge (1 to 2 ns after the mean arrival at each corner),
- every output is strobed between 8.82 ns and 10.57 ns after the pin edge (valid 2 ns before the next mean
  arrival at SS, and held until the next arrival at FF),
- ``scan_mode`` and ``scan_en`` are steady within each mode, and the resets are asynchronous.

The hold results of the test modes rest on a tester that keeps to this window. The capture constraints time a
capture with both bits of ``scan_cap_en`` set, in which one ``scan_clk`` pulse clocks the DFI and core trees
together and the paths between them can race. The lanes (run S17 on L19) and the top (run K49 on T38) meet that hold at
every corner, but the assembled block has not been timed flat in capture, so the test program sets only one
bit of ``scan_cap_en`` in each capture.

In functional operation ``scan_mode``, ``scan_en`` and ``scan_cap_en`` are tied low. ``scan_in`` is ignored and
``scan_out`` may be left open.

What the block assumes at its ports
-----------------------------------

=============================== ========== =========================== ============== =====
ports                           clock      budget outside the block    driver         load
=============================== ========== =========================== ============== =====
``dfi<n>_*``                    clk_dfi<n> 450 ps of 1250 ps           BUFx4f_ASAP7   4 fF
``ctl<n>_*``, ``scr_*``         clk_core   400 ps of 888.9 ps          BUFx4f_ASAP7   10 fF
``cfg_phase``                   clk_core   400 ps of 888.9 ps                         10 fF
``axi_*``                       clk_cfg    980 ps of 1777.8 ps         BUFx4f_ASAP7   10 fF
``irq``                         clk_cfg    980 ps of 1777.8 ps                        10 fF
``scan_in``, ``scan_out``       scan_clk   tester window, Test mode    BUFx4f_ASAP7   10 fF
``scan_mode``, ``scan_en``      none       steady within each mode     BUFx4f_ASAP7
``scan_cap_en``                 none       steady within each mode     BUFx4f_ASAP7
``rst_core_n``                  none       asynchronous                BUFx4f_ASAP7
``rst_dfi<n>_n``                none       asynchronous                BUFx4f_ASAP7
clock pins                                                             BUFx4f_ASAP7
=============================== ========== =========================== ============== =====

Every input is assumed driven by a ``BUFx4f_ASAP7_75t_R``. Every output is loaded with 10 fF, except the DFI
outputs, which drive the abutting PHY and are loaded with 4 fF. A budget is the time used outside the block.
It counts from the mean clock arrival at the top's registers on ``clk_core`` or ``clk_cfg``, and on the DFI
ports from the ``clk_dfi<n>`` edge at the block's pin (see Clocks). The block keeps the rest of the period less
the uncertainty, for example 888.9 - 400 - 25 = 463.9 ps on a controller link.
