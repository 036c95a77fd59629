Scan chains ordered by clock leaf after the tree (e09, e10 databases)
=====================================================================

The engine's 17 chains are stitched after the first global placement, when no
clock tree exists. e09 then needed 5,332 hold buffers after its tree (5,235 of
them are left in its ``4_cts.odb``) and e10 5,243. We took the hold buffers
out of both tree databases, timed hold at FF with the flow's constraints and
``estimate_parasitics -placement``, and sorted every endpoint under the
flow's 10 ps margin by what launches and captures it.

Cause
-----

On e09's tree (with the tile views of r09), at FF:

.. list-table::
   :header-rows: 1

   * - hold endpoint
     - under 10 ps
     - below 0
     - worst
   * - scan input, launched by a top flop on another clock leaf
     - 2,133
     - 597
     - -137.8 ps
   * - scan input, launched by a top flop on the same leaf
     - 0
     - 0
     -
   * - scan input of a tile copy, or scan input fed by a tile's scan output
     - 0
     - 0
     -
   * - first flop of a chain, from its scan_in port
     - 5
     - 5
     - -83.9 ps
   * - functional, from an input port
     - 855
     - 827
     - -135.2 ps
   * - functional, register to register
     - 1,183
     - 781
     - -79.3 ps

The functional mode with ``scan_en`` held low and the shift mode give the
same table, since the scan inputs are timed in both. Every scan miss is a hop
between two leaves of the top's tree. The snake order joins neighbours by
location, and neighbours often hang on different clock gates. At FF the
gated branches reach their registers 100 to 180 ps after the ungated ones,
because the balance is made at SS and these branches carry wire where the
others carry delay buffers. The worst hop::

  g_port[0].u_port/fencing  (leaf 50, clock at 297 ps)
    -> u_req_xbar/g_lane[3].bank_q[1]/SI  (lane gate, clock at 460 ps)
  slack -137.8 ps

The crossings into and out of the tiles meet hold on this tree: a tile's
clock pin is at 174 ps at FF, its scan inputs need 68 to 84 ps after it, and
its scan outputs change 210 ps after it.

Fix
---

``flow/scripts/scan_order.tcl`` runs after the tree, between the setup and
the hold repair of ``engine_post_cts.tcl``. It keeps each chain's members and
its long hops (from the scan_in port, into and out of the tiles, to the last
flop), and reorders the flops in between:

- flops of one leaf buffer follow each other,
- leaves are taken from the latest clock arrival at FF to the earliest, with
  leaves within 25 ps of each other ordered by location (nearest neighbour),
- a hop that still misses hold by more than 15 ps gets a lockup latch
  (``DLLx1_ASAP7_75t_L``, open while the clock is low) on the launching
  element's clock net, which gives the hop half a cycle,
- a hop longer than 30 um, or one launched by an output on a failing setup
  path, gets a buffer at its launching end, so that the scan wire does not
  slow a functional path.

A lockup latch does not add a shift cycle: it closes at the rising edge, so
the capturing flop takes the value that the launching flop held before that
edge.

``flow/scripts/scan_stitch.tcl`` now ends every chain on the flop nearest
its scan_out pin when ``RCE_SCAN_PORT_EDGE`` is set (the pins are placed
after the stitch, so the edge stands in for them).

Results
-------

One hold repair pass as in the flow (``repair_timing -hold -hold_margin 10
-setup_margin 0``, flow SDC, both corners) on the databases with the hold
buffers removed:

.. list-table::
   :header-rows: 1

   * - figure
     - e09 before
     - e09 after
     - e10 before
     - e10 after
   * - scan-input hold endpoints under 10 ps at FF (below 0)
     - 2,138 (602)
     - 479 (107)
     - 2,670 (1,196)
     - 596 (187)
   * - worst scan-input hold at FF
     - -137.8 ps
     - -84.3 ps (port), -14.5 ps (hop)
     - -92.6 ps
     - -55.0 ps (port), -15.0 ps (hop)
   * - hold buffers in the database after the pass
     - 4,039
     - 1,878
     - 3,814
     - 1,303
   * - of these, into scan inputs
     - 2,632
     - 463
     - 3,103
     - 585
   * - of these, into functional inputs
     - 1,407
     - 1,415
     - 711
     - 718
   * - hop buffers and lockup latches
     - 0
     - 799 and 59
     - 0
     - 87 and 117
   * - hold left after the pass at FF
     - -7.4 ps
     - -7.4 ps
     - +10.0 ps
     - +10.0 ps
   * - setup WNS at SS before the hold repair
     - -164.5 ps
     - -166.0 ps
     - -93.0 ps
     - -97.1 ps
   * - shift mode setup WNS at SS
     - +584.2 ps
     - +590.9 ps
     -
     -

The repair's own line (RSZ-0032) does not match what the database holds
after it (e09 2,726 and 1,113, e10 4,153 and 1,822), so the table counts
instances named ``hold*``. On e09 the same functional input-port endpoint is
left at -7.4 ps in both runs, which the flow's second pass handles. Counted
as the repair line counts, e10 goes from 4,153 to 1,822, against the 5,243
of its own flow run with both passes.

Most of e09's hop buffers isolate outputs on failing setup paths (935
endpoints miss setup there, against 760 on e10). The functional hold
buffers are unchanged: input ports with a minimum input delay of zero against
the mean arrival, and register paths across the same FF skew.

The scan shift simulation (``checks/scan_shift.sh``) on a netlist written
from e10's reordered database after its hold repair, with the tile of r09::

  17 chains, 49830 of 49830 scan flops on them
  scan trace: clean
  FIGURE shift_cycles 6314
  SCAN PASS 17 chains

With the clock of one lockup latch tied high, the same run fails that chain.

The scan_out ports
------------------

Sign-off read -460 ps on tile 3's scan output to ``scan_out[13]`` in the
functional mode, from a tile far from the west edge against the port's
100 ps output delay. With each chain ending on a top flop near the west edge,
the path is that flop's output alone. On e10's netlist at placement (SS,
ideal clocks) the slowest scan_out arrival fell from 628 ps (``scan_out[15]``,
tile 7) to 200 ps, and the worst slack rose from +132.6 ps to +560.9 ps.
The flop's clock is a top register's, so the tree no longer adds the tile's
internal latency to it. The constraint stays as it is.

Not checked
-----------

- The whole tree step was not rerun with the new hook, and the new cells were
  not legalized or routed. Setup after the flow's repair, global route and
  sign-off are open.
- The equivalence and rtl checks with lockup latches in the netlist, and the
  structure check's allow entry for them, were not run.
- The trace that the shift simulation runs needs to pass through lockup
  latches. The result above used a copy of it with that one change.
- The stitch with the new chain ends was run on e10's floorplan through
  placement only, with the region script of the last commit.
- The FF skew between gated and ungated branches, which causes the misses, is
  left to the clock tree.
