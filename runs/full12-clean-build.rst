full12: make signoff of the mended RTL
======================================

full12 is ``make signoff`` on a clean clone of 479cf1c (the three RTL mends
and the tile's layout fixes, ``runs/lost-requests-reset-edges-read-credit.rst``)
with an empty build folder. It was restarted twice at the engine, each time
with ``git pull`` in the clone and ``make signoff`` again, which kept the
finished tile: the engine's floorplan stopped because its bumps had moved with
the taller tile (999b35f), and its tree stage because the tree needed no scan
lockup latch where the committed list named one (ec9b51b). The second restart
also brought the bench of 4b2adad into the sign-off runs.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - tile_layout; tile_views
     - PASS; PASS (from the first start: 3,764 s; 278 s)
     -
   * - signoff_tile
     - FAIL: slack (setup -15.0 ps at SS, ``dsp_valid`` into
       ``u_drain/g_store_data[0].u_gate`` ENA, 3 of 11,515 endpoints, open),
       goals (die 9,031.4 um2 against 9,000), record (figures changed); every
       other check passes
     - 1,206 s
   * - engine_layout
     - PASS: global route without overflow, detailed route 0 markers, ECO
       from -11.7 ps at 5 endpoints to -11.7 ps at 1
     - 4,874 s
   * - views
     - FAIL: the engine's timing model, FLW-1240 (the views written at the
       six input transitions differ beyond their checks' values); not traced
     - 973 s
   * - scan-shift; gatesim; xcheck
     - PASS; PASS; PASS
     - 324 s; 385 s; 113 s
   * - signoff_engine
     - FAIL: slack (``output_setup/func/SS`` -10.9 ps,
       ``u_core_reset_sync.sync_stage2`` to ``rtr_req_valid``), levels (the
       tile does not pass), record (figures changed), goals open (the three
       throughput figures at router latency 26); every other check passes,
       crossings with bit 3 of the tag alone
     - 2,444 s
   * - flat-timing
     - FAIL, 1 finding: setup -10.4 ps at SS in the top (the same reset-gate
       path); hold +3.3 ps flat at FF
     - 1,631 s
   * - engine-model-check, slvt-share, utilization, clock-report, ir-report
     - still running when this record was written; a parallel clock report
       on the same layout passed at both levels
     -

Causes and next steps:

* Tile: the store gates' enables from ``dsp_valid``. Trial t03 moves
  ``dsp_valid`` into the store registers' data path (on main, 107a63e) and
  ended global routing at +5.0 ps (``runs/t03-store-gate-enable.rst``).
* Engine: the reset gate of the ten handshake outputs takes the
  synchronizer's single second stage, placed in the west, to
  ``rtr_req_valid`` at the east edge: 108 and 134 ps of wire. A copy of the
  second stage at the east strip, loaded from the first stage, would keep the
  east outputs' gate local.
* Tile die area: 9,031.4 um2 against the 9,000 um2 goal, from the mends' added
  logic at the outline's fixed 52% (``signoff/pending``).
* The tile's sign-off was rerun with ``--record`` on this build
  (``build/signoff_rec_tile``), which wrote the tile's rows of
  ``runs/signoff.csv``; the engine's were not rerun.
