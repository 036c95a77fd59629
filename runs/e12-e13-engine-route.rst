Engine detailed route from a converged global route (e12, e13)
===============================================================

e12 is commit 5ccc166: the placement regions of the fourth pass, the sliced
register tree with its clock rule, the chains restitched by clock leaf after
the tree, and repair after global routing. It is the first engine run whose
global route had no overflow after the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (SS)
     - hold (flow)
     - other
   * - detailed placement
     - +1.8 ps
     -
     - 39,354 instances
   * - after the tree and repair
     - -27.7 ps / -357 ps
     - +10.2 ps
     - 860 hold buffers, 31 hop buffers, no lockup latch needed
   * - global route and its repair
     - -27.5 ps / -2.4 ns
     - +10.0 ps
     - 0 overflows (M4 36.6%, M2 34.4%)

The worst paths after the global route are all of one kind: a core port's
address input through the hash into a skid slot's tile or bank register.
The hash's last XNOR drives both slots' registers (16 fF, 172 ps slew), and
the repair did not resize it.

Detailed routing
----------------

The router went from 23,375 markers after its first pass to 5,239 after the
second and 318 after the seventeenth, and then stayed between 400 and 550. At
the 35th pass 458 of its 507 markers lay within 1 um below the upper row of
tiles, where their pins face the spine, and 368 of those were VDD against a
pin's wire:

.. code-block:: none

   violation type: Metal Spacing
           srcs: net:VDD net:wtr_data\[1491\]
           bbox = (234.4670, 130.0070) - (234.5170, 130.0320) on Layer M4

The M6 pair along the spine's north edge, added for the top's IR drop, ended
two M6 tracks below the tiles, and its vias down to the M3 and M5 straps took
the room in which the router reaches the tiles' pins. e12's route was stopped
at its 44th pass (549 markers) so that e13 could route.

e13 moves the pair down, so that its upper strap ends 16 M6 tracks (1.024 um)
below the tiles. Up to global route it is e12 again: the same tree, -26.6 ps
after the global route's repair, and no overflow.

e13's router went from 24,491 markers after its first pass to 4,116 after
the second, 259 after the fifth and 37 after the eleventh, and then held
between 31 and 40. At the 35th pass 32 of its 33 markers were on the clock
nets that carry the double-width rule of the sliced tree (30 'Rect Only' on
M2, M4 and M5, two spacings), and one was a short:

.. code-block:: none

   violation type: Rect Only
           srcs: net:clk_register_west_1_out
           bbox = (107.8440, 104.8480) - ... on Layer M5

A wide wire that turns or meets a via leaves a shape that is not a
rectangle, which the kit's rules forbid on these layers, so the router
cannot clear them by further passes. The route ended after its 64th pass
(2 h 53 min at ten threads, 30 GB) with 19 markers: 18 'Rect Only' on those
clock nets and one spacing between a clock net and VSS. A rule with the double spacing alone
(``create_ndr -spacing *2`` in ``engine_cts.tcl``) is the next change to
try; it has not been run.

Sign-off of e13
---------------

The final stage released 605 dont-touch cells of the tree before its
``global_connect``, and sign-off ran on commit 272a1a1 with the tile views
and GDS of r10b. Against e07, the last engine sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - e07
     - e13
   * - slack
     - setup -518 ps (2,127 endpoints), hold -96 ps at FF (1,301)
     - setup -98.6 ps (192 endpoints, -3.16 ns), hold met
   * - clocks (port skew, clock slew at TT)
     - 76 ps, 94 ps
     - pass
   * - electrical
     - 809 slew pins at SS, one capacitance
     - 85 slew pins at SS (worst 0.393 ns), 8 at TT, 16 at FF
   * - routing
     - 33,894 router markers
     - 21 Rect Only in sign-off's count, on the clock rule's wires
   * - LVS
     - 893 shorts
     - pass
   * - DRC (deck)
     - 6,122 markers in 20 rules
     - 74 markers in 5 rules (M4.W.3, M5.W.3, M6.W.3, M7.W.3, M5.AUX.3), all on
       the clock rule's double-width wires

The worst setup path is tile 3's waiter bus (``wtr_id``) into port 0's output
stage, through the column-kept OR chain along the spine. At global route the
worst path was -26.6 ps on the core ports' inputs and the chain met, so its
routed wires came out slower than their estimate. That has not been looked
into yet. The slew misses lie on
the response crossbar's bus logic and two cloned drivers.

The verdict was SIGNOFF FAIL only because the pending rows for clocks and LVS
no longer matched a failure; those rows are removed. The deck forbids a
width that is an even multiple of the minimum on M4 to M7, so the double-width
clock rule cannot stand on this kit, which also explains the router's Rect
Only markers. Port skew at FF is 42.7 ps against 44.4 ps, with little margin.
