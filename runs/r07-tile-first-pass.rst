Tile first pass to routing (r07)
================================

The tile with the valids decoded at the top (commits 34b3397 and e86512f),
the output budget of 650 ps (354e78b), and the
flow of this pass: clock tree with useful skew at the clock gates, hold repair
after global routing, detailed routing capped at two passes.

Clock gates
-----------

After the first tree the worst paths all ended on clock-gate enables. Each
gate's clock pin sits ahead of its registers in the tree, so an enable has a
cycle less the gate's own lead:

.. code-block:: none

   gates    n=  243 min= 132.3 mean= 159.3 max= 177.8   (clock arrival, ps, SS)
   gated    n= 4793 min= 209.8 mean= 235.6 max= 250.4
   free     n=  731 min= 226.1 mean= 243.9 max= 257.9

The bank address gates and the read select's gates took their enables from
the pins; the top now sends per-tile bank requests, and the read select's six
gates became one with a pin-or-register enable. The waiter store's link
gates take theirs from the bank compare, so the flow moves those gates later
instead (``gate_skew.tcl``: buffers in front of the gate's clock pin, as far
as the paths from its registers allow, 60 ps at most). The tree builder's own
``-balance_levels`` made it worse (-141 ps) and is not used.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - setup TNS
     - hold WNS
   * - detailed placement
     - -0.4 ps
     - not kept
     - not timed
   * - after the tree, before the RTL's bank requests
     - -118.1 ps
     - -7,856 ps
     - -46.9 ps
   * - after the tree, bank requests and gate skew (49 gates, 134 buffers)
     - -3.5 ps
     - -16.3 ps
     - -129.1 ps
   * - after global routing and its repair
     - -26.8 ps
     - -2,825 ps (setup repair stops at the worst tenth)
     - +10.0 ps (2,738 hold buffers, +6.9% area)

Global routing has no overflow (M2 60.1%, M3 47.0%, M4 41.9%, M5 16.2%,
M6 19.9%). The hold buffers sit mostly on scan inputs, whose neighbours
launch from the other side of a gate's skew.

Detailed routing
----------------

The uncapped detailed route took 30 minutes a pass at eight threads (3 h 49 min
of processor time) and still had 5,989 markers after three passes, 2,424 of
them end-of-line keep-outs on M2, which carries 60% of its tracks. It was
stopped, and this pass routes with two passes only, so the tile's GDS carries
the markers that are left. Fewer M2 wires (layer adjustments for global
routing, or fewer hold buffers through a smaller clock-gate skew) is the next
fix.

Sign-off
--------

``signoff run signoff/rce_tile.toml --record`` on the routed tile (layout of
7af21f9, configuration with the two ``[[allow]]`` entries that the first run
asked for: the tile field of the dispatch tag, unread since the valids are
decoded at the top, and the top bit of the read tag's entry field, constant
at 8 entries a bank):

.. code-block:: none

   SIGNOFF FAIL rce_tile (not signed off): 20 passed; failed: gatesim,
   routing, drc, lvs, slack, clocks
   fail setup/func/SS: -0.044473 ns, dsp_data[39] to
        u_drain/g_store_data[3].data_q[39]$_DFF_P_/D; 235 of 11285 endpoints miss
   fail output_setup/func/SS: -0.008183 ns, u_drain/wtr_data[32] to wtr_data[32]
   fail port_skew/func/SS/core_clk: 0.089906 ns (at most 0.0444),
        u_drain/g_store_data[2].data_q[36]$_DFF_P_/CLK; 276 of 1137 port registers over
   fail shorts: 334 shorts
   figures: power_mw=7.3081 ir_drop_pct=0.725 hold_slack_ns=0.005315
            setup_slack_shift_SS_ns=4.781737 placed_cells=36145 utilisation_pct=60.3

Hold is met at every corner in both modes, the drop (0.73% against 0.8% at
1.0 times the virus power) and power pass, and so do the constraint,
exception, crossing, equivalence and electrical checks. Gate simulation
failed on the RTL's own assertions, which fired before reset had acted from
random starts; they wait for three reset cycles since 8bae836 (rce_check_arm),
and ``signoff run signoff/rce_tile.toml --only gatesim`` then passed 24 of 24
(synthesized and final netlists, three random starts and all ones).

Next fixes, from these reports: keep the clock-gate skew off gates whose
registers capture port inputs (port skew), fewer M2 wires for the detailed
route, and setup repair on the dispatch data into the response store.
