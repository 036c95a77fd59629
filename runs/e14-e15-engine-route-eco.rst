Engine route with the spacing-only clock rule, and the repair on the routed database (e14, e15)
==============================================================================================

e14 is e13's placement (commit 58dc888) with the clock tree built again under
commit 18283ea: the rule of the top's trunk and branches keeps the double
spacing and drops the double width, which the kit's deck forbids on M4 to M7
and which left e13 with 18 'Rect Only' router markers and 74 deck markers.
The repair after global routing aims 25 ps past the limit (it aimed at zero).
The tile views are r10b's.

.. list-table::
   :header-rows: 1

   * - stage
     - e13
     - e14
   * - tree (port registers from their mean, slow, estimate)
     - -12.3 to +16.9 ps
     - west -16.7 to +17.6 ps, east -18.5 to +18.4 ps
   * - global route
     - no overflow, -26.6 ps after the repair
     - no overflow (938,769 um), -6.8 ps in the repair's own view
   * - detailed route
     - 19 markers after 64 passes (2 h 53 at ten threads, 30 GB)
     - 0 markers (34 min at twelve threads, 22 GB)
   * - extraction of the routed database (flow, slow corner)
     - -98.6 ps at 191 endpoints, 98 slew pins
     - -52.1 ps at 76 endpoints (TNS -1.05 ns), hold +3.5 ps, 89 slew pins

The flow's extraction of e13 read the same worst slack as sign-off (-98.6 ps),
so the extraction of the routed database stands in for sign-off's timing in
the steps below.

Repair on the routed database
-----------------------------

``route_eco.tcl`` runs in the fill stage (``PRE_FILLCELL_TCL``), so that it can
be repeated without the first detailed route. It extracts the routed
database, repairs slew, capacitance, setup (margin ``RCE_ECO_SETUP_MARGIN_PS``)
and hold, places only the new and resized cells, routes the changed nets
globally and the design again in detail, extracts once more, and writes both
sets of figures with their worst paths to ``5_3_eco.rpt``. Three limits of this
OpenROAD shaped it, each met on this design:

* Rebuffering builds its trees from global routes, and on a routed database
  those do not reach every pin, kept or routed again (RSZ-0074 on the tile,
  or a crash in ``getPinGridPositions``). The setup repair therefore sizes,
  swaps threshold voltage and clones gates, without new buffers; pin swaps and
  buffer removal are left out as well, since the search for changed cells
  would miss them.
* The detailed router routes every net again from its guide, whatever wires
  it finds: with the wires of the unchanged nets kept, e14's first pass had
  1.8 million markers at 60%. With the guides of the unchanged nets cleared
  as well, a trial on the tile routed only the changed nets but stopped on a
  pin without an access point on a net that kept its wires (DRT-1231). So every
  signal net is routed again from its guide.
* The fill stage sets no dont-use list: the first round took HB1xp67 delay
  cells as wire buffers. The script sets the list itself now.

On e14 the repair resized 383 cells, cloned 2, and inserted 61 slew buffers
and 52 hold buffers (366 cells new or changed, 775 nets changed). The second
detailed route ended with 0 markers (30 minutes for the whole stage at
fourteen threads). Extracted again:

.. list-table::
   :header-rows: 1

   * - e14
     - setup (slow)
     - hold (flow)
     - slew pins
   * - before the repair
     - -52.1 ps at 76 endpoints, TNS -1.05 ns
     - +3.5 ps
     - 89
   * - after it, routed again
     - -71.6 ps at 77 endpoints, TNS -1.62 ns
     - +9.2 ps
     - 15

Slew and hold improved; setup did not. The repair mended the paths that the
first route had made slow, and the second route, made from scratch, made
others slow: the worst path after it is tile 7's waiter bus into port 3's
output stage through the response crossbar's OR chain, whose OR3x1 gates
drive long wires at 130 to 290 ps of slew. A repair on the routed database
is worth its cost only once the detailed router can keep the wires of the
nets that the repair leaves alone.

Why the global route's estimate was short
-----------------------------------------

The repair after global routing reads each net's parasitics from its global
route with the platform's layer values. For every net of e14, the global
route's estimate (``estimate_parasitics -global_routing``, slow corner) was set
against the extraction of the routed database:

.. list-table::
   :header-rows: 1

   * - extracted net capacitance
     - nets
     - capacitance, extracted over estimate (median)
     - resistance (median)
   * - below 2 fF
     - 22,018
     - 0.68
     - 0.70
   * - 2 to 5 fF
     - 3,723
     - 0.99
     - 0.89
   * - 5 to 10 fF
     - 3,165
     - 1.04
     - 0.92
   * - 10 to 20 fF
     - 6,641
     - 1.13
     - 0.98
   * - above 20 fF
     - 1,340
     - 1.22
     - 0.98

The long nets carry a fifth more capacitance once routed than the repair saw,
at about the same resistance, so the repair left weak gates on them. e15
scales the layers' capacitance by 1.2 for the global-route stage
(``RCE_GRT_CAP_SCALE`` in ``engine_grt.tcl``), from e14's tree.

e15 and e16: the repair after global routing
--------------------------------------------

