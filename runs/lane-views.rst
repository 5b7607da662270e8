Lane views for every mode
=========================

Up to T18 the lane's timing views were written from the functional constraints with ``scan_mode`` held at 0,
so they related every DFI pin to the lane's ``clk_dfi`` pin. In shift, however, a lane's DFI registers take
``clk_core`` through the DFI root mux, which the top's trunk drives with ``scan_clk``. The top's shift set
therefore put ``scan_clk`` on the ``clk_dfi<n>`` ports as well, and the views launched the DFI outputs about
850 ps before the top's own registers: sign-off's slack check on T16 read output hold in shift at -454 ps on
1,172 DFI outputs (``pinto_ecc:slack``), where flat timing with the lanes' netlists read +14.8 ps.

Change (commit d9b4739)
-----------------------

- The views are written from the functional constraints followed by ``constraints/ecc_lane.views.sdc``, which
  frees ``scan_mode``. The views then carry the arcs through the root mux from ``clk_core`` as well as those
  from ``clk_dfi``. The ``clk_core`` path behind the mux has a clock of its own name and the same bound between
  the trees as in the lane's shift set.
- The top takes out the other mode's arcs on each lane: in ``func`` those from ``clk_core`` to the DFI pins,
  in ``shift`` (and now ``capture``) every arc from ``clk_dfi``. In the test sets ``scan_clk`` stands on its own
  pin only, and the ``clk_dfi<n>`` ports keep clocks that time nothing.

Run K6
------

Timing sessions of our own on T16's routed top with the new views, on extracted wires (not a sign-off run):

===================================== ============== ==============
figure                                before         after
===================================== ============== ==============
DFI output hold in shift, SS          -510.2 ps      +51.7 ps
DFI output hold in shift, FF          -377.7 ps      +14.8 ps
setup in func, SS                     -1.4 ps        -1.4 ps
hold in func, SS and FF               +33.3, +6.2 ps +33.3, +6.2 ps
===================================== ============== ==============

At FF the new reading equals flat timing's (+14.8 ps). The sign-off slack check has not been run on T16 with
these views; the top rebuilt with them (T20) is the first layout that it reads.

Known weaknesses
----------------

- The router's timing model leaves out exceptions with ``-to`` or ``-through``, so the views cannot take the
  test clock's hold check on ``rst_core_n`` out from inside the lane; the top's sets hold it instead.
- The arcs are taken out by name at each lane and each bit, because a pattern on the lane instances also matches
  the router's buffers beside them.
