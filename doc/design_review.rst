Pinto-ECC design review
=======================

The plan was reviewed before any design work by reviewers who had no part in it and worked only from the
requirements and the plan. Each finding below came with a failing case, and the plan was fixed for every one
of them. A second review of the fixed plan found six more cases (DR-13 to DR-18), which were fixed in the
same way. No target was relaxed.

The "covered by" column names runs of the testbench, the protocol models (run by ``make model``), sign-off
checks by their names, or the project's own scripts. The status is *planned* while the test or run is not yet
in the repository and *in place* once it is there and passes. Every bench run passed at the commit that set the
lane's cache to two entries, and both protocol models passed in their own run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - A read hits its check line and issues, a write to the same line then merges new check bytes, and the
       read's old data is decoded against the new bytes and miscorrected.
     - serious
     - Each read copies its four check bytes and their valid bits into its expected-read entry at issue, and
       takes only the missing ones from a fill.
     - ``messages``, ``collisions``, ``model_cases``
     - in place
   * - DR-2
     - A channel streams reads while the controller holds ``rsp_ready`` low, the lines already committed in
       DRAM overflow an 8-line return buffer, and a line is lost.
     - serious
     - Every read takes a return-buffer slot at issue and frees it when its line leaves the lane. The buffer
       is sized from the read loop with the controller's share stated in the integration notes, and the
       write buffer from the write loop.
     - ``workload``, ``backpressure``
     - in place
   * - DR-3
     - A dirty check line is evicted after a scrub's read of it has issued, so the scrub decodes new data
       against old check bytes and writes back a miscorrected line.
     - serious
     - The lane writes back a dirty check line of the window directly ahead of the scrub's check read, and
       merges nothing on its return.
     - ``messages``, ``scrub``, ``model_cases``
     - in place
   * - DR-4
     - A scrub write-back enters the lane one cycle before a foreground write to its line is compared, the
       lane then issues the foreground write first, and DRAM keeps the old data.
     - serious
     - The top's request multiplexer is the one ordering point. The lane issues in arrival order with fills
       and write-backs directly ahead of their cause. A foreground write is compared in every cycle that it
       waits and in the cycle that it wins, and cancels in that cycle.
     - ``pipeline``, ``collisions``
     - in place
   * - DR-5
     - A DFI reset alone resets one side of the write FIFO, and stale lines are driven to DRAM after its
       release. A core reset alone leaves old read lines to be paired with new reads.
     - serious
     - Each reset reaches both halves of every crossing. A FIFO is reset whole and released by handshake.
       The ports stay closed during reset and drain, and outstanding reads of a DFI-reset channel are
       answered with ERROR.
     - ``reset_core``, ``reset_dfi``, ``crossings``
     - in place; ``crossings`` not yet run
   * - DR-6
     - A port stage with a registered ready takes a second transfer after the lane drops ready, and one of
       the two is lost.
     - serious
     - Such a stage holds two entries, or uses a spare entry of the queue behind it.
     - ``ready_random``
     - in place
   * - DR-7
     - ``WRLAT`` changes while a DFI edge samples it and a burst is driven in the wrong cycle. One-cycle error
       events sampled on ``clk_cfg`` are half lost.
     - serious
     - ``WRLAT`` crosses by handshake and loads only with no write waiting, counting the writes that the top
       still holds. Counters and the error log run on ``clk_core`` and are read over the synchronous
       ``clk_cfg`` path. Each configuration field has its clock and time of effect in the interface.
     - ``crossings``, ``errors``, ``wrlat_change`` (with ``wrlat_waiting`` and ``wrlat_port``), ``registers``,
       ``make proof-wrlat``
     - in place
   * - DR-8
     - The lane's own storage in scan flops takes most of the area first planned for it, leaving almost
       nothing for its logic.
     - serious
     - The lane is estimated from its storage (about 38,000 cells, 107 x 161 um at 58%), and the block and
       trunk from that. All of it is redone from the first synthesis.
     - first synthesis run record, ``floorplan and scan rules check``
     - in place
   * - DR-9
     - An output port register on a late, gated leaf leaves only 3 to 30 ps of the 463.9 ps for the wire to
       the pin, and the clock gate makes the slack negative.
     - serious
     - Output port registers sit on ungated leaves on the early side of the band, within the window around
       the mean arrival, with strong drive and next to their pins.
     - ``slack``, ``clocks``
     - planned
   * - DR-10
     - The read buffer alone puts more flops on a lane's DFI tree than one chain of 2,000 may hold.
     - minor
     - Chain counts follow the flop count of each tree (5 to 6 DFI and 7 to 8 core chains in a lane, 12 in
       the top).
     - ``floorplan and scan rules check``, ``scan shift simulation``
     - lane and top chains checked; shift simulation planned
   * - DR-11
     - SRAM clock pins 50 ps ahead of the top's flops put sinks of one level 90 ps apart.
     - minor
     - The SRAM lead is at most 40 ps and inside the top's 80 ps band. Hold into the SRAMs at FF is met by the
       input registers' clock-to-output.
     - ``make clock-report``, ``make top-port-clocks``, ``slack``; runs T24, T28, T33, T37 and T38
     - in place: the lead was 52.1 ps at bank 3 in T24, 34.2 ps at SS in T28, 34.6 ps in T33 and 34.8 ps in
       T37, and is 37.0 ps in T38 (bank 1), where the setup ECO's lead buffers are BUFx12f and the SRAM clock
       pins switch within 31.5 ps at TT (T32's BUFx4f: 71.2 ps, over the 60 ps clock slew limit)
   * - DR-12
     - The top's power mesh was planned on M8 and M9, which the top does not route and the SoC owns.
     - minor
     - The top's grid ends at M7 with its supply pins on M7 straps, fed where the SoC's M8 straps land, at a
       pitch stated in the integration notes.
     - ``routing``, ``grid``, ``ir``
     - grid built; ``routing``, ``grid``, ``ir`` planned
   * - DR-13
     - A scrub write-back re-encodes a line with an uncorrectable word, which gives the bad word valid check
       bits and hides the error.
     - serious
     - Scrub write-backs carry a word mask. An uncorrectable word's data bytes are written with the DFI byte
       mask set and its check byte is not merged, so DRAM keeps the error visible.
     - ``scrub``
     - in place
   * - DR-14
     - After a DFI reset alone, read data and write-data requests of commands issued before the reset are
       paired with new requests.
     - serious
     - After either reset, once every read that it hit has been answered, the lane issues nothing for ``DRAIN``
       cycles, discards read data and answers each
       ``dfi_wrcmd`` with fully masked data. A ``dfi_wrcmd`` with no line waiting is always answered masked.
     - ``reset_dfi``
     - in place
   * - DR-15
     - A reset loses the only copy of the check bytes of writes already in DRAM, and later reads of those
       lines are miscorrected.
     - serious
     - ``CTRL.CLEAN`` and ``STATUS.CLEAN_DONE`` before a planned reset. ``CHAN_READY`` is cleared by any reset,
       and reads are answered with ERROR until software sets it.
     - ``registers``, ``reset_core``, ``reset_dfi``
     - in place
   * - DR-16
     - In scan capture one clock pulses the DFI and core trees of a lane, whose latencies differ, and the
       paths between them race without a hold check.
     - serious
     - ``scan_cap_en`` gates each domain at its clock roots, so a capture can pulse one domain alone. The
       ``capture`` constraint set holds both enables high and checks hold between the trees.
     - ``slack`` in ``capture`` (runs K1, K10 and K11)
     - gates and constraint set in place; the lane's flow repairs hold in capture, and the routed lane meets
       it at every corner (K10); the top in capture (K11) shows no miss of its own,
       only the top's internal hold misses of every mode
   * - DR-17
     - Cache entries pinned by reads in flight run out under scattered reads, and the channel's throughput
       halves.
     - serious
     - No entry is pinned. Each read holds its own copy of its check bytes, and a fill serves the reads that
       wait for it and only the allocation that issued it.
     - ``workload`` with scattered reads, ``full``, ``pipeline``, ``model_cases``
     - in place; no bench run measures a scattered-read stream yet
   * - DR-18
     - Sixteen read slots cover far less than a closed-row access with precharge plus the controller and
       PHY pipelines, so full rate is lost.
     - serious
     - The read buffer is 32 lines, from a controller share of 76 core cycles, and the write buffer 32 lines,
       from a share of 40. The lane area is estimated again for them.
     - ``workload`` at the worst-case latencies
     - in place
   * - DR-19
     - Found by the routed runs, not by the reviews. A lane tree of 130 ps and a trunk at 0.27 ps/um are
       out of reach on ASAP7: the lane's tree takes about 255 ps even in SLVT, and the trunk runs at about
       0.3 ps/um, so over 1,010 um from the southwest pin the top's eastern registers come at 510 ps or
       later and the lanes' registers at 640 ps or later at SS, against the 350 and 600 ps limits.
     - serious
     - SLVT clock cells at both levels and a strong buffer at the root multiplexer (about 100 ps). The top's
       registers stay balanced to the lanes' registers, which keeps the levels within 100 ps for hold. The
       limits are not relaxed and stay open.
     - ``make clock-report``, runs L11 and T18
     - open
   * - DR-20
     - Found by the routed runs, not by the reviews. The router's own extraction reads the top's clock trunk,
       double-width M6 and M7 wires of about 1.65 kOhm and 20 to 60 fF a stage, up to 15 ps a stage faster
       than OpenRCX with the kit's rules and via resistances, which the open timing tools read. The flow
       closed hold between the top's clock regions at +5.3 ps at FF, where sign-off read -22.9 ps on 1,258
       endpoints (runs T24 and K11).
     - serious
     - OpenRCX extracts the routed top in OpenROAD, and a scripted ECO stage repairs setup and then hold on
       that extraction at both corners, moving no cell that it does not add or resize. The top's final
       report and flat timing read the same extraction.
     - ``slack``; runs T25, T28, K12 and K13
     - in place
   * - DR-21
     - Found by the routed runs, not by the reviews. The top's port buffers were delay cells (HB1xp67, 139 ps
       at SS), a repair stage took one port's buffer away, and the hold ECO sized delay chains shared by the
       two registers of a port pair for the worse of them, which routing then made cost the other more
       setup than the ECO's margin: T28 missed setup by 5.3 ps on 35 controller inputs at sign-off (K13) and
       T29 by 9.9 ps on 29 endpoints in the flow, with up to 46 ps of hold slack at FF on the same paths.
     - serious
     - Plain BUFx2 port buffers on dont_touch port nets. A setup ECO stage after the routed hold ECO, on
       OpenRCX's extraction: setup repair in place with a hold margin, the delay cells on paths short of
       10 ps of setup stepped down while 10 ps of hold slack remains, and one clock buffer of useful skew on
       the register that takes lane 7's status across the die.
     - ``slack``, ``electrical``; runs T29 to T32, K15 and K19
     - in place

