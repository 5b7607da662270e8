Top: port stages and pipe select
================================

T10 missed clk_core by 118.9 ps on a controller input that went through logic before its register, and by up
to 86 ps on the correct-and-re-encode pipe's check-byte select. Three RTL changes followed:

- Both entries of each request stage load straight from the ``ctl<n>_req_*`` pins, and ``ctl<n>_req_ready``
  rises only when the entry it would load is empty. The response and command stages keep one entry at the pins
  and use the lane's output register as the second, which the plan allows (design review DR-6). This removed
  2,600 flops.
- The check line passes through the pipe's line register and its bytes are picked a cycle later.
- Every ``cfg_*`` field is registered once more per lane, within the four core cycles that the interface
  allows, because ``cfg_check_base`` to lane 7 crosses about 1 mm.

=============================== ============== ========= ============== ==================================
RTL                             synth cells    flops     own area um2   placed clk_core WNS / TNS / fails
=============================== ============== ========= ============== ==================================
before (T10)                    66,274         19,528    9,273          -118.9 ps / -1,455 ps / 37
port stages                     59,690         16,928    8,346          -28.2 ps / -59.0 ps / 6
pipe select                     57,374         16,935    8,206          -20.4 ps / -44.0 ps / 5
ready off the mux, cfg stage    58,013         17,295    8,307          +27.7 ps / 0 / 0
=============================== ============== ========= ============== ==================================

The worst placed endpoint is now ``g_channel[4].u_scrub_channel.window_left_large`` at +27.7 ps; clk_cfg has
+97.7 ps and every DFI path group +290.1 ps. Every bench run passed after each change. The top is still above
its planned size: 58,013 cells against 51,000 allowed in the synthesized netlist, of which 11,510 are the
inverters that QN-only scan flops need where a register keeps its true value.
