full13: make signoff of the store select and the east reset synchronizer
=========================================================================

full13 is ``make signoff`` on a clean clone of b508065 with an empty build
folder: the drain's data-path store select (107a63e, trial t03), the second
core reset synchronizer beside the router pins, and the timing model's fixed
transitions at the raw resets and ``test_mode`` (b508065). It was restarted
twice at the engine, each time with ``git pull`` in the clone and
``make signoff`` again, which kept the finished tile: the engine's floorplan
stopped because its bumps had moved with the tile's wider outline (7785556),
and its tree stage because the tree put in one scan lockup latch where the
committed list named none (0d8c761). The figures below are from the last
start unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - tile_layout; tile_views
     - PASS; PASS (from the first start: 3,454 s)
     -
   * - signoff_tile
     - FAIL: slack (hold -0.54 ps at FF in both modes, two scan inputs, open
       below; the pending row of the old setup miss no longer fails and is
       itself failed), record (power and wire length changed); goals open
       (die 9,132.9 um2 against 9,000); every other check passes
     - 972 s
   * - engine_layout
     - PASS: global route without overflow, setup +5.6 ps after its repair;
       detailed route 0 markers; ECO on the routed engine from -28.6 ps at 3
       endpoints to +5.5 ps, hold +5.5 ps (the flow's extraction)
     - 4,391 s
   * - signoff_engine
     - FAIL: levels (the tile does not pass), record (figures changed, and
       the goal figures of the bench not yet in runs/signoff.csv), slack
       only through the pending row of full12's output miss, which no
       longer fails; goals open (the three throughput figures at router
       latency 26); every other check passes: setup +5.5 ps at SS, hold
       +5.5 ps at FF, crossings with both core reset synchronizers
     - 2,661 s
   * - views
     - PASS: the engine's timing model at SS, FF and TT, with the raw resets
       and ``test_mode`` at one transition in each write
     - 2,103 s
   * - scan-shift; gatesim; xcheck
     - PASS (17 chains, 50,768 scan flops); PASS; PASS
     - 278 s; 333 s; 5 s
   * - flat-timing (run beside the others, ``REPORT_DIR`` of its own)
     - FAIL, 2 findings: hold -0.1 ps flat at FF in both modes (the tile's
       scan inputs inside the copies; the tile alone -0.5 ps); setup flat
       +5.7 ps at SS (the top alone +5.5, into the tiles +36.0, out of them
       +7.4); ``core_rst_n`` reaches 4 endpoints, all clear pins of its two
       synchronizers, ``fab_rst_n`` 2
     - 1,773 s
   * - ir-report (beside the others, ``IR_DIR`` of its own)
     - PASS: 36 of 36 within budget, worst sum 1.37% (tile 0, ``workload``),
       the top's own cells 0.92%
     -
   * - slvt-share; utilization; clock-report (beside the others)
     - PASS: SLVT 21.6% (tile), 18.5% (top), 21.2% (engine); PASS: 321,625
       instances placed (fill and taps aside), the top 34,929, the tile
       35,837; PASS at both levels
     -
   * - engine-model-check (beside the others)
     - FAIL: 25 of 3,732 port figures beyond 5 ps, all at ports that the
       mends' reset gating touched. The early arcs of the ten gated handshake
       outputs read 17 to 21 ps (SS) and 8.6 ps (FF) earlier in the model
       than in flat timing; the raw resets' setup 15.6 and 14.1 ps (SS) and
       5.8 ps (FF) shorter; ``test_mode``'s hold 22.1 ps (SS) and 16.2 ps
       (FF) shorter. The check did not run in full12 (its views failed), so
       these are its first figures since the gating; the cause is not traced.
       The early arcs err on the safe side for hold at the chip; the raw
       resets' and ``test_mode``'s checks do not
     -

``make signoff``'s own run of the own checks was still going when this
record was written; the figures above for them come from runs of the same
make targets on the same build, started beside it with their own output
folders.

Tile
----

Setup passes at every corner: +0.7 ps at SS. The store gates' enables of
full12 are gone: ``dsp_valid`` now selects the store's next value in the data
path. In the flow's extraction the threshold-voltage ECO took the routed tile
from -3.7 ps at 5 endpoints to +5.7 ps, and hold from -8.8 ps to -0.5 ps.

Hold misses by 0.54 ps at FF, in both modes, at two scan inputs of the
waiter store (``head_position[40]`` and ``g_free_word[8].word_q[5]``). Each is
fed straight from the previous flop of its chain, and its capture clock runs
about 46 ps later, on another gated branch. The hold repair after global
routing put no buffer there and left them at -12.7 and -12.2 ps; the ECO swapped
the launching flops to RVT, which took them to -0.5 ps. Trial t04 (below)
buffers such scan inputs in the global-route stage.

Figures of the tile's sign-off: setup +0.7 ps (SS), hold -0.54 ps (FF), +6.0
ps (TT), +13.4 ps (SS); port skew 29.4 ps; clock slew 39.1 ps (TT); static
drop 0.59%; power 6.68 mW on the workload (TT); die 116.640 x 78.300 um
(9,132.9 um2), 58.9% utilization; 31,336 cells synthesized, 35,837 placed;
coverage 100% of lines and branches; mutants 29 of 30, control 15 of 20.

Engine
------

The reset gate of ``rtr_req_valid`` and ``rtr_rsp_credit`` comes from
``u_core_reset_sync_east``, which the placement region ``east_reset`` holds
beside the router pins; the engine alone meets setup at SS by +5.5 ps, and
the output path of full12 (-10.9 ps) is gone. Global routing ended without
overflow; the repair on the routed engine took setup from -28.6 ps at 3
endpoints to +5.5 ps in the flow's extraction, which sign-off read the same.

Figures of the engine's sign-off: setup +5.5 ps (SS), hold +5.5 ps (FF),
+14.4 ps (TT); port skew 23.3 ps; clock slew 34.7 ps (TT); static drop
1.10%; power 100.1 mW on the workload (TT); die 546.912 x 212.220 um
(116,065.7 um2); 34,929 cells placed in the top; coverage 99.6% of lines,
99.4% of branches; mutants 29 of 30, control 17 of 20; 0 router markers,
deck and LVS pass.

Both levels' figures were written into ``runs/signoff.csv`` afterwards by
``signoff run ... --record`` on this build (``build/signoff_rec_tile``,
``build/signoff_rec_engine``).

Trial t04: scan-input hold buffers
----------------------------------

t04 is full13's tile, from global routing again with 0893799's
``tile_hold.tcl``, at four threads in a worktree. The stage buffered four
scan inputs (the two that missed and two at +4.9 and +7.1 ps), and the repair
after it left hold at +9.6 ps with setup unchanged at +6.3 ps. After detailed
routing the threshold-voltage ECO took setup from -5.3 ps to +5.2 ps and
hold ended at +3.2 ps in the flow's extraction, but the ECO's report counts
11 pins over their slew limit before and after it, where full13's counted
none. Sign-off's slack and electrical checks alone (``--only``, on t04's
final database): setup +0.16 ps at SS and hold +3.2 ps, both modes, which
pass; slew fails at 11 pins at SS (2 at TT, 6 at FF), up to 329.5 ps
against 320 ps, on the net behind ``u_waiter_store/_10898_/A1`` and
``_10982_/A1``. t04 is therefore not a layout that would pass, and the next
build has to mend that slew as well; its cause is not traced.
