Lane: first synthesis and placement
===================================

The lane went from its first RTL to a placed database at 888.9 ps in seven runs. The deciding ones are below.
Figures are from the flow's own reports (``build/ecc_lane/reports/``), SS corner, ideal clocks.

Sizing (L1)
-----------

The first synthesis gave 48,629 cells, 24,581 registers and 9,266 um2 with four cache entries. Two entries
gave 46,161 cells, about 620 to 1,100 cells an entry depending on the run. Either is far above the planned
27,000 cells, because the read return buffer and the write buffer were sized to 32 lines each from the
closed-row read and write loops (the specification, Buffer depths). Two entries is the legal size nearest the
plan, so ``CACHE_ENTRIES`` is 2. The outline was derived from the area after the scan swap at 58%:
core 112.8 x 169.3 um.

Configuration input in the issue path (L3 to L5)
------------------------------------------------

The first placements missed clk_core by 140 to 217 ps. Of the 10,583 failing endpoints, 10,565 started at the
port ``cfg_clean``, which entered unregistered and ran through about 20 levels of issue and stall logic into
the write buffer lines, the expected-read queue and the cache flags::

    cfg_clean (in) 455.7 ... u_expect.g_entry[13].value[30]/D arrival 1031.2, required 825.6, slack -205.5

Setup repair in the placement stage (L4) took 77 ps off but could not remove a 20-level path behind a 444 ps
input budget. The RTL was changed to register every ``cfg_*`` input and ``req_ready`` at the lane's pins.

=========== ======================== =============== ============ =================
run         RTL                      clk_core WNS ps TNS ps       clk_dfi WNS ps
=========== ======================== =============== ============ =================
L3          first lane               -217.0          -531,297     +289.9
L4          same, setup repair       -140.5          -114,676     --
L5          clock mux from cells     -147.0          -356,249     +250.6
L7          cfg_* registered         +91.1           0            +350.5
=========== ======================== =============== ============ =================

After the change the next path, the 32-to-1 read of the partial syndromes
(``u_read_buffer.read_pointer`` to ``u_return.stage_syndrome``), had moved from -60 ps to positive slack.

Equivalence and flow checks
---------------------------

The netlist after global placement, with the scan chains stitched, was proved equal to the RTL (scan outputs
off both, ``scan_en`` held low) in about four minutes. A copy with the driver of ``req_ready`` changed was found
not equal. The flow's placement checks were each seen to stop the build on a bad input: a constraint that
matches nothing, output ports with no delay, a macro outside the core, a disconnected supply pin.

Not run: clock tree, hold repair, routing, IR drop. Hold (-12 ps) is from the ``scan_in`` ports with ideal
clocks.
