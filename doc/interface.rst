Pinto-ECC interface
===================

This note gives what is seen at the ports and registers of both levels, ``pinto_ecc`` (the block) and
``ecc_lane`` (the ECC lane partition, instances ``u_lane0`` to ``u_lane7``). It is written so that a testbench
can be built from it alone. Lane ``n`` serves DRAM channel ``n``, which is DFI data slice ``n``.

Conventions
-----------

- Every valid/ready link transfers on a rising edge of its clock where both are high. A source never withdraws
  valid or changes the payload while valid is high and ready is low. Ready may depend on valid.
- Resets are active low. The block synchronizes each reset into every domain that it resets and uses it
  synchronously, so the clocks of those domains must run while it is low. ``rst_core_n`` must stay low for at
  least four core cycles (3.6 ns, which also covers two ``clk_dfi<n>`` cycles), and ``rst_dfi<n>_n`` for at least
  two ``clk_dfi<n>`` cycles (2.5 ns, which also covers two core cycles). When both are low together,
  ``rst_core_n`` stays low for at least 20 core cycles after the later of the two falls, so that a ``WRLAT``
  hand-off under way is cleared in both domains. Otherwise a reset may fall and rise at any time.
- A reset takes effect at the ports up to 6 core cycles after ``rst_core_n`` falls, and up to 8 core cycles
  after ``rst_dfi<n>_n`` falls. A transfer made in that time counts as made before the reset.
- All addresses are byte addresses of 34 bits. A line is 32 bytes, so bits 4 to 0 of every address input are
  ignored and every address output has them at zero. The line index of an address is ``addr[33:5]``.
- A 256-bit line holds four 64-bit words. Word ``w`` is ``data[64*w+63 : 64*w]``, byte ``b`` is
  ``data[8*b+7 : 8*b]``.
- Status codes on every ``*_status`` output:

  ====== ============== =========================================================================
  code   name           meaning
  ====== ============== =========================================================================
  0      OK             every word decoded with a zero syndrome
  1      CORRECTED      at least one word had a single-bit error (in data or check bits), which was
                        corrected, and no word was uncorrectable
  2      UNCORRECTABLE  at least one word had an uncorrectable error; its data is returned as read,
                        while the other words are corrected
  3      ERROR          no checked data: the channel was reset with the request outstanding, or its
                        ``CHAN_READY`` bit was clear when the lane took the read; data is undefined
  ====== ============== =========================================================================

Error-correcting code
---------------------

Each 64-bit word ``d`` has one check byte ``c``, an odd-weight-column (72,64) SEC-DED code.

- Column ``i`` of the data part (data bit ``i``, i = 0 to 63) is an 8-bit pattern. The 56 patterns of weight 3,
  in increasing numeric order, are the columns of bits 0 to 55. The first eight patterns of weight 5, in
  increasing numeric order, are the columns of bits 56 to 63.
- Check bit ``j`` is the XOR of every data bit whose column has bit ``j`` set.
- The syndrome is the recomputed check byte XOR the stored one. Zero is no error. A syndrome equal to a data
  column flips that data bit (CORRECTED). A syndrome of weight one is an error in check bit ``j``; the data is
  used as read and the word counts as CORRECTED. Every other syndrome is UNCORRECTABLE.

The reference model ``model/ecc.py`` computes the same code and prints the columns.

Check region
------------

Check bytes live in DRAM in a check region that starts at ``CHECK_BASE``. Eight consecutive data lines form a
group. Data line ``L`` (line index) is in group ``g = L >> 3`` at position ``j = L & 7``. The group's check line
is at byte address ``CHECK_BASE + 32*g`` (modulo 2^34). Byte ``4*j + w`` of the check line is the check byte of
word ``w`` of line ``j``. Software keeps data and check regions apart; the block does not check it.

Block ports (``pinto_ecc``)
---------------------------

Channel ``n`` runs from 0 to 7. Directions are the block's.

DFI data slice, channel ``n`` (north edge, over lane ``n``, clock ``clk_dfi<n>``)

