Engine e24 routed, e25 and e26: the core ports at the west edge
================================================================

e24 is the flow of c7ae276 on t3's tile (``runs/views-input-slew.rst``). Its
repair after global routing ended at -18.1 ps at SS (margin 25 ps), and e25
and e26 look for the cause. All three share e24's synthesis and floorplan;
the figures below are from the flow's own logs at SS.

e24 routed
----------

e24's global route went on to detailed routing at eight threads (commit
f174ae9, whose flow equals c7ae276's). After the first pass the router had
4,979 markers, and from the ninth pass on it kept three shorts on M2. It was
stopped after 1 h 31 min in its sixteenth pass, since e26 had replaced its
placement. It was not finished or signed off.

Cause of the misses at global routing
-------------------------------------

The classes at e24's global route, all core-port inputs with 445 ps from the
mean clock arrival:

* ``core_rspN_ready`` into the enables of the core ports' FIFO word gates
  (the worst, -18.1 ps);
* ``core_reqN_addr`` through the address hash into the skid buffers'
  ``bank_q`` and ``tile_q``.

On e24's worst word-gate path the input pin is at the west edge and the
port's enable logic 137 um east of it (x = 137 um); the enable then fans out
back west to the gate and its six clones (x = 95 to 132 um). The pin's wire
and its two buffers take about 70 ps, the AND3 that drives the eight enable
pins 45 ps at 68 ps of slew, and the LVT gate's enable setup 55.5 ps at that
slew. The launch reference is the late arrival of the mean port register
(derate 1.05) and the capture the early arrival of the gate (0.95), with no
common path between them: on some 600 ps of insertion that costs about
60 ps of the budget.

The placement (e25's 3_place, centre of each group's cells):

.. list-table::
   :header-rows: 1

   * - group
     - area
     - centre from the west edge
   * - AHB-Lite registers
     - 812 um2
     - 37 um
   * - core ports (each)
     - 346 um2
     - 85 to 89 um, the FIFOs at 112 to 122 um
   * - counters
     - 573 um2
     - 167 um
   * - request crossbar
     - 263 um2
     - 133 um

The placer put the AHB-Lite registers between the core pins and the ports,
since all four groups shared one region (the spine's height from the west
edge to 170 um into the spine) and the AHB-Lite pins lie just below it.

e25: SLVT clock gates
---------------------

