Engine fourth pass: one hash a port and placement regions that fit (e10, e10b, e11)
=====================================================================================

The engine with the core port that hashes each request once on its way in
(four hashes instead of eight), the tile views of r09, and then two
floorplan changes found on the way. All three runs stop at global route.

One hash a port (e10)
---------------------

e10 is commit 05cb911's flow with the new core port. The west region held
18,470 instances instead of 21,802, and the skid word's path through the hash
into the crossbar's bank requests, the worst of e09 after its tree
(-164 ps), was gone. A global route of the placed database, before the tree,
had no overflow. After the tree, the repair and 5,243 hold buffers, setup
was -50.0 ps at SS and the global route kept 57 overflows, all in one
patch of the spine's south edge above tile 0 (x 49 to 76 um, y 80 to 86 um),
on the AHB registers' and the seeds' nets.

A map of cell area in 10 um bins showed the cause. The detailed placer had
packed that patch to 93 to 95%, while the rest of the region sat near 25%.
At global placement the same cells had been spread evenly, but about a
third of the AHB registers lay on top of tile 0. The global placer takes a
region's bounding box as its area (31,071 um2 in the log, against the
11,956 um2 of the west region's two boxes), so it spread the region's cells
over the tile copy inside the box, and legalisation then pushed them to the
nearest rows inside the region.

One rectangle (e10b)
--------------------

e10b placed e10's netlist again with the west region as one rectangle: the
spine's height from the west edge to 170 um into the spine (9,364 um2, 32%).
No 10 um bin of the region is above 55%, and setup after placement repair
went from -37.0 to -2.7 ps.

The response ingress in the middle of the spine (e11)
-----------------------------------------------------

The dispatch from the response ingress in the east strip into tile 0 had to
cross the whole spine in one cycle (-127 ps after e09's tree, -37 ps after
e10's placement). A register stage on that crossing was written and
simulated first. It made the response latency 8 cycles, the limit, and each
tile's store credit loop 10 cycles instead of 8, which would leave the engine
below one response a cycle when misses go to two tiles, so it was dropped
(runs/rtl-freeze.rst). Instead the ingress gets a region of its own, 60 um
wide and centred halfway between tile 0's ``dsp_valid`` pin and the east
edge, so that the dispatch to tile 0, the dispatch to tile 3 and the router
inputs each cross about 210 um.

The first two tries, at 40 and 60 um, stopped in global placement:

.. code-block:: none

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
   invalid step length (Inf or NaN).

with the region's overflow fixed at 1.65 from the start. The log gave every
region the same fixed area, 4,803.7 um2, which is exactly the six soft
blockages over the channels between the tiles (10.368 x 77.220 um each). The
global placer counts every blockage into each region, wherever it lies,
which leaves a 2,893 um2 region no room. The channel blockages are gone; the
channels hold no standard cells that need keeping out, since the tiles' pins
face the spine. The west region had carried the same error, which is why it
had been sized with room to spare.

e11 is commit db550a1 (also with both reset copies kept apart) with these
regions. After the tree it was run twice: e11h with the tree and scan
scripts of 05cb911, and e12 (its own record) with the new tree and the chains
restitched after the tree.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup after placement repair (SS)
     - setup after the tree and repair (SS)
     - hold buffers after the tree
     - global route overflow
   * - e09
     - -37.8 ps
     - -93.6 ps, TNS -27.0 ns
     - 5,332
     - 6,683
   * - e10
     - -37.0 ps (dispatch into tile 4)
     - -50.0 ps, TNS -5.3 ns
     - 5,243
     - 57 (0 before the tree)
   * - e10b
     - -2.7 ps
     - not run
     - not run
     - not run
   * - e11, tree of 05cb911 (e11h)
     - +1.5 ps
     - -8.5 ps, TNS -1.3 ns (port 3's skid tile register)
     - 1,229
     - 0

After e11's placement the dispatch into tile 0 has +49.4 ps, the router
inputs are not among the worst paths, and the worst endpoint is a core
port's input through the hash into a skid word's tile register (+1.5 ps).
e11h left hold at -24.9 ps at SS on two skid-word inputs of port 3 that the
hold repair could not mend without losing setup, and its port registers
spread from -13.4 to +20.8 ps around the mean.

Not run: detailed routing of e10, e10b or e11h, and any extraction. The
figures are the flow's estimates at placement and global route.