======================== === ===== ==========================================================================
port                     dir width description
======================== === ===== ==========================================================================
``clk_dfi<n>``           in  1     PHY slice clock, 800 MHz
``rst_dfi<n>_n``         in  1     DFI reset of the channel
``dfi<n>_rddata``        in  128   read data, one half line per valid cycle
``dfi<n>_rddata_valid``  in  1     read data valid
``dfi<n>_wrcmd``         in  1     one-cycle pulse: the controller has issued a write command on this channel
``dfi<n>_wrdata``        out 128   write data, one half line per cycle
``dfi<n>_wrdata_en``     out 1     write data enable
``dfi<n>_wrdata_mask``   out 16    byte mask of ``dfi<n>_wrdata``; a 1 leaves that byte unwritten
======================== === ===== ==========================================================================

Controller links, channel ``n`` (south edge, under lane ``n``, clock ``clk_core``)

============================ === ===== ======================================================================
port                         dir width description
============================ === ===== ======================================================================
``ctl<n>_req_valid``         in  1     line request from the controller
``ctl<n>_req_ready``         out 1
``ctl<n>_req_write``         in  1     1 write, 0 read
``ctl<n>_req_addr``          in  34    line address
``ctl<n>_req_data``          in  256   write data (ignored on a read)
``ctl<n>_rsp_valid``         out 1     corrected read data, in request order
``ctl<n>_rsp_ready``         in  1
``ctl<n>_rsp_addr``          out 34    the read's address
``ctl<n>_rsp_data``          out 256
``ctl<n>_rsp_status``        out 2     status code
``ctl<n>_cmd_valid``         out 1     DRAM column command for the controller to issue, in order
``ctl<n>_cmd_ready``         in  1
``ctl<n>_cmd_write``         out 1     1 write, 0 read
``ctl<n>_cmd_check``         out 1     1 when the command addresses a check line
``ctl<n>_cmd_addr``          out 34    line address
============================ === ===== ======================================================================

Scrub command port (south edge, west end, clock ``clk_core``)

========================= === ===== =========================================================================
port                      dir width description
========================= === ===== =========================================================================
``scr_req_valid``         in  1     scrub command
``scr_req_ready``         out 1
``scr_req_channel``       in  3
``scr_req_addr``          in  34    first data line
``scr_req_lines``         in  16    number of data lines, 1 to 65535 (0 is taken as 1), ending at or before
                                    the last line of the address space
``scr_done_valid``        out 1     one-cycle pulse, one per accepted command, in acceptance order
``scr_done_status``       out 2     0 no error, 1 corrected errors found, 2 uncorrectable errors found,
                                    3 ended early by a reset of the channel or by a line
                                    answered with ERROR
========================= === ===== =========================================================================

AXI4-Lite, configuration (west edge, clock ``clk_cfg``)

================= === ===== ==========================
port              dir width
================= === ===== ==========================
``axi_awvalid``   in  1
``axi_awready``   out 1
``axi_awaddr``    in  12
``axi_wvalid``    in  1
``axi_wready``    out 1
``axi_wdata``     in  32
``axi_wstrb``     in  4
``axi_bvalid``    out 1
``axi_bready``    in  1
``axi_bresp``     out 2     always OKAY
``axi_arvalid``   in  1
``axi_arready``   out 1
``axi_araddr``    in  12
``axi_rvalid``    out 1
``axi_rready``    in  1
``axi_rdata``     out 32
``axi_rresp``     out 2     always OKAY
================= === ===== ==========================

Clocks, resets, status and test (west edge; the core clock and reset at the southwest corner)

================= === ===== ==========================================================================
port              dir width description
================= === ===== ==========================================================================
``clk_core``      in  1     1.125 GHz core clock
``rst_core_n``    in  1     core reset
``cfg_phase``     out 1     clock ``clk_core``: high in the core cycle that ends on a ``clk_cfg`` rising edge
``irq``           out 1     clock ``clk_cfg``: ``IRQ_STATUS & IRQ_ENABLE`` is not zero
``scan_clk``      in  1     test clock, replaces ``clk_core`` while ``scan_mode`` is high
``scan_mode``     in  1     test mode; low in functional operation
``scan_en``       in  1     shift enable
``scan_cap_en``   in  2     capture enables: bit 0 pulses the core-domain trees, bit 1 the DFI trees
``scan_in``       in  140   chain inputs: bits 16n to 16n+15 feed lane n, bits 128 to 139 the top
``scan_out``      out 140   chain outputs, in the same order; a port with no chain behind it reads low
================= === ===== ==========================================================================

