full14: make signoff with the scan-input hold buffers, the slew reserve and the timing model's input arcs
==========================================================================================================

full14 is ``make signoff`` on a clean clone of ddbc545 with an empty build
folder: the tile's hold repair after global routing buffers each scan input
still inside its margin (0893799), a second slew repair there keeps 20% of the
slew and capacitance limits in reserve with the clock gates open to it
(74069f9, e929e38), the restated tile die-area goal of 9,300 um2 from the
locked limits, and the timing model's input arcs (ddbc545, trial m01). It was
restarted once at the engine with ``git pull`` in the clone and
``make signoff`` again, which kept the finished tile: the engine's tree stage
stopped because the scan reorder put in no lockup latch where the committed
list named one (64d1d16). The figures below are from the last start unless a
row says otherwise.

An earlier start on a clean clone of 5cff1f9 (with the reserve in the flow's
own repair after global routing) stopped in the tile's global route with
RSZ-3006: the repair would buffer the scan enable net of the waiter store's
free-list gates, whose clock gates are dont_touch since the tree. It was
ended and is not counted.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - tile_layout; tile_views
     - PASS; PASS (from the first start). Global route: the second slew
       repair found 3 nets and put in 4 buffers, and the estimate then read
       no pin above 256 ps (80% of the limit; trial t04 read 65); four scan
       inputs buffered, hold +9.6 ps and setup +6.3 ps at global route.
       Threshold-voltage ECO on the routed tile: setup from -7.5 ps at 7
       endpoints to +4.7 ps, hold +3.3 ps (the flow's extraction)
     - 3,225 s; 209 s
   * - signoff_tile
     - ``SIGNOFF PASS rce_tile``: 28 passed, 6 not applicable. Setup
       +0.9 ps at SS, hold +3.3 ps at FF, worst slew 303.7 ps at SS
       (``u_waiter_store/_10898_/A1``, limit 320 ps), die 9,132.9 um2 against
       the 9,300 um2 goal (met), record 40 of 40
     - 787 s (again after the restart)
   * - engine_layout (from the tree stage)
     - PASS: 0 lockup latches; the threshold-voltage ECO on the routed engine
       from -2.1 ps at 1 endpoint to +6.0 ps, hold +4.0 ps (the flow's
       extraction); detailed route 0 markers
     - 3,383 s
   * - signoff_engine
     - ``SIGNOFF OPEN rce_engine``: 29 passed, open only the three
       throughput goals at router latency 26 (2,284, 570 and 570 against
       4,000, 1,000 and 1,000; ``signoff/pending``). Levels passes (the tile
       passes). Setup +6.0 ps at SS, hold +4.0 ps at FF, port skew 18.7 ps,
       clock slew 36.6 ps at TT, drop 1.10%, power 100.73 mW, die
       116,065.7 um2, record 41 of 41. The project's driver counts OPEN as a
       failed step
     - 2,318 s
   * - views
     - PASS: the engine's timing model at SS, FF and TT, each with 10 arcs
       from ``test_mode`` to the handshake outputs; every input check a table
       (1,890, none flat); the tile's views with no input arc
     - 1,932 s
   * - scan-shift; gatesim; xcheck
     - PASS; PASS; PASS
     - 301 s; 393 s; 9 s
   * - own checks beside the make, each with a report folder of its own
       (``REPORT_DIR=build/par_reports``, ``IR_DIR=build/checks/ir_par``)
     - flat-timing PASS: setup flat +5.5 ps at SS (the tile alone +0.9, the
       top alone +6.0, into the tiles +33.8, out of them +7.8), hold flat
       +3.3 ps at FF (the tile alone +3.3, the top +4.0); engine-model-check
       PASS: 0 of 3,732 figures beyond 5 ps, largest +0.9 ps
       (``rtr_rsp_data[55]`` setup, SS); clock-report PASS; ir-report PASS,
       36 of 36, worst 1.37% (tile 0, ``workload``); slvt-share PASS (tile
       21.6%, top 18.7%, engine 21.3%); utilization written (321,881
       instances without fill and taps, 791,313 with them)
     - 24 min; 10 min; 4 min; 18 min; under 1 min each

``signoff run --release`` on the result, each level with a folder of its own
(``--out build/signoff_rel_tile``, ``-j 4``; ``build/signoff_rel_engine``,
``-j 6``): ``SIGNOFF PASS rce_tile`` (28 passed, 20 min);
``SIGNOFF FAIL rce_engine`` (29 passed, 48 min), failed only on the goals,
the three throughput figures at router latency 26, which the release bars do
not allow to stay open.

The same own checks in the make's own sequence after the views ran as well
and passed (flat-timing 1,526 s, engine-model-check 532 s, clock-report
212 s, ir-report 1,005 s); the figures above are from the runs beside it, on
the same databases. The make ended with ``14 passed, 1 failed``, the failed
step being signoff_engine's OPEN verdict.

Findings
--------

* The tile's four scan inputs that the flow's hold repair left at -12.7 to
  +7.1 ps each have a buffer of their own, and the tile and the flat timing
  pass hold at FF in both modes.
* The waiter store's select net of 44 loads (``u_waiter_store/_10898_/A1``)
  is still the tile's worst slew, 303.7 ps at SS, although the global-route
  estimate after the second repair read no pin above 256 ps there: the
  estimate reads this net's far loads some 50 ps faster than the extraction.
  The 20% reserve covers that on this layout with 16 ps to spare.
* The engine's timing model passes the project's check at every figure; the
  same check fails on full13's model at 25 (runs/m01-engine-model-input-arcs.rst).

The picture ``runs/engine_full14_routed.png`` is the routed engine of this
run (``flow/scripts/layout_png.tcl`` on its ``6_final.odb``).