e15 is e14's tree with the scaled capacitance. The repair after global
routing then saw -27.8 ps and 184 endpoints short of its 25 ps margin (e14:
-6.8 ps), and resized 1,086 cells (963 of them to another threshold voltage)
and inserted 88 buffers. Routed to 0 markers (nine threads); extracted:
-29.4 ps at 58 endpoints (TNS -0.55 ns), hold +2.7 ps, 46 slew pins (e14:
-52.1 ps, 76, 89).

The worst path was the response crossbar's OR chain again, with an OR3x1
driving 27 fF at 254 ps of slew. The repair had not touched it: the flow's
``TNS_END_PERCENT`` of 10 makes the repair after global routing work on the
worst tenth of the violating endpoints only, and 254 ps lies under the slew
limit (320 ps at SS), so the slew repair did not see it either. e16, again
from e14's tree, sets for the global-route stage only (``engine_grt.tcl``):
the repair over every violating endpoint, and a fifth of the slew and
capacitance limits kept in reserve (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20).
Its repair inserted 370 buffers on 175 nets for slew, resized 1,654 cells
(596 larger), inserted 200 buffers and cloned 28 gates, and ended at
-25.5 ps in its own pessimistic view, 98 endpoints short of the margin.

The same repair on the tile (r11, a trial)
------------------------------------------

r11 ran ``route_eco.tcl`` on r10b's routed tile (set by the environment, with
``tile_grt.tcl`` for the incremental global route and ``tile_route.tcl``
after it), at a setup margin of 15 ps, and ahead of the repair a useful-skew
step at the clock gates that stays out of the tree for now. The flow's
extraction of r10b read -7.5 ps at 9 endpoints (sign-off: -8.4 ps at 10), hold
+6.1 ps. The skew step put one BUFx2 (SLVT) in front of bank 0's gate in the
lane select: bank 0's address inputs from ``req_bank`` went from -7.5 to
+5.6 ps and the paths that its registers launch from +16.3 to +0.5 ps. The
read select's offer gate (enable from ``rd_grant``, -2.6 ps) found no buffer
that kept its launching paths above zero (BUFx2 SLVT: +14.2 and -2.9 ps) and
was left. The repair then saw -2.4 ps at the offer gate's enable. After the
whole tile was routed again (0 markers, about two hours at six threads) the
extraction read -58.8 ps at 125 endpoints (TNS -2.5 ns), hold +5.2 ps. The
tile's detailed route from scratch loses more than the engine's: r10b's route
sits where the repair after global routing left it, and a second route from
the same guides does not come back to it. r11 is dropped; the tile stays at
r10b. The skew step is kept aside until a repair on the routed database can
keep the unchanged wires.

e16 routed to 0 markers (nine threads) and through the final stage and the
GDS under commit 2e97733, which holds its flow. Sign-off ran on that commit
with the tile views and GDS of r10b:

.. list-table::
   :header-rows: 1

   * - check
     - e13
     - e16
   * - slack
     - setup -98.6 ps (192 endpoints, -3.16 ns), hold met
     - setup -21.2 ps (25 endpoints, -0.186 ns), hold met; worst
       ``core_req1_valid`` into port 1's skid word gate enable
   * - electrical
     - 85 slew pins at SS, 8 at TT, 16 at FF
     - 16 slew pins at SS (worst 0.368 ns), 18 at TT, 23 at FF (0.404 ns), all on
       one net of the west reset copy's buffer tree: a BUFx24 drives 70 loads,
       the request crossbar's reset gating and the repair's cloned buffers
   * - routing
     - 21 Rect Only in sign-off's count
     - pass
   * - clocks, LVS
     - pass
     - pass
   * - DRC (deck)
     - 74 markers in 5 rules, on the double-width clock wires
     - pass (sign-off's sample of 238 windows)
   * - port-register skew, clock slew at TT
     - 42.7 ps, 48.5 ps
     - 38.0 ps, 46.3 ps
   * - static drop (workload power)
     - not recorded
     - 0.97% (limit 1.6%)

Hold is +3.2 ps at FF. The verdict read SIGNOFF FAIL because the pending
rows for routing and DRC no longer matched a failure; both rows are removed,
which leaves slack, electrical and levels open.

The project's own checks on e16 and r10b (commit 2e97733): ``make
utilization``, ``make slvt-share``, ``make ir-report`` and ``make scan-shift`` (17 chains
of e16's netlist, 6,316 shift cycles) pass (SLVT: tile
16.8%, top 18.1%, engine 16.9%; at 1.25 times the power-virus runs the top's
cells drop 0.61% at worst, against 3.9% and 4.7% on the placed e07, and each
placement's tile and top together 0.74% to 1.44%). ``make clock-report`` fails on its own 30 ps port-skew limit
(the architecture's figure; sign-off applies 44.4 ps): one ``core_clk`` port
register sits 38.0 ps above the mean at FF, and one ``fab_clk`` register
30.9 ps below it at SS. ``make flat-timing`` fails: flat, with each tile
copy's SPEF, setup is -80.6 ps at SS over 88 endpoints, the worst from the
response ingress's ``select_q`` into tile 0's drain (``close_select``),
-4.4 ps at worst into the other copies, and -10.8 ps inside the top; hold is
-0.3 ps at one endpoint (``rtr_rsp_data[26]`` into the ingress). Sign-off
times the tiles by their views and reads none of this, so the tile views'
input arcs on the dispatch pins are to be checked against the flat paths
next.
