Tile setup after routing (r09)
==============================

r08b missed setup by 13.5 ps at 109 endpoints, nearly all on the input paths
from ``req_valid`` and ``req_bank`` into the lane select's bank address
registers. Three fixes were tried on r08b's databases before a new route.

Useful skew at the bank gates
-----------------------------

The gate skew moves a clock gate later only when its enable misses. Letting
it also move a gate whose registers' input paths miss changed nothing: on
r08b's tree the four bank gates' registers have 9.6 ps, -2.0 ps, 0.6 ps and
12.5 ps of slack on the paths they launch (into the bank's one-cycle lookup)
and -9.4 to 0.9 ps on the paths they capture. There is no room to move them
either way, and the change was dropped.

ECO on the routed database
--------------------------

.. list-table::
   :header-rows: 1

   * - ECO on r08b's 6_final.odb, flow extraction
     - setup WNS / TNS at SS
     - result
   * - none
     - -12.6 ps / -448 ps
     -
   * - threshold-voltage swaps only (301 cells)
     - -11.4 ps / -145 ps
     - no routing change needed, but the worst path is already on SLVT cells
   * - sizing and swaps, then legalization and the router
     - -3.5 ps / -11.5 ps before routing
     - the router's first pass on the patched database grew to 845,000
       markers at 60% and was stopped

Buffering in that session stopped on the global route's trees (RSZ-0074),
and ``repair_timing`` in a fresh session on a routed database crashed in the
global router's callback until ``global_route -start_incremental`` had run.
None of this landed.

New route with a setup margin
-----------------------------

On r08b the global-route estimate of the bank paths was +1.0 ps, against
-12.6 ps extracted after routing: the routed wires are about 13 ps slower.
The flow's repair after global routing now aims 15 ps past zero, set in the
global-route hook so that placement keeps its margin of zero. r09 ran from
r08b's tree with the committed flow of e570504.

.. list-table::
   :header-rows: 1

   * - figure
     - r08b
     - r09
   * - setup after the global route's repair (flow)
     - -5.4 ps, 8 endpoints
     - -9.3 ps, 91 endpoints under the margin
   * - router markers by pass
     - 18,329 / 3,936 / 3,522 / 205 / 21 / 7 / 7 / 0
     - 18,306 / 4,138 / 3,700 / 207 / 19 / 1 / 1 / 0
   * - detailed route
     - 2 h 15 min at six threads
     - 2 h 31 min at five threads
   * - sign-off setup, SS
     - -13.5 ps, 109 endpoints, -531 ps in all
     - -15.1 ps, 11 endpoints, -88 ps in all
   * - sign-off hold
     - +6.4 ps (FF)
     - +5.9 ps
   * - abstract
     - 
     - identical to r08b's

The bank paths now meet. The worst endpoint is a dispatch input
(``dsp_tag[2]`` into the drain's close select), which the margin did not
reach: the repair ran out of moves on the read select's offer gate enable
and the ``rd_valid`` output first.

Sign-off
--------

``signoff run signoff/rce_tile.toml -j 8 --record`` on a clean checkout of
e570504 with r09's results, 10 minutes: ``SIGNOFF OPEN rce_tile: 25 passed;
open: slack``. Besides setup, the figures are: hold +5.9 ps at FF, port-register
skew 22.5 ps (limit 44.4 ps), drop 0.72% (VDD) and 0.68% (VSS) against 0.8%,
power 7.07 mW on the workload, 35,578 cells at 59.9% with taps, the deck clean
on the 36 windows it samples, and LVS traced without a short or open. The
mutants check passes (29 of 30, 20 of 20 in control) with one survivor, a
stuck ``take`` in the drain's close select, which the bench does not yet
catch.

The engine's routed e07 carries r08b's tile. r09's abstract is identical to
r08b's, so the next engine run takes r09's tile and timing views without a
floorplan change.
