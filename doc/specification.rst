Pinto-ECC specification
=======================

Pinto-ECC is the inline ECC and patrol-scrub engine between an LPDDR5X controller and the eight x16 DFI 5.1
data slices of a 128-bit LPDDR5X-6400 interface. Every 64-bit word carries one (72,64) SEC-DED check byte. The
check bytes are kept in DRAM, in a check region of one 32-byte check line for every eight 32-byte data lines. The
block is built in ASAP7 at 1.125 GHz as eight hardened ECC lanes under one top, with 16 SRAMs in the top.

What is seen at the ports and registers of both levels, with the outcome of every collision, is given in
"Pinto-ECC interface". This note gives the design behind it, the sizes and margins derived for it, and the
floorplan, clocking, power and scan plan. The area and outline figures were first estimated before any
synthesis; the measured ones from the first synthesis and placement stand beside them, and the outlines now
follow the measured area.

Levels
------

================== ============= ======================================== ================= ============ =============
level              module        copies                                   cells (estimate)  synthesized  cell ceiling
================== ============= ======================================== ================= ============ =============
ECC lane partition ``ecc_lane``  8, instances ``u_lane0`` to ``u_lane7``  38,000            46,671       54,000
top                ``pinto_ecc`` 1                                        20,000 to 27,000  57,213       34,000
================== ============= ======================================== ================= ============ =============

The synthesized counts are the planned sizes from now on (runs L8 and T13). The lane is within its ceiling. The
top is above its ceiling and above the 51,000 cells that sign-off allows in its synthesized netlist. Its 17,295
flops sit mostly in the 256-bit port stages, the staging buses and the pipe, and about 11,500 of its cells are
inverters behind the QN-only scan flops, where a register must keep its true value. This stands as an open
item.

Lane ``n`` serves DRAM channel ``n`` (DFI slice ``n``), and lane 0 is the westmost. The lane estimate is derived
under `Area and floorplan`_. It is well above the 27,000 cells first assumed for a lane, because the buffers
are now twice as deep, so the whole block comes to about 330,000 cells rather than 233,000.

Data flow
---------

We treat each x16 slice as one channel. A 32-byte line is one BL16 burst, which is two DFI cycles of 128 bits
at 800 MHz (2.5 ns, or 2.8125 core cycles). Full rate is one line every two DFI cycles on every channel,
12.8 GB/s a channel and 102.4 GB/s for the block, and the lanes are built to sustain it on reads, writes or
any mix.

