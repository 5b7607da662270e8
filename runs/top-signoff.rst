Top: whole sign-off runs and the machine's memory
================================================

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
