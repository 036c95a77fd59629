full5: the release build
========================

full5 is ``make signoff`` on a clean clone of commit caf300c with an empty
build folder, started at 08:46:52 and left alone until it ended. The
checkout was not touched during the run. The flow ran at its pinned thread
counts: eight for every stage, and fourteen for each level's detailed route.
Beside it the machine ran CI (24 min), the views trial v02 and the tile
route trial d14 in the first hour, the release runs of sign-off below, and
from 12:30 the trial o01 (runs/o01-tile-model-views.rst).

Both levels pass sign-off from this build: ``SIGNOFF PASS rce_tile: 28
passed`` and ``SIGNOFF PASS rce_engine: 30 passed``. Of the project's own
checks, ``flat-timing`` fails at SS by 5.3 ps at three endpoints (below) and
every other own check passes. The build ended ``14 passed, 1 failed``
after 4 h 38 min (13:24:48), within the 5 hours that the build is allowed.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - tile layout, synthesis to GDS
     - 1 h 12 min (global placement 4.8 min, tree 2.4 min, global route
       30 min, of which 26 min repair, detailed route 19.7 min at 14
       threads, ECO 5.7 min, final report 2.2 min)
     - 0 router markers; ECO -4.7 ps to +6.5 ps at SS (6 of 62 swaps
       kept), hold -0.6 to +3.7 ps. The routed database, the final netlist
       and the views are byte for byte b02's.
   * - tile views
     - 2.7 min
     -
   * - tile sign-off (six threads, beside the engine's layout)
     - 15.7 min
     - ``SIGNOFF PASS rce_tile: 28 passed``
   * - engine layout, synthesis to GDS
     - 1 h 32 min (global placement 2.7 min, tree 10.3 min, global route
       9.5 min, detailed route 46.8 min at 14 threads, ECO 7.3 min, final
       report 7.6 min)
     - no overflow at global route; detailed route 0 markers in eight
       passes (21,058 after the first); ECO -24.5 ps to +5.6 ps at SS (61 of
       255 swaps kept), hold +3.3 ps; 0 lockup latches; the tree builder's
       two dropped sinks reconnected (FLW-1274, 2 of 2,682)
   * - engine sign-off (eight threads, beside the views and own checks)
     - 49.4 min
     - ``SIGNOFF PASS rce_engine: 30 passed``
   * - ``make views``
     - 19.9 min
     - pass
   * - own checks, one after another
     - 1 h 32 min (flat timing 30 min, IR report 26 min, engine model
       check 13 min)
     - 9 of 10 pass; flat timing fails

The engine's placement and tree are byte for byte those of c27
(runs/c27-tile-pin-buffers.rst), which ran the same tree stage on b02's
placement.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - rce_tile
     - rce_engine
   * - verdict
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 30 passed
   * - setup slack, SS (func; shift)
     - +7.4 ps; +4,765.6 ps
     - +5.6 ps; +658.3 ps
   * - hold slack, FF (SS)
     - +3.7 ps (+14.2 ps)
     - +3.3 ps (+16.3 ps)
   * - port-register skew; clock skew; clock slew at TT
     - 20.3 ps; 81.5 ps; 36.3 ps
     - 26.8 ps; 42.3 ps; 45.7 ps
   * - clock latency at the registers, SS (FF)
     - 233.7 ps (139.3 ps)
     - 447.2 ps (276.0 ps); ``fab_clk`` 100.8 ps
   * - power on the workload, TT
     - 7.01 mW
     - 82.6 mW (8 tiles 56.1 mW, clock 5.1 mW, leakage 0.17 mW)
   * - static drop (sign-off's own run)
     - 0.72% (limit 0.8%)
     - 1.01% (limit 1.6%)
   * - die; cell area; utilization
     - 8,806.8 um²; 5,090.4 um²; 59.5%
     - 112,706.4 um²; 5,736.1 um² of the top's own cells; 68.3%
   * - cells
     - 29,954 synthesized, 35,009 placed
     - top 24,759 synthesized, 34,124 placed; 241,082 at all levels
   * - router markers; deck DRC; LVS
     - 0; pass; no short or open
     - 0; pass; no short or open
   * - bench: response latency; hit interval; requests, reads and
       responses per 1,000 cycles
     - 7; 1; 4,000, 1,000, 1,000
     - 7; 1; 4,000, 1,000, 1,000
   * - coverage (lines, branches); mutants (all, control)
     - 100%, 100%; 100%, 100%
     - 99.6%, 99.4%; 96.7%, 100%

Both levels were also run with ``signoff run ... --release`` on this build,
each with its own output folder (``build/signoff_release/``), the tile's at
six threads beside the engine's layout (16 min) and the engine's at four
beside its plain sign-off (53 min): ``SIGNOFF PASS rce_tile: 28 passed`` and
``SIGNOFF PASS rce_engine: 30 passed``. Nothing is pending in
``signoff/pending``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - ``make views``
     - pass
     - 9 files a level; the engine's abstract has 938 signal and 2 supply
       pins, and M6 open at y = 2.700 to 28.492 um and 181.568 to 207.360 um
   * - ``make scan-shift``
     - pass
     - 17 engine chains and 4 tile chains, every scan flop shifted through
       (49,831 in the engine's netlist with its copies)
   * - ``make gatesim``
     - pass
     - response latency 7 cycles, hit interval 1, on the final netlists
   * - ``make xcheck``
     - pass
     -
   * - ``make flat-timing``
     - fail
     - setup -5.3 ps at SS at 3 endpoints (total -15.0 ps), hold +15.5 ps;
       FF setup +165.7 ps, hold +3.3 ps; shift passes at both corners
   * - ``make engine-model-check``
     - pass
     - 3,732 port figures at SS and FF, largest difference -2.1 ps
       (``fab_rst_n``, setup, FF), tolerance 5 ps
   * - ``make slvt-share``
     - pass
     - tile 15.8%, top 19.4%, engine 16.2%
   * - ``make utilization``
     - pass
     - tile 35,009 instances, top 34,124, engine 314,196 (fill and taps
       aside)
   * - ``make clock-report``
     - pass
     - port registers within 26.8 ps of their mean at FF (engine
       ``core_clk``), 14.7 ps at SS, ``fab_clk`` 4.5 ps, tile 20.3 ps; tile
       clock pins 16.5 ps of transition at SS
   * - ``make ir-report``
     - pass
     - 36 of 36 within budget, worst sum 1.35% (tile 0, VSS), the top's own
       cells 0.84%

The flat-timing miss
--------------------

Flat timing reads three setup misses at SS, from the response ingress's
select register ``u_rsp_ingress/select_q[0]`` into bit 51 of the drain's
store data in tile 7 (``g_store_data[1..3].data_q[51]``, -5.3 ps, total
-15.0 ps). The top alone, with the tile's views, reads +5.6 ps, and the same
paths into tiles 0, 3 and 4 read +13.6, +2.9 and +8.6 ps flat. Hold now
passes flat in every copy (+3.3 ps at FF, the top's own worst; the copies
+3.7 ps, equal to the tile alone), so the pin buffers of df2bc90 closed the
hold gap that b02 had.

The cause is in the tile's views. The views that the engine's flow and
sign-off read give each input's setup check without the tile's on-chip
variation: write_timing_model times the tile with no derates, so the check
is the nominal input path less the nominal clock latency, about 230 ps at
SS, where the tile's own timing takes the late data path against the early
clock (5% of each). The tile's timing model for the engine's model
(``build/views/rce_engine/tile``) already carries that correction, and the
engine's timing model agreed with flat timing within 2.3 ps on b02. The
engine's repair and ECO therefore met paths into the tiles that were some
10 ps short in fact. Trial o01 (runs/o01-tile-model-views.rst) gave the
engine's flow and sign-off the tile's corrected models as its views: the
paths into the tiles then passed flat, but the models read the tiles'
outputs 9.5 ps too well, and flat setup ended at -4.5 ps on a tile output.