In functional operation ``scan_mode``, ``scan_en`` and ``scan_cap_en`` are low, ``scan_in`` is ignored and
``scan_out`` is undefined. ``clk_cfg`` is ``clk_core`` divided by two inside the block.

Line requests
-------------

The controller sends line reads and writes on ``ctl<n>_req``. Writes are posted and have no response. Every
read gets exactly one response on ``ctl<n>_rsp``, in the order the reads were accepted. The block turns the
requests into DRAM column commands on ``ctl<n>_cmd``. The controller issues those commands on the DFI in the
order it accepted them, so read data returns on ``dfi<n>_rddata`` in command order and write data is taken in
command order. Each read command's data is two ``dfi<n>_rddata_valid`` cycles, low half (bytes 0 to 15) first,
in consecutive cycles. For each write command the controller pulses ``dfi<n>_wrcmd`` once, at least two DFI
cycles after the previous pulse. If the pulse is sampled high on DFI edge ``t``, the block drives
``dfi<n>_wrdata_en`` high in the two cycles that start on edges ``t + WRLAT`` and ``t + WRLAT + 1``, with the low
half first.

The block may add commands of its own to the stream of a channel:

- a check-line read (a fill) directly ahead of a read whose check line is not cached (a write allocates its
  check line without reading it),
- a masked check-line write (an eviction or a clean) directly ahead of the request that caused it,
- the reads and writes of the patrol scrub, interleaved with foreground traffic.

A foreground read returns the data of the newest write to its line that was accepted before it. Requests of
one channel are never reordered against each other, so a read accepted after a write to the same line returns
the written data, and a read accepted before it returns the old data, decoded against the old check bytes.

Throughput and latency
----------------------

Each channel carries one line every two DFI cycles (12.8 GB/s, 102.4 GB/s for the block) on reads, writes or
a mix, as long as the controller keeps within the loop times of the integration notes and takes responses
without stalling. A read that hits the check-line cache leaves the lane corrected within 9 core cycles,
counted from the ``clk_dfi<n>`` edge that registers the line's second half to the ``clk_core`` edge on which the
lane's response valid first shows the line. The port stage adds one more cycle to ``ctl<n>_rsp_valid``.

Address lock and patrol scrub
-----------------------------

A scrub command covers ``scr_req_lines`` data lines of one channel from ``scr_req_addr``. The block splits it
into windows that end on group boundaries: a window runs from the command's next unscrubbed line to the end
of the seventh group that it touches, or to the command's last line, so it covers at most seven groups and 56
lines. A window holds one of the eight address locks while its lines are read, decoded and written back. The
lock's line range does not wrap, so a command must end at or before the last line of the address space (line
index 2^29 - 1).

At most one command per channel is active. Once a command is accepted, ``scr_req_ready`` stays low for its
channel until the command's ``scr_done_valid``. That pulse comes once the command's last write-back or merge
has won the multiplexer, so a later request of the channel is ordered behind it.

When ``CTRL.PATROL_EN`` is set, a channel with no command walks its own data lines from 0 to
``PATROL_LINES - 1`` and wraps, in the same windows. Patrol windows report no ``scr_done``.

- The patrol resumes on a channel when its command's last window closes.
- After a command, a ``CHAN_READY`` clear or a reset, the patrol resumes at the first line of the window it had
  not finished (line 0 after a core reset).
- A new ``PATROL_LINES`` is used when the open window closes. The walk then wraps to line 0 if it has reached
  the new value, and 0 opens no window.
- Clearing ``PATROL_EN`` opens no new patrol window. The open one finishes.

For each group of a window the block reads the check line first, then the group's data lines. It decodes
each data line against its check bytes and then:

- writes a line with a corrected data bit back, re-encoded, with the data bytes of every uncorrectable word
  masked and their check bytes left as they were in DRAM,
- sends a merge of the corrected check bytes for a line whose corrected words all had their error in a check
  bit, with or without uncorrectable words,
- writes nothing for a line with no corrected word, whether it is clean or has only uncorrectable words.

