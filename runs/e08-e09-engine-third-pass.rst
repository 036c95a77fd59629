Engine third pass: the RTL changes at placement and global route (e08, e09)
=========================================================================

The engine at commit f831cef, with the two RTL changes after the freeze (the
hash of each skid slot, the response buses' OR kept a column at a time), the
M6 pair along the spine's north edge, and the tile's views of r08b. Both runs
stop at global route; their purpose is to judge the changes before the next
detailed route.

Timing
------

.. list-table::
   :header-rows: 1

   * - run
     - after placement repair, WNS / endpoint TNS
     - after the tree, SS, WNS / TNS
     - hold buffers after the tree
   * - e07 (frozen RTL, tile views of r07)
     - -132.1 ps / -18.4 ns
     - -246.2 ps / -49.7 ns
     - 5,700
   * - e08 (west region 120 x 110 um)
     - -18.7 ps / -0.03 ns
     - -129.9 ps / -26.1 ns
     - 2,782
   * - e09 (west region 160 x 170 um)
     - -37.8 ps / -3.3 ns
     - -93.6 ps / -27.0 ns
     - 5,332

The hash in each skid slot took the worst path of e07 out: at placement the
worst endpoint is now the read arbiter's tag register, and after the tree
the bank-request registers of the request crossbar, which the arbitration
still feeds.

The tree itself got worse. The balance target rose from 504 ps (e07) to
662 ps, and the west port registers now spread from -70 to +56 ps around the
mean (e07: within 18.6 ps), against a port-skew limit of 44.4 ps. The tiles'
clock pins sit at 428 ps with the view's internal latency of 184 to 284 ps
added, and the latest group of registers sets the target. On e08's tree
database the latest registers are the counters' (733 ps) and the read
arbiter's tag register (739 ps), and the earliest the reset synchronizers
(408 ps), so the counters' subtree set the target and the rest was delayed to
it. In e09, with the region larger, the target fell back to 501 ps with 109
delay buffers (e08: 409).

Global route
------------

.. list-table::
   :header-rows: 1

   * - run
     - overflow after ten extra iterations
     - where
   * - e07
     - 1,571 (M4 636)
     - middle of the spine (882 of 1,483 in the report), north spine edge
   * - e08
     - 17,451 (M3 5,113, M5 4,643, M4 2,048, M7 2,869)
     - west region: 13,254 at x 40 to 80 um and 3,777 at x 80 to 120 um,
       y 112 to 136 um; none left in the middle of the spine
   * - e09
     - 6,683 (M7 2,012, M5 1,169, M3 1,101, M4 1,046)
     - west: 4,464 at x 40 to 80 um, mostly along the spine's south edge
       (y 72 to 96 um), on the core ports', AHB registers' and seed nets

The column-kept OR chain cleared the middle of the spine. The eight hashes,
with 260 seed bits to each and both skid words' addresses, went into the
west region, which already held the congestion, and grew it from 18,343
instances (36% of the region's area) to 21,802 (41%). Most of e08's
overflow is vertical, on the core ports' nets in the region. e09 gives the
region more room (the strip 160 um high, the spine part 170 um long, 28%),
which more than halved the overflow and brought the west port registers
within -24 to +13 ps of the mean, but left 6,683 overflows, now on the seed
nets from the AHB registers to the eight hashes.

The post-tree setup repair of e08 and e09 sat in its first iterations for 20
and 80 minutes (e07: minutes) on a machine shared with a tile route; why it
is this slow is not yet known.

Next
----

- The seed fan-out: hash each request once on its way into the skid buffer
  rather than in both slots, so that four hashes take the seeds again. The
  core ports' input budget of 445 ps leaves about 400 ps from the pins to the
  skid registers, and the path from the pins is short.
- Settings for the next route: the region of e09, the tile of r09, and
  repair after global routing once the overflow is low enough for its
  incremental rounds.
- The dispatch into tile 0 is the worst path after e09's tree (-93.6 ps),
  from the east strip over the whole spine.
