Top: clock tree to GDS
======================

The top was taken from the routed lane's views (run L10) through synthesis and placement again (T14), then
through its first clock tree, global and detailed routing, fill and GDS. Every stage runs at eight threads,
with SS and FF loaded together from the clock tree on. Slack is in ps at SS, hold per corner, and cells and
areas count the top's own standard cells without macros, taps and fill.

Clock tree
----------

The routed lane takes 299.8 to 327.7 ps at SS from its clk_core pin to its registers, against the 130 ps of the
plan, and its views carry that delay in every arc. The lanes' port budgets count from their registers, so the
top's registers that talk to a lane must be clocked near the lane's registers, not near its pin. We tried
four structures on the placed top before keeping one:

=============================================== ================ =============== ====================
trial                                           lane pins ps     top flops ps    result
=============================================== ================ =============== ====================
tree builder alone, SRAM clock pins off          774 to 795       1,087 to 1,107  317.6 ps of skew
lane-style leaves, builder on the root nets      591              1,258 to 1,282  far too late
fishbone trunk along the seam                    258 to 596       423 to 783      340 ps of pads a tap
H-shaped trunk on M6 and M7 (kept)               444 to 456       754 to 790      placement estimate
=============================================== ================ =============== ====================

A test chain of 1,000 um on M7 showed that the buffers take most of the delay at SS (43 to 57 ps a stage, 0.48
to 0.59 ps/um whatever the buffer or spacing), so the corner entry costs about 500 ps to the far lane. The kept
structure runs from the root multiplexer to the middle of the lane row and splits there in two, four and
eight, so every lane pin is reached over the same length. Each eighth node feeds two lane pins and two copies
of the core clock gate under its lanes. Every top flop hangs on lane-style leaves in its region, and the tree
builder (``-clk_nets``) builds the regions' trees only. The gate copies are padded so that each region's mean
arrival meets the mean of the lanes' registers (lane pin plus 313.8 ps). Each SRAM gets its own buffer beside
its clock pins, fed level with the nearest ungated leaf and moved one level up where the SRAM then leads all its
input registers by 40 ps at most.

Routing
-------

Two faults stopped detailed routing before the first routed top (T15). The SRAMs' M4 pin stubs fell between M4
tracks, so the SRAM rows now sit on a multiple of 2.16 um. The lanes' M3 DFI pins were flush with the die's
north edge and had no way in, so the die now stands 0.54 um above the lanes, with each DFI port on its lane
pin's track. The router's repair also added about 42,000 buffers against crosstalk, which no limit asks for,
and is run with those cures off.

T15 left 2,623 router violations, 1,815 of them on M4 at the SRAM pin columns that stood 4 and 18 nm off the M5
tracks, where the vias into the pins broke cut and corner spacing to the SRAM's own M4 supply stripes. With
the columns on an M5 track the count rose to 5,480. With the columns halfway between two M5 tracks (T16) the
first route left 714, and an ECO stage on the routed database (``flow/top/eco.tcl``: a fresh route from another
seed, kept only if it is better, then repair on extracted wires keeping each round that gains) left 620.

===================== ============= ============= ======== ========= ========= ========= ========= =======
run                   clk_core WNS  TNS           hold SS  hold FF   cells     area um2  SLVT      router
===================== ============= ============= ======== ========= ========= ========= ========= =======
T14 detail place      -118.4        -1,128.3      -10.3    --        81,907    11,622.8  9.8%      --
T15 global route      -54.6         -283.0        +29.5    +5.2      100,724   13,917.6  19.3%     --
T15 final             -39.7         -912.9        +25.5    -6.9      100,724   13,917.6  19.3%     2,623
T16 global route      -31.2         -736.8        +37.1    +5.0      --        --        --        --
T16 final, after ECO  +0.1          0             +34.8    +5.1      101,965   14,002.6  19.6%     620
===================== ============= ============= ======== ========= ========= ========= ========= =======

These are the flow's own figures on extracted wires in the functional mode. In T16 the worst setup paths by
class are top to lane +51.8 ps, lane to top +10.8, into the SRAMs +185.9, clk_cfg +42.1, the DFI ports +88.9,
and the controller inputs +0.06 ps. The worst hold paths are into the SRAMs at FF (+6.5 ps). Global routing
had no overflow. A rebuild of the same scripts from the floorplan (T17) ended global routing at -170 ps after
hold repair, against -15 to -55 ps in the earlier runs, so placement and repair vary a lot from run to run at
this size, and the ECO stage is what closed setup on T16.

Clock figures of T16 at SS, from the flow's report:

===================== ================= =========
sinks                 arrival ps        spread ps
===================== ================= =========
top flops, clk_core   832.4 to 879.5    47.1
lane clk_core pins    530.2 to 566.3    36.1
SRAM clock pins       lead at most 42.4 ps over their input registers
===================== ================= =========

Hold cells
----------

The top has 15,323 hold cells (1,274.3 um2, 9.1% of its standard-cell area, budget 10%) by
``scripts/cell_mix.py`` on T16: same-domain 4.9%, macro 3.7%, scan 0.55%, cross-domain 0. About 4,280 of them
sit on the 1,040 DFI input nets between the ports and the lanes' pins, because the top has no register on any
clk_dfi<n>, so its DFI port budgets count from the clock edge at the port while each lane clocks those inputs
about 310 ps later. They stand in the channels between the lanes, where most of the M1 router violations are.