Every foreground write to a line of an open window cancels the scrub of that line, in the cycle that the
write is registered and in every cycle that it waits. A cancelled line's write-back or merge is dropped,
its decode result is not counted, logged or reported in ``scr_done_status``, and it is scrubbed again on the
next pass. A foreground write that reaches the lane before a scrub write-back of the same line is not
overwritten by it, because the write-back is dropped. A write-back that reached the lane first is overwritten
in DRAM by the foreground write.

When the lane holds the window's check line with dirty bytes, it writes that line back (masked) directly ahead
of the scrub's check-line read, so the scrub reads the newest check bytes.

A window opens only while ``CHAN_READY`` is set for its channel; a command for a channel whose bit is clear waits.
A scrub line answered with ERROR ends its command with ``scr_done_status`` 3. A scrub read is issued only while
the channel's staging space has a free line. After a scrub read of a channel wins the channel's request
multiplexer, the channel issues no other scrub read for ``SCRUB_GAP`` cycles while a foreground request waits
in the channel's request stage, or at its port from the cycle after ``ctl<n>_req_valid`` rises. With no
foreground request waiting, scrub reads may go every cycle.

Resets
------

``rst_core_n`` resets every register of the block but the DFI-domain logic of the lanes, and takes every
controller link to its idle state. ``rst_dfi<n>_n`` resets the DFI-domain logic of lane ``n`` only. In both cases:

- No port of the channel accepts a transfer (``ctl<n>_req_ready``, ``ctl<n>_cmd_valid`` low, ``scr_req_ready`` low
  for the channel) while either half of the channel is in reset, and until a drain time has passed.
- Both asynchronous FIFOs of the lane are emptied as a whole, and both of their pointers leave reset together.
- After a DFI reset, every read of the channel still outstanding is answered on ``ctl<n>_rsp`` with ERROR, in
  order, every write not yet driven on the DFI is dropped, the lane's check-line cache is invalidated, and
  ``CHAN_READY[n]`` is cleared.
- A DFI reset ends the channel's scrub command, open or waiting (for ``CHAN_READY`` or between two windows),
  with ``scr_done_status`` 3. An open window issues no new read. A read that the top already holds for the lane
  goes to the lane after the drain and is answered with ERROR, and the window then closes.
- After a core reset, all state of the core domain is lost, including the cache and ``CHAN_READY``.
- The drain starts once the reset has ended and every read that it hit has been answered. For the ``DRAIN``
  core cycles that follow, the lane issues no command, DFI read data is discarded, and each ``dfi<n>_wrcmd``
  pulse is answered with two cycles of fully masked write data. After the drain, read data that arrives with
  no read outstanding is discarded, and a ``dfi<n>_wrcmd`` pulse with no line waiting is answered with fully
  masked data.

Check bytes held dirty in a lane's cache are lost by a reset. Before a planned reset, software sets
``CTRL.CLEAN`` and waits for ``STATUS.CLEAN_DONE``. After any reset ``CHAN_READY`` is clear, and every read that
the lane takes while its channel's bit is clear is answered with ERROR, in order with the channel's other reads
(writes are carried out). Whether such a read also issues its DRAM read is free, and its data is never used. A
read follows the ``CHAN_READY`` value that its lane sees when it takes the read. Every read accepted more than
four core cycles after the write of the register completes follows the new value. Software sets the bit once
the channel's check bytes are known good: at once after a planned reset, or after it has rewritten the
channel's memory after any other reset.

Collisions
----------

================================================= =========================================================
case                                              outcome
================================================= =========================================================
read of a line, then a write to it, both in       the read returns the old data, decoded against the old
flight                                            check bytes copied at its issue
write, then read of the same line                 the read returns the written data
foreground write and scrub write-back of one      a write-back not yet in the lane is dropped (the line is
line, same or adjacent cycles                     cancelled); one already in the lane is overwritten
scrub of a group whose check line is cached dirty masked write-back directly ahead of the check read
eviction between a scrub check read and its       no effect on the scrub: its copy comes from DRAM after the
return                                            write-back above, and nothing is merged on return
read issued while its group's fill returns        the read gets the fill's bytes (the lane holds issue in
                                                  the cycle that a fill is written)
