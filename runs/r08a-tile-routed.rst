Tile routed clean (r08a)
========================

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

The four rows of routing, drc, lvs and clocks came out of signoff/pending.
The detailed route took 2 h 17 min at six threads, and its routed wires
reached up to 0.14 um nearer the tile's south-west corner than r07's, so the abstract's
obstructions grew by that much inside the outline (its pins, size and bands are
unchanged). The committed flow (e26055b) adds routing keep-outs at the die
edge during routing, against that, and a second hold round after global
routing for the last scan inputs; that state was still routing (r08b) when
this record was written, so the tile in the build and in the figures above
is r08a's.
