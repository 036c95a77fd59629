full6: make signoff on a clean clone of 6fd6caf, stopped by the scan lockup check
==================================================================================

full6 is ``make signoff`` on a clean clone of commit 6fd6caf, the tile's
views with measured clock-to-output arcs (runs/v03-measured-tile-views.rst),
with an empty build folder, started at 15:44. The tile is full5's layout;
the engine is rebuilt on the new views.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - tile_layout
     - PASS
     - 3,042 s
   * - tile_views (the LEF and the three views, side by side)
     - PASS
     - 207 s
   * - signoff_tile
     - PASS, ``SIGNOFF PASS rce_tile: 28 passed``: setup +7.4 ps, hold +3.7
       ps, 8,806.8 um², 7.01 mW (full5's figures)
     - 761 s
   * - engine_layout
     - FAIL at the tree stage
     - 941 s
   * - signoff_engine
     - FAIL: no engine database (``SIGNOFF FAIL rce_engine``, 6 passed)
     - 308 s

The engine's tree on the new views differs from full5's, and the scan
reorder after it put one lockup latch into chain 12, ``scan_lockup_12_0``,
on a hop in ``u_rsp_xbar`` from ``g_port[2].grant_q[7]`` to
``g_port[2].count_q[1][7]`` that would have missed hold in shift by 16.9 ps.
The tree stage compares the list of latches it wrote with the committed
``signoff/rce_engine.lockups.toml`` (0 latches) and stopped, as it is made
to. The new list is committed in 8e9c5a3.

The stop left the tree stage's database in place, and the views step, which
asks for the final engine, went on from it through global and detailed
routing. 8e9c5a3 also makes the tree stage delete its database when the lists
differ. The rest of full6 was left to run at the lowest priority beside
full7, as a preview of the same engine: full7 builds it from the same inputs
at the same thread counts.

The engine's layout in the views step
-------------------------------------

The views step built the engine from the tree onward at the lowest priority,
beside full7's tile. Its final database is byte for byte full7's (sha1
``bc62b3c9`` of ``6_final.odb``), so the own checks that full6 went on to run
are a preview of full7's on the same layout.

* Global route: no overflow; its repair ended at -2.9 ps (full5: -3.3 ps).
* The threshold-voltage ECO on the routed engine: setup from -21.1 ps at 8
  endpoints to +5.4 ps, hold +4.1 ps (the flow's own timing with the views).
* The tile's clock pins: 16.3 to 16.5 ps at SS, 10.0 to 10.1 ps at FF and
  12.0 to 12.1 ps at TT, each within 0.1 ps of the views' transition.

Own checks (the 6fd6caf versions)
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - verdict and figures
   * - views
     - PASS (3,946 s, with the engine's route and final stages)
   * - scan-shift, gatesim, xcheck
     - PASS
   * - flat-timing
     - PASS: setup +4.7 ps at SS (the worst path inside the top, equal to
       the top alone), into the tiles +14.8 ps, out of them +7.8 ps; hold
       +3.7 ps at FF (inside the tiles, equal to the tile alone); shift
       passes
   * - engine-model-check
     - PASS: 3,732 port figures, largest +0.9 ps (full5: -2.1 ps); with
       the SDC's drivers +20.9 ps at ``scan_in[14]`` (not judged)
   * - slvt-share, utilization
     - PASS: SLVT 15.8% (tile), 19.1% (top), 16.2% (engine); 314,493
       instances placed (the top 34,421)
   * - clock-report
     - **FAIL**: 9 of 1,233 ``core_clk`` port registers more than 30 ps
       after the mean at FF (worst +40.6 ps, ``g_port[3].u_port/req_ready``),
       2 at SS (+34.7 ps)
   * - ir-report
     - PASS: 36 of 36 within budget

The clock report's late port registers are control registers of core ports
2 and 3 (``req_ready``, ``rsp_valid``, ``write_slot_q``, ``skid_count_q``,
``head_full_q``, ``ev_request``, ``ev_delivered``, the FIFO pointers) on the
leaves 30, 32 and 33 of ``clk_register_west_0_out_regs``. Those leaves hang
below ``clk_delay_81``, a BUFx4 that takes 61.5 ps at FF where its
neighbours' branch buffers take 12 to 28 ps. Sign-off's own port-skew limit,
5% of the period (44.4 ps), is not broken; the project's 30 ps, which the
port budgets assume, is. Not fixed in this build.
