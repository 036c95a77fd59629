Engine first pass through its clock tree (e04, e05)
===================================================

The engine at the RTL of e86512f (per-tile request valids, bank requests and
dispatch valids from the top), with the tile's views written from the tile's
clock-tree database of r07, because the routed tile was not ready when the
engine was placed. The die grew with the tile to 538.272 x 210.060 um.

Placement
---------

Detailed placement has 39,056 instances and a worst setup slack of
-118.5 ps, all of it on the new per-tile bank-request registers of the
request crossbar. The placer pulled each register towards its tile's pins,
so its input cone (hash, conflict arbitration, one OR level more than the
lane valids) reaches it over a long unbuffered wire:

.. code-block:: none

   u_req_xbar/_6657_/Y (AO221x2_ASAP7_75t_SL)            52.4   782.0
   place15604/Y (BUFx16f_ASAP7_75t_SL)                    45.2   827.2
   u_req_xbar/req_bank_valid[15]$_SDFF_PN0_/D   slew 322.6  106.8   934.0
   slack (VIOLATED)                                              -118.5

Clock tree
----------

The trunk climbs the middle channel from the south pin and runs along the
spine; each tile's branch is delayed until its registers, at the pin arrival
plus the view's internal latency, meet the top's mean arrival:

.. code-block:: none

   Corner slow: setup WNS -219.4 TNS -2792.2, hold WNS 14.1 TNS 0.0 ps
   Corner fast: setup WNS 98.9 TNS 0.0, hold WNS 9.8 TNS 0.0 ps
   top registers   mean  544.9  min  479.0  max  562.7  range  83.7   (slow)
   port registers west  984  from the mean  -23.6 to  +14.2
   port registers east  181  from the mean  -65.9 to  +13.9
   g_tile[0..7] registers from the top's mean   +0.7 to +7.7

The tiles are balanced to within 8 ps, but the east port registers reach
-65.9 ps from the mean against the 30 ps limit, and the setup misses of the
bank requests survive repair (-219 ps with propagated clocks). Hold repair
added 5,718 buffers, most on the scan paths between tiles and the top.

That tree (e04) came from an earlier state of the balance script, which split
every long clock wire after the builder and left the east port registers
early. The committed script (15a1ccc) balances the whole tree
level by level against the views and splits only long leaf nets. Its run on
the same placement (e05) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - top register mean arrival
     - 496.2 ps
     - 305.9 ps
   * - top register range
     - 43 ps
     - 49 ps
   * - west port registers from the mean
     - -18.3 to +12.6 ps
     - -20.8 to +16.4 ps
   * - east port registers from the mean
     - -20.7 to +9.4 ps
     - -7.3 to +12.0 ps
   * - tile registers from the top's mean
     - -6.4 to -5.5 ps
     - 0.0 to +0.8 ps
   * - setup WNS, TNS
     - -146.7 ps, -2,338 ps
     - +101.4 ps, 0
   * - hold WNS (10 ps margin)
     - +10.3 ps
     - +10.0 ps

The worst clock-pin slew is 64 ps at the slow corner. The stock builder,
tried first on the same placement, left the tiles 59 to 99 ps early and 40 ps
apart, and put six clock cells under the M6 bands; e05 has none there. The
remaining setup misses are the bank requests (-147 ps) and the core ports'
valid and ready into clock-gate enables (-53 ps); tile crossings come within
-2 ps.

Global routing
--------------

Global routing of the engine needed all 30 of its extra iterations against
overflow, at about two minutes each, and its result was not ready when this
record was written. Detailed routing, the GDS and sign-off of the engine did
not run in this pass.

Size
----

The top has 39,056 instances at placement and 5,718 hold buffers after its
tree, against the 14,000 planned and the 28,000 ceiling of its locked limits.
With the tile at about 34,000 after its own hold repair, the engine is near
320,000 instances against the 214,000 planned.
