Tile r14: detailed route time
=============================

The tile's detailed route took about two hours and nine passes on a block of
114 x 76 um (r10b: 2 h 21 min at five threads; a reroute of r10b's global
route, r12, 1 h 56 min at seven). Iteration 0 alone took 18 to 22 minutes and
left 18,300 markers. A full rebuild has to fit in five hours, so the cause was
looked for in r10b's own global route, with iteration 0 stopped and its
markers sorted by net, layer and position.

Cause
-----

The tree builder puts a double-spacing rule on the root net of every gated
tree, 486 nets in the tile. They hold 1.1% of the pins but sit in 9.1% of
the markers of iteration 0 (1,669), among them 851 of the 3,039 on M4 and
288 of the 481 on M5. Each worker's search around them is what costs time:
iteration 0 took 1 h 58 min of processor time with the rule and 33 min
without it. The engine already takes its tree builder's rule off before
global routing, for the same congestion reason, and keeps only its own
trunk's rule.

Other suspects were measured and set aside. Only 62 markers lie within 1 um
of the die edge, none on a keep-out. Pin access takes under two minutes and
leaves no pin without an access point. The M2 to M5 via stacks of the grid
double the M3 and M4 marker density over the strap columns, but single-cut
stacks (run A) gave the same marker counts pass for pass and would raise the
grid's drop, so they were dropped.

Fix and result
--------------

``tile_grt.tcl`` now takes every non-default rule off before global routing.
Run r14 (run N of the study) is r10b's tree through the new global route and
a detailed route at six threads on a loaded machine:

.. list-table::
   :header-rows: 1

   * - figure
     - r10b
     - r14
   * - global route, setup / hold WNS
     - -3.4 / +7.1 ps
     - -3.2 / +8.5 ps
   * - iteration 0
     - 18,300 markers, 22 min
     - 15,255 markers, 5 min 54 s
   * - passes to 0 markers
     - 9
     - 7
   * - detailed route
     - 2 h 21 min (processor 11 h 50 min for r12)
     - 23 min 36 s (processor 2 h 10 min)
   * - routed, flow extraction, before the threshold-voltage ECO
     - setup -7.5 ps, hold +6.1 ps
     - setup -5.6 ps, hold +6.8 ps
   * - after the ECO
     - setup +4.0 ps, hold +4.7 ps (19 swaps)
     - setup +1.1 ps, hold +4.8 ps (24 swaps)

Markers after each pass were 18,300, 4,116, 3,471, 223, 30, 7, 4, 4 and 0
on r10b, and 15,255, 3,451, 2,758, 93, 3, 3 and 0 on r14.

Not checked
-----------

- r14 went through the threshold-voltage ECO only as far as the flow's own
  report. Its final stage, views and sign-off were not run, so the signed-off
  tile is still r13 (r10b's route), made by the flow before this change.
- Without the double spacing the gated trees' root nets see more coupling,
  which only sign-off would show.
- r14 ends the ECO 3.9 ps short of its 5 ps aim (r10b: 1.0 ps short).
- Each setting was run once.