e25 is e24's placement with the clock gates and their clones made
``ICGx4_ASAP7_75t_SL`` (``RCE_GATE_CLONE_MASTER``). At SS the SLVT gate's
enable setup is 39 to 46 ps at 20 to 80 ps of slew, against 44 to 55 ps for
the LVT gate (the kit's SS Liberty, ``ICGx4`` setup tables at a sharp clock).

e26: regions for the ports and the AHB-Lite registers
------------------------------------------------------

e26 is e25 from global placement with the west region split in three
(``engine_regions.tcl``): ``core_ports`` (the ports, the spine's height from
the west edge to 72 um, 1,363 um2 in 3,472 um2, 39%), ``fabric_west`` (the
AHB-Lite registers in the west strip below the spine, beside their pins,
802 um2 in 1,818 um2, 44%) and ``west_strip`` (counters and request crossbar,
from 72 to 194 um, 14%).

.. list-table::
   :header-rows: 1

   * - figure
     - e24
     - e25
     - e26
   * - repair after the tree, final (margin 25 ps)
     - -7.9 ps
     - -21.7 ps
     - +0.1 ps
   * - hold buffers after the tree
     - 1,065
     - 1,056
     - 1,398
   * - port registers west after the tree, from their mean
     - -14.4 to +11.7 ps
     - -16.6 to +12.3 ps
     - -10.2 to +8.6 ps
   * - global route
     - no overflow, 945,533 um
     - no overflow, 949,489 um
     - no overflow, 938,862 um
   * - repair at global routing, final (margin 25 ps)
     - -18.1 ps, 265 endpoints below the margin
     - -15.4 ps, 285
     - -0.3 ps, 389
   * - worst endpoint there
     - word gate enable, ``g_port[1]`` FIFO 0
     - ``g_port[3]`` skid ``bank_q[1]``
     - ``g_port[0]`` skid ``bank_q[1]``
   * - hold buffers at global routing
     - 322
     - 1
     - 29

The SLVT gates moved the worst class from the word gates to the hash (e25),
and the port region took 18 ps off the worst path at global routing (e26),
with no overflow and a shorter total wire. With the ports' inputs now short,
hold repair after the tree added 333 more buffers than e24's. Both changes are
in commit bd4edf1.

e26 runs at four threads to global routing and at eight from detailed
routing on; the clean build of bd4edf1 rebuilds the engine at eight.

e26 routed and signed off
-------------------------

e26 went on at eight threads (worktree of commit e538e57 with the three
changes of bd4edf1): detailed routing to 0 markers in 1 h 31 min (21,238
markers after the first pass, seven passes, on a machine shared with the
clean build's tile), then the threshold-voltage ECO: -8.5 ps at 6 endpoints
before it, +5.0 ps after it (20 of 98 swaps kept), in the flow's extraction
at SS.

Sign-off of e26 (``signoff run signoff/rce_engine.toml``, with t3's tile run)
failed five checks, for two causes:

* equiv, structure, crossings and constrained: the clock pins of two clock
  gate clones (``g_port[0]``'s FIFO 2 word gate, clone 1, and the response
  ingress's entry 6 gate, clone 8) were unconnected, so 23 registers had no
  clock. Run again step by step from e26's placement, the engine's own trunk
  and the cloning left every gate connected, and ``clock_tree_synthesis``,
  given the register slices and gated nets by ``-clk_nets``, dropped the two
  pins. e24 and e25 had the same fault at one gate each (``g_port[2]``'s FIFO
  1 word gate); none of the flow's checks saw it. ``engine_cts.tcl`` now
  records every sink of the nets that it gives the builder, and
  ``engine_cts_sinks.tcl``, first in the step after the tree, connects any
  sink left without a net to the net of its nearest sink from the same
  recorded net, then stops the flow if one is still open (FLW-1270 to 1274;
  seen failing on a record that names a missing register). On e26's
  placement it reconnected the same two pins (commit 1c99595).
* slack: hold at SS, -4.8 ps at one endpoint in both modes,
  ``rtr_rsp_data[23]`` into the response ingress's ``edge_word_q[23]``. The
  ECO had seen -2.1 ps there, because the stage's SDC keeps the port budgets'
  reference register from the tree step, and its hold pass slows only a
  launching register, which an input port does not have.

Every other check passed: grid, bench, macros, parasitics, electrical,
corners, power, coverage, LVS, exceptions, clocks, SDC and IR.

The project's flat timing of e26 with t3's tile: setup +1.9 ps at SS; hold
-3.1 ps at SS (the same router input) and -3.2 ps at FF over 65 endpoints, all
inside the tile copies, where the tile alone reads +3.7 ps: the drain's scan
inputs (``wtr_tag[25]`` into ``g_queue[2].g_word[0].tag_q[6]``), from -3.2 ps
in tile 7 to +3.0 ps in tile 1. The tile's internal hold is 5 to 7 ps worse
with the clock that the engine's tree delivers at each tile pin than with the
tile's own SDC; the tile's hold floor in its ECO (3 ps) leaves less than that.

t3b: a higher hold floor in the tile's ECO (trial, not adopted)
---------------------------------------------------------------

To see whether hold margin inside the tile covers the flat figures, t3b ran
t3's fill stage again with the ECO of 4368a9d and, for the tile only, a hold
floor of 10 ps, the SDC read again on the routed tree and hold on the data
path (worktree change, not committed). The ECO kept 139 of 195 swaps: hold
+8.9 ps and setup +5.2 ps in sign-off's slack check of the tile (t3: +3.7 and
+7.4 ps). The flat timing of e26b's engine with t3b's tile:

.. list-table::
   :header-rows: 1

   * - figure
     - e26 with t3
     - e26b with t3b
   * - hold at FF, flat, inside the tile copies
     - -3.2 ps, 65 endpoints
     - -0.4 ps, 7 endpoints (tile 7; tile 1 +7.0 ps)
   * - setup at SS, flat
     - +1.9 ps
     - -19.2 ps, out of tile 7's drain (``wtr_data[131]``) into
       ``g_port[2]``'s ``pin_word_q[3]``
   * - hold at SS, flat
     - -3.1 ps (router input)
     - +5.9 ps

The hold swaps slowed some of the tile's output registers to RVT, and the
engine, built against t3's faster views, lost 21 ps on one path out of a tile;
a consistent build would see it in the views, but the trade goes the wrong
way. The difference between the tile alone and its copies also varies by
copy, up to 9 ps, and follows the clock transition that the engine's tree
delivers at each tile's clock pin (e26b at SS): 66 ps at tile 1 and 98 ps at
tile 5, whose copies read 0.7 and 2.8 ps below the tile alone in e26 with t3,
against 159 to 186 ps at the other six, which read 5.4 to 6.9 ps below it. The tile's own SDC drives its clock pin from a BUFx8.
The cause is therefore the slow clock edge at six tile pins, not the tile's
hold margin: each column's buffer in the spine drives the clock pins of both
rows. The next change gives each tile clock pin a buffer of its own beside
the pin, so that every copy sees the edge that the tile was timed with. The
hold floor stays at 3 ps.

A buffer at each tile's clock pin (judged after the tree only)
---------------------------------------------------------------

``engine_cts.tcl`` can now give each tile's clock pin a buffer of its own
(``RCE_TILE_PIN_BUFFER``, a ``BUFx12f``), placed in the spine's first row off
the tile beside the pin and driven by the column's buffer. On e26's placement,
the trunk, the tree builder, the sink repair and the latency balance run in
one session with the placement estimate, at SS:

.. list-table::
   :header-rows: 1

   * - tile clock pins
     - one column buffer for both rows
     - a buffer at each pin
   * - transition
     - 203.4 ps (tiles 0 to 3), 259.9 ps (tiles 4 to 7)
     - 16.2 ps at all eight
   * - arrival
     - 331.5 to 332.1 ps and 350.5 to 351.1 ps
     - 245.1 to 245.8 ps

It is set in ``flow/engine/cts.mk`` (commit after 6c8a0e1). It has not been
through routing, sign-off or flat timing yet; the next build judges it.