Mutant survivors
----------------

The sign-off mutants check runs the bench on each drawn mutant, with the lane tested where it stands in the
block. We read every survivor against "Pinto-ECC interface" and either added a test or found that no stimulus
within the interface can tell the mutant from the design. The lane's survivors are those of the full sign-off
run of L10 and the block's those of M1 and of B3, the block's mutants check after the change to the lane's
``WRLAT`` hand-off, numbered as in each run's ``mutants.csv``. L10 25 and L10 94 were shown failing by running
the bench on the lane as that run mutated it, and B3 104 by running it on a copy of the RTL with the mutant
applied to lane 5 by hand. The block's mutants check, run again on the new tests, left the four survivors of M1
(M1 105 is now numbered 106). The lane's own check, run again on L15 in the whole sign-off runs S10 and S11,
left the same six survivors (6, 24, 92, 102, 108 and 109) at the same lines.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 50

   * - mutant
     - change
     - outcome
     - reason
   * - L10 6
     - ``hold < 4'd2`` stuck at 0 in ``lane_wrlat_sync``, so ``WRLAT`` loads without its clamp to 2
     - unreachable
     - Only a ``WRLAT`` of 0 or 1 reaches the clamp, and the legal values are 2 to 15.
   * - L10 24
     - ``update_allocate`` follows ``allocate`` alone
     - unreachable
     - It differs only when a clean write-back fires while the waiting request misses. The entry just
       written back then becomes that request's entry. That entry is clean and the victim is free, so
       commands, data and status are those of the design with a legal victim choice.
   * - L10 25
     - syndrome bit 5 taken as 0 in word 2's compare with column ``C2``
     - killed by ``errors``
     - A double error with syndrome ``E2`` in word 2 came back CORRECTED with one bit flipped. The run now
       reads every single-bit error and every even syndrome in every word of every lane, and scrubs them.
   * - L10 92
     - the lane's event fields load in every cycle, not only with ``evt_valid``
     - unreachable
     - The top takes ``evt_ce_words``, ``evt_ue_words``, ``evt_word``, ``evt_syndrome`` and ``evt_addr``
       only together with ``evt_valid``, and in that cycle they hold the same values.
   * - L10 94
     - every fill takes read slot 1
     - killed by ``model_cases``
     - The second of two fills in flight took the first one's slot, so a later read of the first group
       lacking bytes issued a fill of its own. The run now counts the fills of two such groups.
   * - L10 102
     - entry 0's dirty flag taken as 0 where entry 1 hits, in the scrub's write-back decision
     - unreachable
     - A group is cached in at most one entry, so entries 0 and 1 never hit together.
   * - L10 108
     - the lane's command register loads only while ``cmd_ready`` is high
     - unreachable
     - A command reaches the pins one core cycle later when the top's command stage is full and the
       lane's register is empty. Order and content are unchanged and the interface states no command
       latency. With commands waiting the register stays full, so full rate is kept.
   * - L10 109
     - a write command no longer waits for its line's pointer to come back from the DFI side
     - unreachable
     - The command is taken at the third core edge after its line is written, and a controller that
       pulses ``dfi_wrcmd`` on the next DFI edge has the line claimed at least 3.9 ns after the write. The
       write pointer reaches the DFI side within two clk_dfi edges, 2.5 ns at most. The returned pointer
       covers a synchronizer flop that resolves a cycle late, which zero-delay simulation does not show.
       With a controller model at that earliest ``dfi_wrcmd`` every bench run still passed on this mutant.
   * - M1 17
     - the lower bound of lock entry 5's compare, for the second request-stage entry, taken up to four
       lines lower
     - unreachable
     - Writes just below the window are marked as members. Their cancel bits lie outside the window, no
       line of the window reads them, and the next window clears them.
   * - M1 18
     - lane 7's ``run_ending`` no longer requires state RUN
     - unreachable
     - It differs only outside RUN, where ``run`` is low, and ``run_ending`` acts only together with
       ``run``.
   * - M1 102
     - channel 2's staging store no longer requires ``line_valid``
     - unreachable
     - ``line_taken`` already requires ``line_valid``.
   * - M1 105
     - the high half of lane 3's read-buffer entry 2 written in every DFI cycle while the write pointer is
       on it
     - unreachable
     - The reader takes an entry only after the write pointer has passed it. The pointer would come round
       to an unread entry only with 32 lines in the buffer, but while the reader is held the line stage and
       the response register keep two of the 32 read slots, so the buffer holds at most 30.
   * - B3 104
     - lane 5's ``dfi_reset`` into ``lane_wrlat_sync`` held at 0, so a core reset and a DFI reset that
       overlap no longer clear ``request``
     - killed by ``wrlat_change``
     - A new ``WRLAT`` of 12 was kept waiting by ``dfi5_wrcmd`` pulses with no line, and both resets then
       fell together. The DFI half loaded the stale 12 as it left reset, and the pulses of the drain were
       answered late where the reset value 8 is required.

The fill case showed that the design keeps only the last two fills usable. A read that lacks bytes of a
cached group whose fill is older than the last two issues another fill, although the specification's cache
protocol says that it issues none while one is pending. The extra fill costs bandwidth, never data, and the
``model_cases`` run checks only the case of two fills in flight. The specification or the design has to be
brought into line.
