full7: make signoff on a clean clone of 8e9c5a3
================================================

full7 is ``make signoff``, untouched, on a clean clone of commit 8e9c5a3
(the tile's views with measured clock-to-output arcs, 6fd6caf; the engine's
scan lockup latch committed; the flat-timing check's scan enable and raw
reset parts, 14bd018), with an empty build folder, at the flow's pinned
thread counts. It started at 17:10 and ran beside the last stages of full6
(runs/full6-clean-build.rst), which were held at the lowest priority. The
engine's final database is byte for byte full6's (sha1 ``bc62b3c9``), and the
tile's is full5's.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - tile_layout
     - PASS
     - 2,671 s
   * - tile_views (the LEF, and the views at SS, FF and TT side by side)
     - PASS
     - 187 s
   * - signoff_tile (beside the engine's layout)
     - PASS, ``SIGNOFF PASS rce_tile: 28 passed``
     - 677 s
   * - engine_layout
     - PASS
     - 3,458 s
   * - signoff_engine (beside the views and own checks)
     - PASS, ``SIGNOFF PASS rce_engine: 30 passed``
     - 1,886 s
   * - views
     - PASS
     - 1,381 s
   * - scan-shift; gatesim; xcheck
     - PASS; PASS; PASS
     - 242 s; 286 s; 75 s
   * - flat-timing
     - PASS: setup +4.7 ps at SS (inside the top, equal to the top alone),
       into the tiles +14.8 ps, out of them +7.8 ps; hold +3.7 ps at FF
       (inside the tiles, equal to the tile alone); shift passes; each raw
       reset reaches only its synchronizer's two clear pins; ``scan_en`` at
       the shift clock, flat: setup +5,587.8 ps at SS, hold +31.9 ps at FF
     - 1,251 s
   * - engine-model-check
     - PASS: 3,732 port figures, largest +0.9 ps; with the SDC's drivers
       +20.9 ps at ``scan_in[14]`` (not judged)
     - 553 s
   * - slvt-share; utilization
     - PASS: SLVT 15.8% (tile), 19.1% (top), 16.2% (engine); PASS: 314,493
       instances placed, the top 34,421, the tile 35,009 (fill and taps
       aside)
     - 4 s; 3 s
   * - clock-report
     - **FAIL**: 9 of 1,233 ``core_clk`` port registers of the engine more
       than 30 ps after their mean at FF (worst +40.6 ps,
       ``g_port[3].u_port/req_ready``), 2 at SS (+34.7 ps); ``fab_clk``
       6.3 ps; the tile 20.3 ps
     - 218 s
   * - ir-report
     - PASS: 36 of 36 within budget, worst sum 1.35% (VSS, tile 0), the
       top's own cells 0.84%
     - 1,156 s

``make signoff`` ended ``14 passed, 1 failed`` after 3 h 11 min 25 s
(11,485 s), within the 5 hours.

The clock report's late registers are control registers of core ports 2 and
3 (``req_ready``, ``rsp_valid``, ``write_slot_q``, ``skid_count_q``,
``head_full_q``, ``ev_request``, ``ev_delivered``, the FIFO pointers) on the
leaves 30, 32 and 33 of ``clk_register_west_0_out_regs``. The tree's latency
balance put the delay buffers ``clk_delay_79`` to ``81`` (BUFx4) on the
leaf net ``clknet_2_3__leaf_clk_register_west_0_out_regs``, a long net whose
loads see 72 to 102 ps of transition at FF. Each of those buffers takes 27
to 29 ps at FF and 46 to 49 ps at SS, against the 25 ps a buffer that the
balance plans with, so the leaves behind them arrive late. Sign-off's own
port-skew limit (5% of the period, 44.4 ps) holds; the project's 30 ps,
which the port budgets assume, does not.

The layout
----------

* The tile: full5's layout again (eight detailed-route passes, 15,936
  markers after the first, 0 at the end).
* The engine's tree put one scan lockup latch into chain 12, as committed.
* The engine's global route ended without overflow, its repair at -2.9 ps.
  The detailed route took eight passes, 21,360 markers after the first, 0 at
  the end, in 1,700 s at 14 threads.
* The threshold-voltage ECO on the routed engine took setup from -21.1 ps at
  8 endpoints to +5.4 ps, hold +4.1 ps, in the flow's own timing with the
  tile's views.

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
   * - setup slack, SS; hold slack, FF
     - +7.4 ps; +3.7 ps
     - +3.3 ps; +4.0 ps
   * - port-register skew; clock skew; clock slew at TT
     - 20.3 ps; 81.5 ps; 36.3 ps
     - 40.6 ps (limit 44.4 ps); 61.0 ps; 44.2 ps
   * - mean clock latency at the registers, SS
     - 233.7 ps
     - 451.8 ps
   * - power on the workload, TT
     - 7.01 mW
     - 82.9 mW (8 tiles 56.1 mW, clock 5.3 mW, leakage 0.17 mW)
   * - static drop (sign-off's own run)
     - 0.72% (limit 0.8%)
     - 1.01% (limit 1.6%)
   * - die; cell area
     - 8,806.8 um²; 5,090.4 um²
     - 112,706.4 um²; 5,762.6 um² of the top's own cells
   * - cells
     - 35,009 placed
     - top 24,759 synthesized, 34,421 placed; 241,082 at all levels
   * - bench: response latency; hit interval
     - 7; 1
     - 7; 1
   * - coverage (lines, branches); mutants (all, control)
     - 100%, 100%; 100%, 100%
     - 99.6%, 99.4%; 96.7%, 100%

``signoff run signoff/rce_tile.toml --release`` on this build, after it, at
five threads with its own output folder (``build/signoff_release/``):
``SIGNOFF PASS rce_tile: 28 passed``. The engine's release run was started
and stopped, to give the cores to trial k01; it was not run.

Picture: runs/engine_full7_routed.png, made by ``flow/scripts/layout_png.tcl``
from full7's final engine database.
