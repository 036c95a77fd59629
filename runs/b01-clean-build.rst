b01: first whole make signoff from a clean checkout
===================================================

``make signoff`` ran on a clean checkout of commit 0e17357 with an empty
build folder, at the flow's eight threads (sign-off of the tile at six beside
the engine's layout). It ended after 2 h 22 min with ``3 passed, 10 failed``.
The tile was rebuilt from synthesis to GDS and views and failed sign-off; the
engine stopped at its floorplan, so sign-off of the engine and every own check
that reads the routed engine failed on missing files.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - tile layout (synthesis to GDS)
     - passes
     - 1 h 53 min
   * - tile views (three corners)
     - passes
     - 2 min 47 s
   * - engine layout
     - fails at the floorplan: the bumps moved
     - 3 min
   * - sign-off, tile
     - ``SIGNOFF FAIL``: ir, slack, record
     - 16 min
   * - sign-off, engine
     - ``SIGNOFF FAIL``: no routed engine
     - 8 min
   * - xcheck
     - passes
     - 2 min 35 s
   * - scan-shift, gatesim, flat-timing, slvt-share, utilization, clock-report, ir-report
     - fail: no routed engine
     - under 3 min each

Stage times of the tile: synthesis 1 min 21 s, global placement 4 min 17 s,
clock tree 3 min 27 s, global route with its repair 31 min 30 s (24 min of it
the setup repair), detailed route 32 min, the threshold-voltage ECO 32 min
(430 swaps tried, 122 kept), final report 2 min.

The tile is not r13
-------------------

Synthesis at this commit gives 29,954 cells and 4,476.5 um2, where r10b to
r13 came from an older netlist. The outline at 52% is therefore
114.048 x 77.220 um (8,806.8 um2, against 8,840.2), which moves the engine's
die to 536.544 x 210.06 um, and the engine's floorplan stopped because its
bump table no longer matched the committed one. The new table is committed
(6031d36). Synthesis is repeatable: CI's clone and this build wrote the same
netlists at both levels.

The placement that follows is a different one too, and it misses where r13
passed:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r13
     - b01
   * - setup, SS
     - +4.3 ps
     - -25.1 ps at 56 endpoints
   * - hold, FF
     - +4.7 ps
     - -4.4 ps at 2 scan inputs
   * - static drop (limit 0.8%)
     - 0.71%
     - 1.08% VDD, 1.05% VSS
   * - power
     - 7.04 mW
     - 7.19 mW

Setup. 49 of the 56 endpoints are the lane select's bank address registers
from ``req_valid``. Its pin sits 5 um from the tile's west end, and the bank
0 and 1 address muxes at 50 to 73 um, so the path runs 46 um of wire and four
buffers before its three gates::

   860.1  req_valid[2]                       port (5.3, 77.2)
   885.4  input418/Y            BUFx12f_SL   (5.2, 71.6)
   939.5  rebuffer4578/Y        BUFx6f_SL    (51.5, 66.4)   24.8 ps of wire before it
   959.0  place4355/Y           BUFx12f_SL   (51.2, 67.2)
   987.5  place4351/Y           BUFx12f_SL   (63.3, 67.2)
  1082.7  _2130_/Y              AO221x2_SL   (59.8, 66.7)
          slack -24.5 ps (SS, the flow's extraction, reference picked as sign-off picks it)

The global route estimated that net at 10.6 fF of wire where the extraction
reads 16.1 fF, and the path at -14.0 ps. Timed with the flow's own reference
register instead of the one sign-off picks, the same database reads -17.6 ps,
so the flow's threshold-voltage ECO worked toward a figure 7 ps better than
sign-off's.

Static drop. Both hot spots are clock buffers under the router band
(``u_waiter_store/delaybuf_19_core_clk`` at (20.8, 13.8) and
``clkbuf_3_1__f_core_clk`` at (30.0, 16.7)). The band has no M6 strap, so the
cells under it draw their current along the 0.12 um M5 straps from the lowest
M6 pair at y = 29.5 um.

What was not run
----------------

Nothing of the engine after its floorplan: no layout, no sign-off, no flat
timing, clock report, IR report or gate-level run on a routed engine.
