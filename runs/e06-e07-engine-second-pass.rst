Engine second pass: grid, west region, routing (e06, e07)
==========================================================

The engine at the frozen RTL (8bae836), with the tile's views from the
routed tile of r07, through the new top grid, a placement region for the
west strip, the clock tree and global routing (e06), and the same with M6
straps half as dense and a larger region (e07).

Top grid
--------

The own IR report on e04's placement read 13.7% at the request crossbar and
up to 4.8% at the tiles' pins, at 1.25 times the virus power. M8 and M9
have the sheet resistance of M7 (0.4 ohm a square), and the old grid had one
1.6 um pair of them under each bump row and column, 50 um apart. The drop
was measured again on the same placement with the grid rebuilt
(``pdngen -ripup`` and the variant sourced), the top's power unchanged:

.. list-table::
   :header-rows: 1

   * - top grid
     - top cells, VDD / VSS
     - worst tile pins
   * - e04: M3 every 5.4 um, M6 8.64, M7 10.8, M8/M9 under the bumps
     - 12.9% / 13.4%
     - 3.5% / 3.9%
   * - M5 in place of M3, every 2.7 um
     - 8.6% / 8.9%
     - not read
   * - M8 and M9 every 2.5 um, M7 5.4, M3 kept
     - 7.9% / 8.3%
     - 0.7% / 0.9%
   * - the same with M5 every 2.7 um in place of M3
     - 3.5% / 4.0%
     - 0.7% / 0.9%
   * - M3 and M5 every 2.7 um, M6 8.64 (committed)
     - 2.5% / 2.9%
     - 0.7% / 0.9%
   * - M3 and M5 every 2.7 um, M6 4.32 (e06)
     - 1.8% / 2.3%
     - 0.7% / 0.9%

Each bump now feeds the two M9 straps of its net that its 10 um pad covers.
M6 pairs every 4.32 um went into e06; e07 went back to 8.64 um for the
spine's routing (below).

West region
-----------

In e04 the placer put the core ports and counters in the middle of the spine
and the bank-request registers beside the tiles. A placement region
(``engine_regions.tcl``) now holds the core ports, the AHB-Lite registers,
the counters and the request crossbar in the west strip and the spine's west
end during global placement, and is removed before repair, because the
detailed placer keeps every cell outside a group out of its region. Three
traps came up on the way:

- The global placer counts the six channels' soft blockages (4,804 um2) into
  every region's fixed area. A region in the east strip alone had a negative
  free area and the placer diverged (GPL-0305), so the east strip has none.
- Port buffers and the timing-driven placer's kept buffers join no group and
  were put outside the region, so a port's path left it and came back
  (-325 ps). The ports are now buffered after global placement and the
  timing-driven placer keeps none of its trial buffers.
- Without the timing-driven placer's buffers the broadcast wires stayed
  unbuffered under the slew limit (-320 ps into the far tiles); repair now
  bounds every wire at 100 um.

.. list-table::
   :header-rows: 1

   * - run
     - region (strip height, spine length)
     - instances
     - setup WNS at placement
     - after the tree, WNS / TNS
     - hold buffers
   * - e04
     - none
     - 39,056
     - -118.5 ps
     - -219.4 ps / -2,792 ps
     - 5,718
   * - e06
     - 90 um, 90 um, density 0.58
     - 40,414
     - -193.3 ps
     - -186.7 ps / -37,024 ps
     - 5,863
   * - e07
     - 120 um, 110 um, density 0.29
     - 40,625
     - -224.5 ps
     - -246.2 ps / -49,723 ps
     - 5,700

The worst paths are now inside the west strip, from the core port's skid
read slot through the hash and the conflict arbitration into the skid count
and the bank requests (24 cell levels, about 800 ps of cells), and the
dispatch from the east strip into tile 0 (-238 ps). The region made the
first of these longer than in e04's central cluster (-42 ps there), and the
broadcast registers now sit at their source, as planned. The hold buffers
sit mostly on scan paths (2,430 in chains, 2,100 more on scan inputs); why
they are seven times e05's is not yet known.

Global route
------------

.. list-table::
   :header-rows: 1

   * - run
     - congestion report after 5 / 10 / 20 extra iterations
     - result
   * - e06, platform capacities
     - 5.65 MB / 3.85 MB / not reached
     - stopped after 12 iterations
   * - e06, own capacities (``engine_grt.tcl``)
     - 4.29 MB / 3.38 MB / not reached
     - stopped after 20 (about 4 minutes an iteration)
   * - e07, own capacities
     - 2.23 MB / 1.38 MB / 0.63 MB
     - after 29 iterations the router dropped a clock net's non-default rule
       and began its 30 iterations again; stopped
   * - e07, clock nets without the tree's rule, 10 iterations, result kept
     - 10 iterations
     - overflow 1,560 (M4 636, M2 286, M6 203)

The congestion sat in the west region (x 40 to 120 um, y 110 to 130 um) and
in the spine's centre around the middle channel, where the clock trunk
climbs. After 20 iterations e07 still had 1,061 congested gcells, 62% of them
there. The router now keeps its result after ten iterations
(``-allow_congestion``), and the clock nets lose the tree builder's double
spacing before global routing, which the router was otherwise dropping net by
net, restarting its iterations each time.

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              836877        378015           45.17%             4 /  0 / 286
   M3             1200157        457305           38.10%             0 /  4 / 142
   M4             1243157        611539           49.19%             3 /  0 / 636
   M5             1164349        319630           27.45%             1 /  4 / 148
   M6              840454        427623           50.88%             3 /  1 / 203
   M7             1230438         82533            6.71%             0 /  2 / 145
   Total          6515432       2276645           34.94%            11 / 11 / 1560

The own IR report on e07's placement reads 3.9% (VDD) and 4.7% (VSS) for the
top's cells at 1.25 times the virus power, against 2.4% and 2.1% on e06's.
The worst cells sit at the spine's north edge (y = 128 um), 4 um above the
last M6 pair of the spine, where the M6 pairs every 8.64 um leave the M3 and
M5 straps a long way up. Pairs placed close to both edges of the spine are
the next change to the grid.

The flow's own steps after that route then stopped twice: its incremental
round stopped on the kept overflow (GRT-0116), and after the antenna round,
which ASAP7 does not need, the router had no routes left to extract
parasitics from (EST-0005). The incremental rounds are now skipped while
there is no repair after global routing, and the antenna round is off
(b5bdb62). With those settings the global route of e07 wrote its database
in 19.6 minutes, with 1,571 overflows. Detailed routing, the GDS and the
engine's sign-off run did not happen in this pass, and every engine check
that needs them stays in signoff/pending.

Next
----

- Spine routing: the west region's upper half and the middle channel hold
  most of the overflow. The region can give the west strip's cells more of
  the strip's height, and the trunk can leave the channel lower.
- Top grid: M6 pairs close to both edges of the spine for the drop at its
  north edge.
- West-strip timing: the skid read slot, hash and arbitration path (24
  levels) is now the worst path of the engine at -202 ps after the tree.
- Hold buffers: 5,700 after the tree, mostly on scan paths, seven times
  e05's, not yet understood.
