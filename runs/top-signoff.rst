Top: whole sign-off runs and the machine's memory
=================================================

The top's first whole run (S4, on T16) had not ended when its session closed. Two more whole runs of the same
layout, ``signoff run signoff/pinto_ecc.toml --record``, were started with the time-outs lengthened by a quarter
(``patience = 1.25``), so that the constraint audit, which cannot finish on the top's 7,671 ports, would stop
within the session. Neither gave a verdict: the machine ran out of memory, and the kernel stopped the
sign-off command's own process both times.

======== ======= ========================================================= ==========================================
attempt  started  stopped                                                   what else ran beside it
======== ======= ========================================================= ==========================================
S6a      06:49   after 38 min; the command's process held 14.3 GB           the lane's whole run, the L11 and T18
                                                                            layout runs, two top-level timing
                                                                            sessions of other work
S6b      08:22   after 48 min; the command's process held 29.4 GB           the lane's whole run, two top-level
                                                                            timing sessions of other work
======== ======= ========================================================= ==========================================

The kernel's lines for the second::

    Out of memory: Killed process 2307 (python3) total-vm:34351700kB, anon-rss:29370960kB, ... oom_score_adj:0

Before it stopped, S6b passed lock, structure, design, bench, coverage, equiv, gatesim, grid, crossings, mutants
and rtl, and left size open as listed. Structure and crossings, which failed in S4 for want of entries, now
pass in a whole run. The lane's first attempt at its own whole run (S5a) was stopped the same way at 08:18,
holding 12.2 GB, while a CI check ran beside it.

The top's whole run therefore needs the machine to itself: about 30 GB for the command and up to 9 GB for
each timing session of the flat top, on a machine of 47 GB. At the rate of S4 it then takes four to five
hours, most of it in DRC over 531 windows and in the two constraint audits that stop at their time-outs. It is
the first thing to run in the next session, with nothing beside it.

Whole run on T24 (S8)
---------------------

``signoff run signoff/pinto_ecc.toml --record -j 6`` was started on T24 at 13:24, at commit 4df2b5e, beside the
lane's whole run (S7), which was given the lower claim on memory. It passed its first checks in 51 minutes::

    PASS  lock, structure, design, bench (24 of 24), coverage, equiv, gatesim (24 of 24), mutants, rtl
    OPEN  size         fail cells: 57231 cells (at most 51000), buffers and ties aside; 34000 planned
    FAIL  crossings    16 unlisted crossings in func (scan_cap_en[0] and [1] to the lanes' scan_cap_en pins),
                       8 in capture (u_core_reset_sync.stage[1] to the lanes' rst_core_n), and the entry
                       static/u_lane*.scan_out matching no crossing
    OPEN  lvs          fail shorts: 7 shorts: net43967 to net54061, net44052 to net44116, ...

The command's own process held 26.9 GB during LVS. Its DRC then ran the deck on the die's 531 windows, three to
five at a time, at about 2.7 windows a minute, and its first timing session (func at SS) had written its
reports but no check had judged them. At that rate DRC alone would
have ended near 17:25, after the time this session could give it, so the run was stopped at 14:55 with 135
windows done, and the checks that judge the layout were run on their own instead (run K11). S8 gave no verdict.

The crossings items come from two changes since the top's last crossing run: the lanes' views now carry the
test arcs (run K6), which makes the lanes' capture enables endpoints and times the lanes' scan outputs from
clk_core, and the capture mode is new. The configuration now lists the first two and drops the third.