read slots full                                   the lane stops taking requests until a slot frees
write buffer full                                 the lane stops taking requests until a line is driven
staging full for a channel                        that channel's scrub reads wait; traffic goes on
all eight locks taken                             cannot occur: each channel has at most one window open
uncorrectable word in a foreground read           status UNCORRECTABLE, the word as read, counted and logged
uncorrectable word in a scrub                     the word is not written back and keeps its check byte
error in a check bit                              data unchanged, status CORRECTED; scrub merges the byte
two scrub commands for one channel                the second waits for the first
================================================= =========================================================

Registers
---------

Registers are 32 bits, at the byte offsets below, on ``clk_cfg``. Address bits 1 and 0 are ignored. Unlisted
offsets read as 0 and ignore writes. ``axi_wstrb`` is ignored, so every write takes the whole word. A register
write is applied at the first ``clk_cfg`` edge after its AW and W handshakes, whatever the B channel does, as
AXI4-Lite allows. Fields that reach a lane take effect within four core cycles after that edge, because they
are registered on their way along the block. ``WRLAT`` reaches the DFI domain through a handshake and is loaded
only while the lane has no write waiting. A write waits from the cycle in which ``ctl<n>_req`` takes it until
its data has been driven. While a new value waits, ``ctl<n>_req_ready`` stays low, so every write taken up to
the first ``clk_cfg`` edge after the register write's AW and W handshakes (the B handshake, when ``axi_bready``
is high) is driven with the old value, and every later write with the new one.

========= =============== ====== ============ ==============================================================
offset    name            access reset        fields
========= =============== ====== ============ ==============================================================
0x000     ID              RO     0x5045_0001  constant
0x004     CTRL            RW     0            [0] PATROL_EN, [1] CLEAN (write back every dirty check line)
0x008     STATUS          RO     none         [7:0] CLEAN_DONE, [15:8] CHAN_BUSY (reset or drain),
                                              [23:16] SCRUB_ACTIVE (channel n has a scrub command that has
                                              not closed its last window, or an open patrol window)
0x00C     CHAN_READY      RW     0            [7:0] check bytes of channel n are good; cleared by
                                              hardware on a DFI reset of the channel
0x010     CHECK_BASE_LO   RW     0            [31:5] bits 31 to 5 of the check region's base
0x014     CHECK_BASE_HI   RW     0            [1:0] bits 33 and 32
0x018     WRLAT           RW     8            [3:0] DFI cycles from ``dfi<n>_wrcmd`` to write data, 2 to 15
0x01C     DRAIN           RW     256          [9:0] core cycles of drain after a reset
0x020     SCRUB_GAP       RW     16           [7:0] cycles between scrub reads of one channel under load
0x024     PATROL_LINES    RW     0            [28:0] data lines per channel walked by the patrol
0x030     IRQ_STATUS      W1C    0            [0] CE, [1] UE, [2] SCRUB_DONE, [3] CHAN_RESET, [4] LOG_OVERFLOW
0x034     IRQ_ENABLE      RW     0            same bits
0x040+4n  CE_COUNT<n>     WC     0            [31:0] corrected words of channel n, saturating at 2^32 - 1
0x060+4n  UE_COUNT<n>     WC     0            [31:0] uncorrectable words of channel n, saturating at
                                              2^32 - 1
0x080     LOG_STATUS      RO     0            [0] VALID, [1] OVERFLOW, [3:2] the line's status, [6:4] channel,
                                              [7] source (0 foreground, 1 scrub), [9:8] word,
                                              [23:16] syndrome; writing 1 to bit 0 clears VALID and
                                              OVERFLOW
0x084     LOG_ADDR_LO     RO     0            [31:5] address of the logged line
0x088     LOG_ADDR_HI     RO     0            [1:0]
========= =============== ====== ============ ==============================================================

Access WC means read-only, with any write clearing the register. ``LOG_STATUS`` is read-only but for bit 0,
and writing 0 to bit 0 changes nothing. The log's status field is the status code of the whole line, so a
line with corrected and uncorrectable words logs 2.

Some fields need care when they are written while the block runs:

- A DFI reset that clears a ``CHAN_READY`` bit and a write of the register are applied in their order, and
  the later one wins (in the same core cycle, the clear). A read-modify-write that sets one channel's bit can
  therefore set again a bit that a DFI reset has just cleared. Software that sets bits this way reads
  ``IRQ_STATUS.CHAN_RESET`` after the write.