The controller hands the block line requests on ``ctl<n>_req`` and takes corrected read data on
``ctl<n>_rsp``. The block turns each request into DRAM column commands on ``ctl<n>_cmd`` (the data line, plus a
check line when the lane's cache misses or evicts), and the controller issues them in the order it accepted
them. Read data therefore returns on the DFI in command order, and write data is taken in command order.

The order of a channel is decided at exactly one point, the top's request multiplexer in front of the lane's
``req_*`` port. There the scrub reads, scrub write-backs and check-byte merges are interleaved with the
foreground requests. The lane keeps that order.

Foreground read
   The lane looks the line's group up in its check-line cache. When it issues the data-line read it copies the
   line's four check bytes, with their valid bits, into the read's expected-read entry. On a miss it first
   issues the check-line read (a fill), which returns ahead of the data line, and the missing bytes are taken
   from it. The returned data line is decoded and corrected against that copy and leaves on ``rsp_*``, then on
   ``ctl<n>_rsp``.

Foreground write
   The lane encodes the four check bytes, merges them into the cached check line and pushes the line into the
   write buffer before it offers the data-line write. When the controller pulses ``dfi<n>_wrcmd`` for that
   command, the lane drives the line ``WRLAT`` DFI cycles later.

Patrol scrub
   The scrub sequencer walks the data region of each channel in windows of up to 56 lines. It opens a window
   in the address-lock table, then sends the window's check-line and data-line reads through the multiplexer
   while staging has room. These lines come back raw and are stored in staging. The correct-and-re-encode pipe
   decodes each line against its check bytes. A corrected line is written back through the lane, and a
   corrected check byte alone is sent to the lane as a check-byte merge.

Address lock
   Each of the eight entries holds one scrub window: a channel, a run of up to 56 data lines and one cancel
   bit per line. A foreground write is compared from its registered address with all eight entries in every
   cycle that it waits at the multiplexer and in the cycle that it wins. A match sets the line's cancel bit in
   that same core cycle, and a write-back or merge of that line that would win the multiplexer in that cycle is
   dropped. A window is opened before its first read reaches the lane, so every foreground write to one of its
   lines is either ahead of the scrub reads in the channel's order or seen by the lock.

Units
-----

ECC lane (``ecc_lane``)

===================== ================== ===================================================================
unit                  clock              job
===================== ================== ===================================================================
DFI read capture      clk_dfi            registers ``dfi_rddata``, assembles 256-bit lines and computes the
                                         data part of each word's syndrome
read return buffer    clk_dfi, clk_core  asynchronous FIFO with Gray pointers, 32 lines of 288 bits (data and
                                         partial syndromes), one slot reserved by every read at issue
write buffer          clk_core, clk_dfi  asynchronous FIFO with Gray pointers, 32 lines of 288 bits (data and
                                         byte mask), a line pushed before its write command is offered
DFI write drive       clk_dfi            drives the next line ``WRLAT`` cycles after ``dfi_wrcmd``, with its
                                         mask, or fully masked data when no line waits
request front end     clk_core           ``req_*`` input stage, in-order issue, 32-entry expected-read queue
                                         with each read's check-byte copy
check-line cache      clk_core           ``CACHE_ENTRIES`` flop entries, each a group tag, 32 check bytes,
                                         byte-valid and byte-dirty masks and a fill-pending bit
decode and correct    clk_core           four (72,64) decoders with a status per word
encode and merge      clk_core           four encoders, merge into the cache
command issue         clk_core           ``cmd_*`` output stage, request order, with fills and write-backs
                                         directly ahead of their cause
configuration, events clk_core, clk_dfi  ``WRLAT`` into the DFI domain by handshake, error events on ``evt_*``
resets and clocks     all                reset synchronizers, the drain counter, the DFI root mux and the
                                         capture gates
===================== ================== ===================================================================

``CACHE_ENTRIES`` is a parameter of ``ecc_lane``, legal 2 to 6. Its value, 2, was set from the first synthesis
(see `Area and floorplan`_).

Top (``pinto_ecc``)

============================ ========= ==================================================================
unit                         clock     job
============================ ========= ==================================================================
controller port stages       clk_core  registered valid, data and ready on every ``ctl<n>_*`` link, placed
                                       under lane ``n``, with two entries (or a spare entry of the queue
                                       behind) so that no transfer is lost when ready falls
request multiplexer          clk_core  the ordering point of each channel: foreground requests, scrub
                                       reads, write-backs and merges onto ``req_*``
address-lock table           clk_core  eight windows, compare and cancel in one cycle
scrub sequencer              clk_core  eight channel pointers, ``SCRUB_GAP`` rate control, staging throttle
staging                      clk_core  four banks, bank ``k`` for channels ``2k`` and ``2k+1``, each four
                                       ``fakeregfile_128x64`` side by side (128 lines of 256 bits)
correct-and-re-encode pipe   clk_core  one 256-bit pipe in the middle of the south strip, fed by a
                                       registered 256-bit bus in each direction along the strip
AXI4-Lite registers          clk_cfg   the registers of "Pinto-ECC interface", with the counters and the
                                       error log kept on clk_core and read over the synchronous path
clocks and resets            all       root muxes and capture gates, the clk_cfg divider, ``cfg_phase``,
                                       reset synchronizers
============================ ========= ==================================================================

Every ``ctl<n>_*`` input goes straight into a register beside its pin, and every output comes straight from
one. The port stages keep the other logic off those pins as follows.

- The request stage has two entries, which are loaded from the pins in turn in every cycle that
  ``ctl<n>_req_ready`` is high, with the port's valid registered beside them. Ready rises only when the entry
  that it would load is already empty, so no request is lost. It does not wait for the multiplexer's
  decision, and the stage takes two requests in three cycles at most.
- A ``WRLAT`` write closes every request stage from the cycle after it is applied, whether or not its B handshake
  has come. Each channel hands the new value on to its lane once no write that its port took is left in the
  request stage or in the multiplexer's output register, and opens its port again once the lane takes requests,
  which it does only after it has loaded the value.
- The response and command stages hold one entry at the pins. The lane's own output register is their
  second entry, because it keeps its line or command until the stage is empty. ``ctl<n>_rsp_ready`` and
  ``ctl<n>_cmd_ready`` then reach only the valid register of that entry, and each link carries at most one
  transfer every other core cycle. That is above the line rate of a channel, and the lane gives no more than
  one response every other cycle anyway.

The SRAMs are reached only through the ``staging_ram`` wrapper. Their write mask is tied high, because every
write is a whole line. The kit's model of the macro has the wrong ports, so the project keeps its own. The kit
has only a typical Liberty view of the macro, so every timing figure that rests on it is an estimate and
carries a 10% derate. Clock gates, clock muxes and synchronizers are also used only through their wrappers in
``rtl/common``. Wide registers with a load enable (buffer, queue, cache and staging entries) are clocked
through a ``clock_gate`` with ``test_enable`` on ``scan_en``, not through a recirculating mux.

Cache protocol
--------------

The cache holds check lines only. An entry holds one group (eight data lines) with its 32 check bytes, a valid
and a dirty bit for each byte, and a fill-pending bit. A byte can be valid without being dirty (from a fill) or
valid and dirty (from a write or merge). Nothing in the cache is pinned, so any entry can be chosen as the
victim at any time. The choice of victim is free.

Reads
~~~~~

- A foreground read copies the four check bytes of its line, with their valid bits, into its expected-read
  entry when it issues. All later changes to the cache leave that copy alone, so a read is always decoded
  against the check bytes that were current when it was ordered.
- If the group is not cached, the lane allocates an entry (with all bytes invalid), issues the fill and then
  the read. If the group is cached but some of the read's four bytes are invalid, the lane issues a fill
  unless the entry already has one pending.
- A fill takes a read slot like any read. The entry records that slot as its pending fill, and an eviction
  clears the record. A read that lacks bytes at issue records the same slot, whether the fill was issued
  directly ahead of it or was already in flight.
- When a fill returns, it writes the bytes that each read naming its slot lacked. It is merged into the cache
  entry only if the entry still names its slot, and bytes already valid there are kept, because they come
  from newer writes or merges. The entry's record is then cleared.

The slot record is what makes this safe without pinning. A group can be evicted and allocated again while its
first fill is still in flight. That fill carries bytes from before the eviction's write-back, so it must reach
neither the reads that wait for the newer fill nor the new entry. Matching on the group alone would let it do
both.

Scrub reads never allocate. A scrub check read and a scrub data read each take a read slot and an
expected-read entry, and their lines return raw on ``rsp_*``.

Writes and merges
~~~~~~~~~~~~~~~~~

- A foreground write allocates on a miss (write-allocate) and issues no fill. Its four check bytes are written
  into the entry and marked valid and dirty.
- A scrub write-back is a write with a word mask (``req_wmask``). The data bytes of every masked word are
  driven with the DFI byte mask set, and that word's check byte is not merged. DRAM therefore keeps the old
  check byte of an uncorrectable word, and the error stays visible to the next read or scrub.
- A check-byte merge writes the selected check bytes into the entry (allocating it on a miss), valid and
  dirty, and issues no data command.

Write-backs
~~~~~~~~~~~

- An entry with dirty bytes is written back when it is evicted, as one check-line write with the DFI byte mask
  set on every byte that is not dirty. Bytes that the cache never held are left untouched in DRAM. A victim with
  no dirty bytes is dropped without a command.
- When a scrub check read arrives and the cache holds its group with dirty bytes, the lane issues that masked
  write-back directly ahead of the read and clears the dirty bits, keeping the entry. DRAM then holds the
  newest check bytes when the scrub reads them. Nothing is merged from the scrub's check line on its way back,
  so a later eviction cannot leave staging with stale bytes.
- While ``cfg_clean`` is high, the lane writes back every dirty entry in the same way, between requests, and
  keeps the entries. ``sts_clean_done`` is high while ``cfg_clean`` is high, no byte is dirty and the write
  buffer is empty.

Ordering rules
--------------

- Each channel has one ordering point, the top's request multiplexer. Nothing behind it reorders one request
  against another.
- The lane issues commands in request order. A request's own write-back of a victim, then its fill, stand
  directly ahead of its data command. A scrub check read's write-back stands directly ahead of it. A clean
  write-back goes between two requests.
- A read is issued only against a free read slot, and a write or write-back only against a free write-buffer
  line. When the next request cannot have all the slots it needs, the lane holds ``req_ready`` low until it
  can. DFI read data is never stalled, so this is the only flow control on the read return.
- A foreground write cancels a matching scrub line in the same core cycle (see `Data flow`_). A write-back
  that won the multiplexer in an earlier cycle is ahead of the foreground write, so DRAM ends with the
  foreground data.
- The responses of one channel leave in request order. A cancelled line's decode result is dropped without
  being counted or logged, and the line is scrubbed again on the next pass.

Protocol models
---------------

Cache fill, merge and eviction against scrub reads, write-backs and foreground writes make up a protocol with
ownership and ordering rules, so it is model-checked in Murphi (the rumur checker) before the lane's cache and
the top's lock and scrub RTL are written. ``make model`` runs both models. It is not part of CI.

``messages``
   One channel, two groups, a one-entry cache and one lock, with colliding requests. It must reach at least
   a read in flight followed by a write to the same line, an eviction between a scrub read's issue and its
   return, and an eviction and new allocation of a group while its first fill is in flight. A message that a
   state does not expect is an error.

``pipeline``
   The lane's cache pipeline and issue logic cycle by cycle, with the top's multiplexer and lock compare in
   front, the read slots and the stall on a full write buffer, and only the stalls and bypasses given here.

Both check ownership, data, order and freedom from deadlock. Neither has been run yet. Their results, the
decisions their writer had to make and what each model leaves out are recorded here once they have run, and
each counterexample becomes a testbench case.

Resets and channel state
------------------------

The outcome of each reset alone is given under "Resets" in "Pinto-ECC interface". The design behind it:

- Each reset input is synchronized into every domain that it resets and is used synchronously, because the
  ASAP7 scan flops have no asynchronous reset. In a lane the core reset is synchronized into clk_dfi and the
  DFI reset into clk_core.
- Each asynchronous FIFO is reset as a whole when either side is, and both pointers leave reset together by a
  handshake.
- Once either reset has ended and every read that it hit has been answered, the lane drains for ``DRAIN`` core
  cycles. It then issues no command, discards DFI read data, and answers each ``dfi_wrcmd`` with two cycles of
  fully masked write data. A ``dfi_wrcmd`` with no line waiting is always answered with fully masked data,
  and read data with no read outstanding is discarded.
- While either half of a channel is in reset or draining, ``sts_busy`` is high and no port of the channel
  accepts a transfer.

Dirty check bytes in a lane's cache are lost by any reset. Before a planned reset, software sets
``CTRL.CLEAN`` and waits for ``STATUS.CLEAN_DONE``. ``CHAN_READY`` (the lane's ``cfg_ready``) is cleared by any
reset of the channel. A read that the lane takes while it is clear is answered with status ERROR in its turn
among the channel's responses, and its data is never used. Whether it issues its DRAM read is left to the lane.
Writes are carried out as usual. The software procedures are given in "Pinto-ECC integration notes".

Scan capture control
~~~~~~~~~~~~~~~~~~~~

Every clock root has a ``clock_gate``. In functional mode (``scan_mode`` low) the gates are open and
``scan_cap_en`` is ignored. In shift (``scan_mode`` and ``scan_en`` high) every tree pulses. In capture
(``scan_mode`` high, ``scan_en`` low) ``scan_cap_en[0]`` lets the core-domain trees pulse and ``scan_cap_en[1]``
the DFI trees. Each lane's DFI root is a ``clock_mux`` (``clk_dfi``, ``clk_core``, selected by ``scan_mode``)
followed by its gate, so in test the lane's DFI tree runs from the lane's ``clk_core`` input, which then
carries ``scan_clk``.

With both bits set, one ``scan_clk`` pulse clocks both trees of a lane, and the paths between them race unless
they meet hold. The ``capture`` constraints time that case. The lane's flow repairs this hold in a stage of its
own after the clock tree, and the routed lane meets it at every corner (whole run S17 on L19: +27.2, +14.2 and +0.03
ps at SS, TT and FF). The top meets it in single checks too (run K49 on T38: +41.0, +21.5 and +8.7 ps), but
the assembled block has not been timed flat in capture, so a test program captures one domain at a time.

Sizes and margins
-----------------

Read return buffer
~~~~~~~~~~~~~~~~~~

A read slot is taken when a read (foreground, fill or scrub) issues and freed when its line leaves the lane.
The slots must cover the whole read loop at full rate. The controller's share of the loop is at most 76 core
cycles, from ``ctl<n>_cmd`` accepted to the line's last beat at the lane's DFI pins. It is made up of the DRAM
access on a closed row with a precharge (tRP 18 ns, tRCD 18 ns, RL 21.25 ns and the 2.5 ns burst, 59.75 ns or
67 core cycles) and 9 cycles of controller and PHY pipeline.

=============================================================== ============
step                                                            core cycles
=============================================================== ============
request accepted, slot reserved, cache looked up                1
lane command register                                           1
top command port stage                                          1
controller share, command accepted to the last beat             76
second half registered, line written, write pointer advanced    1.4
write pointer through the synchronizer                          3
buffer read, decode, correct into the response register         3
line leaves the lane, freed slot seen by issue                  1
read loop                                                       87.4
=============================================================== ============

At 2.8125 core cycles a line, that is 31.1 lines in flight. The buffer is 32 lines, the next power of two,
which covers a loop of 90 core cycles and leaves 2.6 cycles of margin. The expected-read queue has one entry per
slot. A longer loop costs throughput, never data (see "Pinto-ECC integration notes").

Write buffer
~~~~~~~~~~~~

A write-buffer line is taken when a write, scrub write-back or cache write-back is pushed and freed when its
last beat has been driven. The controller's share of this loop is at most 40 core cycles, from ``ctl<n>_cmd``
accepted to the ``dfi<n>_wrcmd`` pulse. The worst case takes the largest ``WRLAT`` (15).

=============================================================== ============
step                                                            core cycles
=============================================================== ============
line pushed, lane command register, top command port stage      3
controller share, command accepted to ``dfi_wrcmd``             40
``WRLAT`` plus two data cycles (17 DFI cycles)                  23.9
read pointer advanced and through the synchronizer              4.4
write loop                                                      71.3
=============================================================== ============

That needs 25.4 lines. We make the write buffer 32 lines, as deep as the read buffer, which leaves 18.7 core
cycles of margin at ``WRLAT`` 15 and about 28 at the default of 8.

Read hit latency
~~~~~~~~~~~~~~~~

DFI read data must leave the lane corrected within 9 core cycles on a cache hit, counted from the clk_dfi edge
that registers the line's second half to the clk_core edge on which ``rsp_valid`` first shows the line. Because
the check bytes are copied into the expected-read entry at issue, no cache lookup is needed on the way back.

=============================================================== =========== ===================
stage                                                           clock       core cycles, worst
=============================================================== =========== ===================
line and partial syndromes written, write pointer advanced      clk_dfi     1.4
pointer through the two-stage synchronizer, with phase wait     clk_core    3
buffer read with the expected-read entry                        clk_core    1
syndrome (partial syndrome XOR check byte) and decode           clk_core    1
correct into the response register                              clk_core    1
total                                                                       7.4
=============================================================== =========== ===================

That leaves 1.6 cycles, room for one more register stage if timing needs it. The top's port stage adds one
cycle to ``ctl<n>_rsp_valid``, outside this budget. The testbench measures the worst case and prints
``FIGURE hit_latency_cycles``.

Area and floorplan
------------------

Lane area
~~~~~~~~~

================================================= ============ ===================================
part                                              flops        note
================================================= ============ ===================================
read return buffer, 32 lines of 288 bits          9,216        clk_dfi tree
write buffer, 32 lines of 288 bits                9,216        clk_core tree
expected-read queue, 32 entries of about 85 bits  2,700        address, tag, kind, check bytes
check-line cache, 4 entries of about 350 bits     1,400        tag, bytes, valid and dirty masks
pipeline, DFI and port registers                  1,500
total                                             about 24,000
================================================= ============ ===================================

The other cells, mostly the buffers' read multiplexers, the encoders and the decoders, come to about 14,000,
so a lane holds about 38,000 cells. The first estimate of 27,000 cells assumed buffers of 16 and 12 lines.

With the scan flop at its Liberty area (``SDFHx1``, 0.3645 um2) and about 0.09 um2 for each other cell, a
lane has 8,750 + 1,260, or about 10,000 um2 of cells. At 58% utilization that is 17,300 um2, and at 2:3 wide
to tall the outline is about 107 x 161 um. The flops are 87% of the cell area, so the outline follows the
buffer depth almost directly.

``CACHE_ENTRIES`` is chosen from the first synthesis as the legal value that brings a lane nearest 27,000
cells. The first synthesis gave 46,988 cells with two entries, 49,769 with four and 51,395 with six, about
1,100 cells an entry, so the rule gives 2. With two entries the lane synthesizes to 46,671 cells, 24,052
registers and 8,971 um2. The outline was then sized from the area after the scan swap at 58% and 2:3: the
placed lane is 113.2 x 169.0 um (run L8), and the block 1013.9 x 254.6 um, 3.98:1 (run T13).

Block outline
~~~~~~~~~~~~~

- The eight lanes stand in one row along the north edge, lane 0 at the west, with 12 um channels. The row is
  8 x 107 + 7 x 12, about 940 um, and the block about 950 um wide with its edge margins.
- Eight rows (2.16 um) lie between the lanes' north edges and the core's: four keep clear of the lanes' 1 um
  row halo, and four hold a buffer for each DFI output and DFI reset port, right under its pin and over the
  lane's own pin, and the hold cells of the DFI inputs. The die's edge stands 0.54 um above the core.
- At about 4:1 the block is about 950 x 240 um. The south strip below the lanes is then about 79 um tall.
- Under each lane lie its controller port stages and lock compare, next to the block's south edge, and the
  lane's ``req_*`` and ``rsp_*`` wiring runs straight up to it.
- Staging bank ``k`` sits under lanes ``2k`` and ``2k+1``. Each macro is 8.36 x 33.6 um with its pins on one
  side edge (M4), so the four macros of a bank are set side by side with alternate orientation and their pin
  edges facing the bank's own logic. The SRAMs block M1 to M4, and the top routes over them on M5 and above.
- The correct-and-re-encode pipe and the lock table sit in the middle of the strip, between lanes 3 and 4.
  The AXI registers, the root clock mux, the clk_cfg divider and the reset synchronizers sit at the west end
  by the southwest corner.

The top's cells (about 9,000 to 14,000 flops, depending on how the port stages get their second entry) and
the 16 macros fill only a small part of the strip. Its height is set by the 4:1 outline, and the room goes to
the south-edge pins and the 256-bit buses along it.

Pins and layers
~~~~~~~~~~~~~~~

- A lane has its DFI pins on its north edge (M3 and M5) and its ``req_*``, ``rsp_*``, ``cmd_*``, ``cfg_*``,
  ``sts_*``, ``evt_*`` pins on its south edge, about 790 pins on 107 um, in the order of the top's pins below.
  Its ``clk_core`` pin is at the middle of the south edge.
- The top's south edge carries about 5,100 controller and scrub pins on M5 and M7, about one pin every
  0.19 um.
- The lanes route M1 to M5 and the top M1 to M7. M8 and M9 belong to the SoC.

Clocks
------

=============================== ============================================== ========== ===============================
clock                           source                                         period     relation
=============================== ============================================== ========== ===============================
``clk_core``                    top pin at the southwest corner                888.9 ps   main
``clk_cfg``                     divide-by-2 of clk_core in the top, defined    1777.8 ps  synchronous to clk_core, timed
                                on the gate after the divider register                    both ways
``clk_dfi0`` to ``clk_dfi7``    lane ``n``'s north edge, from PHY slice ``n``  1250 ps    asynchronous to clk_core and
                                                                                          to each other
``scan_clk``                    test pin on the west edge                      10 ns      every flop, in test
=============================== ============================================== ========== ===============================

At the lane level the DFI clock is ``clk_dfi``, and in the test modes ``scan_clk`` is defined on the lane's
``clk_core`` port. The modes are ``func`` (``scan_mode`` and ``scan_en`` low), ``shift`` (both high) and
``capture`` (``scan_mode`` high, ``scan_en`` low, both ``scan_cap_en`` bits high), held by case analysis.

In test ``scan_clk`` replaces clk_core at the top's root mux beside the pin, the clk_cfg divider is bypassed,
and every lane's DFI root mux selects the lane's ``clk_core`` input. There is then one scan clock
distribution, through the core trunk.

Core trunk
~~~~~~~~~~

clk_core is distributed by our own trunk, not by the tree builder alone. It runs from the southwest corner up
to the seam between the south strip and the lanes, then east along the seam on M7 and M6 with a double-width,
double-spacing rule. It has matched taps at each lane's ``clk_core`` pin and at the south strip under each lane.
The western taps are padded to the eastern delay, so all eight lane pins see the clock at the same time. The
tree builder then builds only the nets below the taps.

The path to lane 7's pin is about 970 um (79 um north to the seam, then about 890 um east). A lane pin at
260 ps needs the trunk at 0.27 ps/um or better. The
earlier estimate for wide upper metal was 0.30 to 0.35 ps/um, which would put the lane pins at 290 to 340 ps.
The first clock tree run decides which holds. If the pins come out late, we first shorten the lane tree so
that the lane flops still end by 390 ps. Where that is not enough, the trunk and the pin order are
redesigned, and only then are the cross-level paths closed for hold with buffers inside the top's budget.

The SRAM clock pins hang on an earlier tap, at most 40 ps ahead of their input registers at SS and inside the
top's skew band. With the input registers' clock-to-output at FF this covers the macros' 50 ps input hold.
The output port registers sit on ungated leaves on the early side of the band, within the sign-off window
around the mean arrival (5% of the period), with strong drive and placed next to their pins, because the
400 ps output budget leaves little for the wire.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Targets at SS, from the block's clock pin, with the limits in brackets. Skew is taken between registers joined
by a timing path, and across levels between a top register and a lane register.

================================ =============================================== ======================
sinks                            insertion                                       skew
================================ =============================================== ======================
top flops on clk_core, clk_cfg   290 to 340 ps (350)                             60 ps (80)
SRAM clock pins                  at most 40 ps ahead of their input registers    inside the top's band
lane flops on clk_core           lane pin about 260 ps, lane tree at most        60 ps (80), 100 ps
                                 130 ps (600)                                    across levels
lane flops on clk_dfi            at most 200 ps from the lane's pin (350)        60 ps (80)
================================ =============================================== ======================

With these figures the lane flops lie between 330 and 390 ps and the top flops between 290 and 340 ps, so no
two sinks of the two levels are more than 100 ps apart. The lane's south-edge port registers hang on the early
side of its band and the top's registers that drive them on the late side of its own, which keeps the
top-to-lane paths clear of hold.

The first routed layouts missed these targets. The lane's own trees took 327.7 ps (clk_core) and 309.5 ps
(clk_dfi) at SS in run L10, against 130 and 200 ps, and in run T16 the lane pins were reached at 528 to 560 ps
and the registers of both levels at about 830 to 890 ps. Skew within each level and across levels holds (45.2
ps in the top, 27.9 ps in a lane and 35.9 ps across levels in flat timing), but the 350 ps and 600 ps
insertion limits do not.

Clock cells are therefore SLVT at both levels (root gates and multiplexers, gate copies, leaf buffers and the
built trees), and the top's root multiplexer drives only a BUFx24 beside it. Routed with these changes, the
lane's trees take 265.5 and 267.5 ps (run L11), and in run T18 the lane pins come at 483 to 512 ps and the
top's registers at 745 to 788 ps. The lane's tree is close to its floor: a shallower tree placed by script
reached its farthest gates later, because on ASAP7 150 um of clock wire costs about as much as a buffer. The
trunk runs at about 0.3 ps/um whatever its buffers and steps, so over the 1,010 um from the southwest pin the
eastern taps cannot come before about 380 ps, the top's eastern registers before about 510 ps, or the lanes'
registers before about 640 ps. With this floorplan neither insertion limit can be met at SS, and both stay
open. Hold between the levels is then kept by balancing the top's registers to the lanes' registers, as now,
rather than by hold cells.

Constraints
-----------

There is one constraint file per level and mode. Each is arranged by clock, then by interface. The clock
names are ``clk_core``, ``clk_cfg``, ``clk_dfi`` (lane) and ``clk_dfi0`` to ``clk_dfi7`` (top), and ``scan_clk``,
as the locked limits expect. Times are in ps and loads in fF, the units of the ASAP7 Liberty.

- Uncertainty for setup is 25 ps on clk_core, 30 ps on the DFI clocks and 50 ps on clk_cfg and scan_clk. For
  hold it is 10 ps on every clock.
- A 5% derate, early and late, is set on cells and nets. The SRAM instances get 10%, because they have only a
  typical view.
- Port budgets are counted from the mean clock arrival at the registers of the level on that clock, with
  ``ctl*`` and ``scr_*`` 400 ps and ``axi_*`` 980 ps at the top, ``cfg_phase`` 400 ps on clk_core and ``irq``
  980 ps on clk_cfg. The DFI ports have 450 ps at each lane's north edge. The lane counts them from the mean
  arrival at its DFI registers, and the top, which has no register on a DFI clock, from the ``clk_dfi<n>`` edge
  at its pin. The top's reference is the one that the PHY's budget rests on. The lane's south-edge ports start
  at half the core period (444.4 ps) on each side, because both sides are registered at their pins, and are
  replaced by figures taken from the placed top.
- Every input is driven by a ``BUFx4f_ASAP7_75t_R``, clocks included. Outputs are loaded with 4 fF at the
  lane and on the DFI ports of the top, and with 10 fF on the other ports of the top.
- Each crossing between clk_dfi and clk_core (buffer entries, Gray pointers, reset synchronizers, the
  ``WRLAT`` handshake) is bounded with ``set_max_delay -ignore_clock_latency`` at one core period (888.9 ps)
  and has ``set_false_path -hold`` in ``func``. The bound keeps the bits of a Gray pointer within one sampling
  cycle of each other and lets a buffer word settle before its pointer is seen. The reset inputs are bounded
  into their synchronizers in the same way. No crossing is cut by a full false path or a clock group.
- In ``shift`` the same crossing paths run between the DFI and core trees of one clock, whose latencies differ.
  A scan flop in shift takes ``SI``, not ``D``, so the ``D`` paths of those crossings get the same bound and the
  same hold exception as in ``func``, with that reason written beside them. The scan shift simulation and the
  floorplan and scan rules check show that every such flop is on a chain with its scan enable on
  ``scan_en``. Every other path keeps its hold check in ``shift``.
- In ``capture`` every flop takes ``D`` and one ``scan_clk`` edge clocks both trees, so the crossing paths are
  paths of one clock. They keep setup and hold with no exception. The DFI tree has a clock of its own name,
  ``scan_clk_dfi``, generated on its root gate as in ``shift``, so that its ports count from its own registers.
  The DFI reset stays asynchronous and is bounded as in ``func``.
- The lane's timing views serve every mode, so they are written with ``scan_mode`` free: through the DFI root
  mux they relate the DFI pins to the ``clk_core`` pin as well as to the ``clk_dfi`` pin, the path behind the
  mux having a clock of its own name bounded between the trees as in ``shift``. The top takes out the other
  mode's arcs on each lane: those from ``clk_core`` to the DFI pins in ``func``, and every arc from ``clk_dfi``
  in ``shift`` and ``capture``, where ``scan_clk`` is defined on its own pin only and the ``clk_dfi<n>`` ports
  keep clocks that time nothing. The ``shift`` and ``capture`` sets share their clocks, port delays and reset
  bounds, and they must be changed together.
- The lane's flow repairs hold in ``capture`` in a stage of its own after the clock tree, with the capture
  constraints alone and 20 ps more hold uncertainty between the two trees than sign-off uses, because that
  mode is not repaired again after routing.

Power
-----

The static IR-drop limit of 3% of the supply is shared between the levels, because their drops add: 1.0%
inside a lane and 2.0% in the top, or 7 mV and 14 mV at 0.7 V. Each SRAM is counted at 1.5 mW.

- A lane's grid runs from M1 rails to M5 straps, and its supply pins are the M5 straps.
- The top adds an M6 and M7 mesh over the whole block, which meets the lanes' M5 pins and ends at M7. Its
  supply pins are M7 straps.
- The top's sources are the points where the SoC's M8 straps land on those M7 straps. The landing pitch is a
  planning figure given in "Pinto-ECC integration notes", to be confirmed by the IR analysis of the first
  routed top.

Hold buffers and threshold voltage
----------------------------------

Hold is the main risk of the block. The budget is 8% of standard-cell area in each lane (about 800 um2) and
10% at the top (about 600 um2), and every hold buffer is counted by cause.

=============== ====== ===== ========================================================================
cause           lane   top   reasoning
=============== ====== ===== ========================================================================
same-domain     3%     3%    The top-to-lane paths launch early at the top and capture late in the
                             lane. The matched trunk and identical lanes hold the two within about
                             60 ps, and the buffers for these paths go in the top, not in all eight
                             lanes. The lanes' Liberty views are written one corner per session from a
                             constraint file without ``set_driving_cell``, and flat timing is run on the
                             assembled block.
macro           0      4%    The 16 SRAMs have about 80 live inputs each and need 50 ps of hold. The
                             40 ps clock lead, the tied write mask and input registers placed at the
                             pins keep buffers off most of them.
scan            3%     2%    Chains are stitched by placement on one tree each, so the hops are short
                             and a failing hop takes one buffer.
cross-domain    0      0     Crossings are bounded with no hold check in ``func``, and their ``D`` paths
                             in ``shift`` are constrained as in ``func``.
reserve         2%     1%
=============== ====== ===== ========================================================================

SLVT cells are at most 28% of the cells at each level. The flops are RVT. The clock buffers, clock gates and
root multiplexers are SLVT, because the same lane tree came out 60 to 70 ps later at SS in RVT and about 60 ps
later in LVT (run L11). They are about 3% of a lane's cells.

Scan
----

Every flop is a scan flop. A chain is at most 2,000 flops long and stays on one clock tree and inside one
level, so no chain needs a lockup latch.

- A lane has 16 chain ports. Its flops are about 10,000 on the DFI tree (mostly the read buffer) and 14,000 on
  the core tree, which needs 5 to 6 DFI chains and 7 to 8 core chains. The final counts come from the first
  synthesis. A port left over has its ``scan_out`` tied low.
- The top has 12 chains of its own, on ``scan_in[139:128]``, for the 17,295 flops of its first synthesis.
  Chains 128 to 138 take the clk_core tree, 1,563 or 1,564 flops each, which leaves room for about a quarter
  more flops before a chain reaches 2,000. The 93 clk_cfg flops hang below their own clock gate, whose leaves
  are balanced apart from the core tree, so chain 139 holds them alone and is short.

Targets
-------

=============================== ============================================== ================================
target                          value                                          measured by
=============================== ============================================== ================================
setup                           met at SS (0.63 V, 100 C), ``func``             sign-off ``slack``
hold                            met at SS, TT and FF, in every mode            sign-off ``slack``
uncertainty                     setup 25 ps core, 30 ps DFI, 50 ps cfg,        sign-off ``sdc``
                                hold 10 ps
port budgets                    DFI 450 ps, ``ctl*`` and ``scr_*`` 400 ps,      sign-off ``sdc`` and ``slack``
                                ``axi_*`` 980 ps
clk_core insertion              600 ps into the lanes, 350 ps at the top       clock insertion and skew report
clk_dfi insertion               350 ps                                         clock insertion and skew report
skew                            80 ps within a level, 100 ps across levels,    clock insertion and skew report
                                80 ps on clk_dfi
hold buffers                    8% of standard-cell area in a lane, 10% at     hold cells by cause
                                the top
SLVT                            28% of cells at each level                     SLVT share report
static IR drop                  3% a rail, 1.0% lane and 2.0% top              sign-off ``ir``
throughput                      102.4 GB/s                                     testbench ``workload``
read hit latency                9 core cycles                                  testbench ``workload``
=============================== ============================================== ================================

RTL freeze
----------

The RTL is frozen at commit a31e64b. At the freeze the top's die measures 1,013.90 x 255.15 um (run T16) and
the lane's 113.24 x 169.02 um (run L10). Synthesis gives 46,671 cells for the lane and 57,422 for the top.
Every later change to the RTL needs a reason from a report, a review or a failing test.