Sign-off checks on T16
----------------------

``signoff run signoff/pinto_ecc.toml --only slack,electrical`` on T16 (55 minutes) failed both checks::

    fail setup/func/SS: -0.013587 ns (at least 0), ctl7_req_addr[18] to g_channel[7].u_request_stage.entry0[269]$_DFF_P_/D;
         298 of 40723 endpoints miss, by 0.9945 ns in all
    fail hold/func/FF: -0.002118 ns (at least 0), ctl1_req_data[132] to g_channel[1].u_request_stage.entry1[132]$_DFF_P_/D;
         5 of 40556 endpoints miss, by 0.004856 ns in all
    fail output_hold/shift/SS: -0.45425 ns (at least 0), u_lane5/dfi_wrdata[35] to dfi5_wrdata[35]; 1172 of 3911 endpoints miss
    fail slew/func/SS and slew/shift/SS: 1 pins over; worst remap52589/A1 0.3202 ns (at most 0.32)
    fail port_buffers: 1169 ports meet logic with no buffer or pad between: dfi0_wrdata[0], ... and 1164 more

- The controller inputs read +0.06 ps in the flow and -13.6 ps in sign-off, over 298 endpoints. The port
  registers sit behind the 400 ps input budget counted from a mean clock arrival of about 870 ps, so the 5%
  derate on that long tree takes a large share of the cycle.
- The DFI outputs run from the lane pins straight to the ports, since the lanes abut the north edge and no
  row lies above them, so the top has no buffer there.
- In shift the lanes' views launch the DFI outputs from their clk_dfi pins, which the shift constraints
  reach straight from the ports, while the output hold counts from the top's registers 850 ps later. In
  silicon those registers take scan_clk behind the trunk, and flat timing, which has the lanes' netlists,
  reads +14.8 ps of hold from the lanes' registers to the ports at FF in shift.

Flat timing (``make flat-timing``) on T16 gives setup -1.4 ps at SS in func (one controller input), and +101.8
and +163.8 ps at TT and FF, with hold +5.1 ps at FF, in both modes. Inside a lane, hold is the same in the
block as alone (+5.1 ps at FF). The clock report reads the top's registers at up to 877.7 ps and the lanes' at
up to 868.0 ps at SS, with 45.2 ps of skew in the top and at most 35.9 ps across levels.

The early sign-off run on T16's final DEF (``--early``, ideal clocks, 30 minutes) passed sdc, constrained and
exceptions, which the whole run cannot finish on 7,671 ports, and the scan shift simulation passed all 140
chains on T16's routed netlist with the routed lanes (311 s).

Whole sign-off run (S4)
-----------------------

``signoff run signoff/pinto_ecc.toml -j 6`` was started on T16 at 04:04 (commit 1797512 without its
configuration change, that is the configuration of f1c116b) and had not ended when this record was written at
about 06:10. Its timing sessions ran one after another beside other jobs, about 30 minutes each, and the
constraint audit that follows them stops at its time-out in any case, so the run could give no verdict in this
session. The checks it had finished::

    PASS  lock, design, bench (24 of 24), coverage, equiv, gatesim (24 of 24), grid, mutants, rtl, placement
    OPEN  size         fail cells: 57236 cells (at most 51000), buffers and ties aside; 34000 planned
    FAIL  structure    84 constant outputs and 53 unread inputs not listed under [[allow]]
    FAIL  crossings    194 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
                       u_core_reset_sync.stage[0] (clk_core), rst_dfi0_n (asynchronous) to u_lane0.rst_dfi_n ...
    FAIL  lvs          88 shorts: VDD to _017937_ to _018586_ to _018805_, VSS to _018573_, ...

The structure and crossings entries were then written, and each check passes on its own on the same layout
(``--only structure``, ``--only crossings``). The rtl check compared 62,165 points, 66 of them on 20,000
random cycles, and the block's mutants check caught 28 of 30 and 18 of 20 in control logic. By 06:10 it had
also failed slack and electrical on exactly the items of the separate run above, and passed corners. Not
finished in S4 by then: drc, routing, power, ir, parasitics, the constraint audit's four checks, levels and
record.

What failed or was not checked
------------------------------

- 620 router violations are left (corner spacing 285, end-of-line 139, short 114, cut spacing 62, metal
  spacing 14, dead end 6), in the channels between lanes, along the south-edge port fences and in the SRAM
  band, and check_wiring finds 10 faults.
- The clock tree misses the plan's insertion targets: the top's flops sit at about 830 to 880 ps against 350 ps,
  and the lanes' registers at about 880 ps from the top pin against 600 ps. The cause is the lane's own tree,
  327.7 ps against 130 ps.
- In shift, 1,172 DFI outputs fail hold at SS (-454 ps) in sign-off, for the reason given above.
- No DFI output has a buffer in the top.
- T17's stages 2 to 8 are what ``build/top`` holds next to T16's routed and final databases, so ``make`` does
  not give T16 back from the committed scripts exactly.

.. image:: images/pinto_ecc_routed.png
   :width: 100%
