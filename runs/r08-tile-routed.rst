Tile routed clean (r08a, r08b)
==============================

The tile of r07 from its placement, with three flow changes that the
sign-off run of r07 asked for:

- ``gate_skew.tcl`` keeps the useful skew off the registers on port paths.
  A gate whose registers include one that captures an input or launches an
  output moves no further than 20 ps past the mean arrival; r07's skew moved
  the response store, which captures ``dsp_data``, 89.9 ps past it.
- Setup repair after the tree covers every endpoint instead of the worst
  tenth.
- Global routing keeps most of M2 and M3 for the detailed router's pin
  access (adjustments 0.6 and 0.45) and takes M4 to M6 (0.2, 0.15, 0.15) for
  the longer wires, set before global routing only (``tile_grt.tcl``), so the
  placer does not see them.

The detailed route then converged in nine passes, with no pass cap:

.. code-block:: none

   passes   1      2     3     4    5    6    7    8    9
   markers  17769  4251  3651  247  13   7    6    6    0

``signoff run signoff/rce_tile.toml`` (without ``--record``) on this tile:

.. code-block:: none

   SIGNOFF FAIL rce_tile (not signed off): 21 passed; failed: routing, drc,
   lvs, clocks, record; open: slack
   routing, drc, lvs, clocks: nothing fails under the pending row: remove the row
   fail setup/func/SS: -0.015544 ns, u_lane_select/g_bank[3].addr_q[40] to
        u_waiter_store/g_slot[20].u_link_gate.u_icg/ENA; 90 of 11285 endpoints miss
   fail hold/func/FF: -0.008899 ns, u_drain/return_slot[5] to
        u_waiter_store/g_slot[45].link_q[4]/SI; 4 of 11285 endpoints miss
   port_skew/func/SS: 0.0153 ns (at most 0.0444)
   figures: placed_cells=35342 utilisation_pct=59.6 power_mw=6.985
            ir_drop_pct=0.723 router_violations=0 drc_violations=0

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08a
   * - router markers
     - 7,190 (two passes)
     - 0 (nine passes)
   * - deck DRC, LVS shorts
     - 7 rules, 334 shorts
     - clean, none
   * - port-register skew, SS
     - 89.9 ps
     - 15.3 ps
   * - setup WNS, SS
     - -44.5 ps (235 endpoints)
     - -15.5 ps (90 endpoints)
   * - hold WNS
     - +5.3 ps (FF)
     - -8.9 ps (FF, 4 endpoints)
   * - placed cells
     - 36,145
     - 35,342

The detailed route took 2 h 17 min at six threads, and its routed wires
reached up to 0.14 um nearer the tile's south-west corner than r07's, so the
abstract's obstructions grew by that much inside the outline.

r08b, the committed flow (e26055b)
----------------------------------

Two steps more than r08a. Routing keep-outs between the power grid and the
die edge on the west, south and east sides hold the router's wires inside
(``tile_grt.tcl``) and are removed after detailed routing
(``tile_route.tcl``); the abstract is then identical to r07's, header
included. A second hold round after global routing (``tile_hold.tcl``)
clears the four scan inputs that the flow's own repair left (RSZ-0064).

.. code-block:: none

   passes   1      2     3     4    5    6    7    8
   markers  18329  3936  3522  205  21   7    7    0

``signoff run signoff/rce_tile.toml --record`` on r08b:

.. code-block:: none

   SIGNOFF OPEN rce_tile (not signed off): 25 passed; open: slack
   fail setup/func/SS: -0.01354 ns, req_bank[5] to
        u_lane_select/g_bank[2].addr_q[15]/D; 109 of 11285 endpoints miss,
        by 0.5308 ns in all
   figures: placed_cells=35399 utilisation_pct=59.7 power_mw=6.990
            ir_drop_pct=0.715 hold_slack_ns=0.006372 port_skew (SS) 16.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08a
     - r08b
   * - router markers
     - 7,190 (two passes)
     - 0 (nine passes)
     - 0 (eight passes)
   * - port-register skew, SS
     - 89.9 ps
     - 15.3 ps
     - 16.4 ps
   * - setup WNS, SS
     - -44.5 ps (235)
     - -15.5 ps (90)
     - -13.5 ps (109)
   * - hold WNS
     - +5.3 ps
     - -8.9 ps (FF)
     - +6.4 ps (FF)
   * - placed cells
     - 36,145
     - 35,342
     - 35,399

The routing, drc, lvs and clocks rows left signoff/pending with r08a, and
hold is met again in r08b. Of the 109 setup misses, 94 are ``req_valid`` and
``req_bank`` into the lane select's bank address registers: those registers
are clocked about 40 ps before the reference register (210.7 against
250.3 ps), and the path from the pin takes 216 ps (a fanout of 27, then
AND3x1 and OR4x1). Seven are waiter-store link-gate enables. The clock-gate
skew moves only gates whose enable misses, so it leaves the bank address
gates early although the 20 ps port window has room; letting it move a port
gate whose input paths miss, within that window, is the next change, at
about 2.5 hours a route. The tile's CTS took 2 minutes, global routing 13,
detailed routing 2 h 12 min, finishing and the views 5, at six threads.