- The lane forms check-line addresses from ``CHECK_BASE`` when it issues them. ``CHECK_BASE`` is therefore
  written only while the channels are idle and no check byte is dirty.
- ``DRAIN`` applies to the next drain. A drain already under way keeps its count.

Counting and logging:

- Every word of a decoded line counts once: a corrected word (data or check bit) in ``CE_COUNT``, an
  uncorrectable one in ``UE_COUNT``. Foreground reads and scrubs count alike. Any number of events in one core
  cycle, from any channels, are all counted.
- A scrubbed line is counted when its write-back or merge is sent to the lane, or when it is decoded if it
  needs neither, so a line cancelled before then is never counted.
- The log holds the first line with an error since ``VALID`` was cleared, with its lowest failing word. Any
  later error line sets ``OVERFLOW`` and leaves the log alone. An uncorrectable line does not replace a
  corrected one.
- ``IRQ_STATUS`` bits are set by the events they name and cleared by writing 1. ``CHAN_RESET`` is set by a DFI
  reset of any channel.

Lane ports (``ecc_lane``)
-------------------------

The north edge is the DFI slice, with the block's names less the channel number: ``clk_dfi``, ``rst_dfi_n``,
``dfi_rddata``, ``dfi_rddata_valid``, ``dfi_wrcmd``, ``dfi_wrdata``, ``dfi_wrdata_en``, ``dfi_wrdata_mask``. The
south edge faces the top, on ``clk_core``.

================== === ===== ==============================================================================
port               dir width description
================== === ===== ==============================================================================
``clk_core``       in  1     core clock from the top's trunk (``scan_clk`` in test)
``rst_core_n``     in  1     core reset, already synchronized to ``clk_core`` by the top
``req_valid``      in  1     request from the top's multiplexer, in the channel's one order
``req_ready``      out 1
``req_kind``       in  3     0 read, 1 write, 2 scrub check read, 3 scrub data read, 4 scrub write-back,
                             5 check-byte merge
``req_addr``       in  34    data line address (for a scrub check read, any line of the group)
``req_data``       in  256   write data; for a merge, bits 31 to 0 hold the line's four check bytes
``req_wmask``      in  4     words to write (write-back) or check bytes to merge (merge); all ones otherwise
``req_tag``        in  6     returned on the response of a read
``rsp_valid``      out 1     read data, in request order
``rsp_ready``      in  1
``rsp_kind``       out 2     0 foreground read (corrected), 1 scrub check line (raw), 2 scrub data line (raw)
``rsp_addr``       out 34    the request's address (the check line's address for kind 1)
``rsp_data``       out 256
``rsp_status``     out 2     status code; raw scrub lines carry OK or ERROR
``rsp_tag``        out 6
``cmd_valid``      out 1     DRAM column command
``cmd_ready``      in  1
``cmd_write``      out 1
``cmd_check``      out 1
``cmd_addr``       out 34
``cfg_check_base`` in  34    ``CHECK_BASE``
``cfg_wrlat``      in  4     ``WRLAT``
``cfg_drain``      in  10    ``DRAIN``
``cfg_ready``      in  1     ``CHAN_READY[n]``
``cfg_clean``      in  1     ``CTRL.CLEAN``
``sts_clean_done`` out 1     no dirty check line and no write waiting, while ``cfg_clean`` is high
``sts_busy``       out 1     either half of the lane in reset, or draining
``sts_dfi_reset``  out 1     one-cycle pulse when a DFI reset of the lane has been seen
``evt_valid``      out 1     a foreground read line with an error has been decoded
``evt_ce_words``   out 3     corrected words in the line
``evt_ue_words``   out 3     uncorrectable words in the line
``evt_word``       out 2     lowest failing word
``evt_syndrome``   out 8     that word's syndrome
``evt_addr``       out 34
``scan_mode``      in  1
``scan_en``        in  1
``scan_cap_en``    in  2
``scan_in``        in  16
``scan_out``       out 16
================== === ===== ==============================================================================

Every ``cfg_*`` input is static between writes and is sampled on ``clk_core``. The lane accepts one request per
core cycle at most and gives at most one response and one command per core cycle.
