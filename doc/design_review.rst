Design review
=============

The plan was reviewed twice against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Every fault
below was shown with a failing case, and the fix now stands in the
specification. The last column names the bench run (``+test=...``), model or
flow run that shows the fault is gone. A check that does not exist yet is
marked planned.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Each tile had a 4-entry read queue. Cold misses from all four ports
       into banks 0 to 3 of one tile for three cycles put up to 12 reads onto
       3 free places, so reads were lost and their waiters never answered. A
       tile-wide flag that was safe would never show room, and the engine
       would stop after reset.
     - high
     - No read queue. Each entry has a read-pending bit, and the read select
       offers one pending entry a cycle, round robin, so a read cannot be lost
       for want of space.
     - ``+test=limits`` (cold misses into the four banks of one tile with read
       credits withheld, then released)
   * - 2
     - With a registered grant, a per-port offer register in the tile made a
       loop of two or three cycles. Four waiters for port 0 on one list
       reached the crossbar in cycles 7, 10 and 13 instead of 5, 6 and 7, and
       a tile fed one port at a third of a waiter a cycle.
     - high
     - A three-deep queue for each port in each tile. The response crossbar
       counts each tile's queued waiters per port and may grant the same tile
       on consecutive cycles.
     - ``+test=latency`` (a response with 8 waiters for one port delivered on
       8 consecutive cycles)
   * - 3
     - Gathering every tile's response offers at the west took 8 x 4 x 85 =
       2,720 wires, about 3,100 with the rest, against about 1,460 tracks in a
       40 um spine.
     - high
     - The response port buses are AND-OR chains along the spine (340
       wires), and the spine is 50 um. Counted again from the tile ports, the
       busiest point of the spine carries 1,225 wires, 70% of its free M4 and
       M6 tracks. Synthesis balanced the chains back into trees in the
       middle of the spine (e07, 882 of 1,483 overflows there), so each
       column's stage is now a kept wire.
     - global route of the top, congestion of the spine on M4 and M6 (the
       release build full7, commit 8e9c5a3: no overflow, detailed route to 0
       markers, sign-off's routing, DRC and LVS checks pass)
   * - 4
     - The response ingress was first in, first out, so one busy tile held up
       the responses for every other tile. Credits came back only for
       buffered responses, so after eight light-load responses that passed
       straight through, the router had no credit left and the engine hung.
     - high
     - The ingress dispatches the oldest response whose tile has room. One
       credit is returned for every response that leaves the ingress,
       buffered, passed straight through or dropped.
     - ``+test=nomatch`` (more than eight light-load responses, and a long
       waiter list in one tile while responses for other tiles flow)
   * - 5
     - Credits preloaded at reset were lost when the router and the engine
       left the shared reset a cycle apart. A late response could reach an
       engine still in reset, or the first read a router still in reset.
     - high
     - Credits are granted by the receiver. Each sender leaves reset with
       none, and each receiver then pulses one credit for every buffer place.
     - ``+test=core_reset`` (router released 0, 1 and up to 16 cycles before
       and after the engine, traffic before and after)
   * - 6
     - Clock-gated entry and slot flops never saw the synchronous reset,
       because nothing enabled their gates while reset was held. Entries left
       valid from before the reset hit new requests and joined unrelated
       waiter lists.
     - high
     - The synchronous reset is part of every clock gate's enable, and the
       minimum core reset covers the synchronizer and the clearing edge.
     - ``+test=core_reset``, ``+test=fab_reset`` and ``+test=both_reset`` from
       a random start state. The four-state reset simulation is planned.
   * - 7
     - A response port held not ready stopped its tile's walk when the next
       waiter was for that port, then the ingress, then the request side, so
       one halted core stopped all four.
     - high
     - The cores must raise ready within a bounded time, which is now a rule
       of the interface. A port-enable bit lets software fence off a halted
       core, and that port's waiters are then discarded and counted. The plan
       no longer claims that a stopped port cannot block the others.
     - ``+test=limits`` (one response port held not ready with traffic on the
       others, then fenced, the others drain and the discards are counted)
   * - 8
     - The hash seeds diverged after a reset of one domain. After a core
       reset the core copy went back to its reset value while AHB-Lite still
       read the committed seeds, a commit cut by a reset looked complete, and
       a zero reset seed sent every address to one bank.
     - high
     - The fabric registers are the authority. The configuration is sent
       again whenever either domain leaves reset, ``COMMIT_BUSY`` stays set
       until the acknowledge, the reset seeds spread over all 32 banks, and a
       core-domain read cut by a core reset ends with ERROR.
     - ``+test=fab_reset`` (reset in every cycle of a commit),
       ``+test=core_reset`` (configuration sent again), ``+test=ahb`` (hash
       predicted from the registers)
   * - 9
     - Four requests a cycle into the four banks of one tile all became
       waiters of that tile, which delivers one a cycle, so the rate fell to a
       quarter. The plan's condition spread the allocations over tiles when it
       had to spread the requests.
     - medium
     - Requests must average at most one a cycle per tile. With 36 usable
       slots and a waiter life of the router latency plus about 10 cycles, no
       drain could sustain four a cycle into one tile, so such a burst is
       taken at full rate until the reserve is reached.
     - ``+test=workload`` (4,000 requests per 1,000 cycles with the hot banks
       in four tiles), ``+test=limits`` (one-tile burst taken at four a cycle
       until the reserve, no loss)
   * - 10
     - The plan counted 6 cycles for the response latency where its own
       registers gave 7 from the pins, and a repeater on every spine crossing
       would make 9, over the limit of 8.
     - medium
     - The latency is counted pin to pin, and a response that finds the
       buffer empty goes from the edge register straight into the tile's input
       register. With the later fix of S4 the path is 7 cycles, 8 with its one
       spare stage.
     - ``+test=latency`` (``response_latency_cycles``, fails above 8), repeated
       in gate simulation of the final netlist (sign-off's bench and gatesim
       checks and ``make gatesim`` on full7's final netlists, commit 8e9c5a3:
       24 of 24 gatesim items, 7 cycles)
   * - 11
     - One virus run loads only four tile placements, and the bump grid does
       not repeat with the tile pitch, so the drop in the other four
       placements was never shown.
     - medium
     - A second virus run puts the hot banks in tiles 4 to 7. The IR analysis
       adds each placement's tile drop to the top's drop under it and reports
       all eight against 3% at 1.25 times the power.
     - IR report over both virus runs (``+test=workload`` and
       ``+test=workload_high``), all eight placements, both rails (``make
       ir-report`` on full7, commit 8e9c5a3: 36 of 36, worst sum 1.35%;
       doc/ir_report.rst)
   * - 12
     - A balanced clock tree of 370 to 450 ps insertion delay seemed to leave
       no room for the 445 ps and 355 ps output delays.
     - not a fault as stated
     - The port budgets count from the mean clock arrival at the registers,
       so the insertion delay cancels. What remains is that the west and east
       port registers, about 480 um apart, must lie within the port-skew limit
       of that mean (5% of the period or 30 ps on ASAP7), which the plan now
       states.
     - sign-off timing, port skew at both corners (full7, commit 8e9c5a3:
       engine 40.6 ps, tile 20.3 ps), and the own clock report's 30 ps check
       (``make clock-report`` on full7: fails, nine engine port registers up
       to +40.6 ps at FF; open, runs/full7-clean-build.rst; full5 read
       26.8 ps)
   * - 13
     - The append's link write landed a cycle after the bank cycle, but the
       walk reads the head waiter and its link in the cycle after the close. A
       hit on a one-waiter entry in the cycle that its response closed it lost
       the new waiter.
     - high
     - The link is written at the end of the bank cycle, so the walk's read
       sees it.
     - bank pipeline model, ``+test=collide`` (a hit on a one-waiter entry in
       its close cycle)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The engine and the router endpoint share ``core_rst_n`` but release
       through their own synchronizers. When the engine released first, its
       eight credit pulses started while the router's counter was still in
       reset, so the first was lost for good, and with a skew of eight cycles
       or more the router had no credit and every pending read hung. The read
       direction failed the same way.
     - high
     - The link's release skew is at most 16 cycles, and each receiver waits
       ``CREDIT_DELAY`` = 32 cycles after its own release before its first
       credit pulse.
     - ``+test=core_reset`` (router released up to 16 cycles before and after
       the engine, both directions, no credit lost), messages model
   * - S2
     - A core reset clears the table but not the network. A late response to
       a read of A from before the reset matched a new entry for A + 2^28 in
       the same bank, entry and generation, because the echo holds only the
       low 28 address bits. The new waiters received A's data and the real
       response was dropped.
     - high
     - The router's response lifetime is at most 1,000 cycles from the read.
       After every core reset the request ports stay closed for
       ``QUIET_CYCLES`` = 1,024 cycles, while arriving responses are dropped
       and their credits returned.
     - ``+test=core_reset`` (a response to a read from before the reset,
       dropped and never delivered), messages model
   * - S3
     - A port that was fenced and enabled again before its old waiters were
       drained delivered a response meant for the core before its restart. A
       new request with the same ID and tag then took the old data, and a
       second response with that tag followed.
     - high
     - Each port counts its taken but undelivered requests in
       ``OUTSTANDING``. After a fence the port takes nothing and discards its
       waiters, and setting the enable again takes effect only once the count
       is zero. ``CORE_STATUS`` shows the fence in progress.
     - ``+test=limits`` (re-enable takes effect only at zero, no response from
       before the fence reaches the port), messages model
   * - S4
     - The response grant crossed the spine twice in one cycle (grant east,
       waiter and data back west through four AND-OR columns, 700 to 900 um
       in 861 ps at SS). A repeater on each of the four crossings made the
       latency 10 cycles, and the loop outran the 2-entry output buffer, so a
       port took two waiters in three cycles.
     - high
     - The grant is registered at the top, the tile registers the granted
       waiter onto the port bus in the next cycle, and the chain is written
       into a 4-deep output stage, giving 7 cycles with one crossing a cycle.
       One spare stage is allowed on the push or the port bus, none on the
       dispatch, which makes 8.
     - ``+test=latency`` (latency and 8 waiters on 8 consecutive cycles),
       sign-off setup timing of the top at SS (full5, commit caf300c: +5.6
       ps; full7, commit 8e9c5a3: +3.3 ps). Flat timing of full5 reads -5.3 ps at SS on the dispatch from the
       response ingress into tile 7, which the tile's views read about 15 ps
       too well (runs/full5-clean-build.rst). With the tile's views measured
       from its own timing (run v03, 6fd6caf), the engine rebuilt in full7
       passes flat timing: setup +4.7 ps at SS, the dispatch into the tiles
       +14.8 ps (runs/full7-clean-build.rst)
   * - S5
     - The reserved M6 tracks were kept free only over the tiles. A
       chip-level router bus crossing the engine met the top's own M6 wires
       and straps in the west strip, the channels and the east strip, and the
       abstract was not required to show the bands open, so the fault would
       appear only at chip integration.
     - high
     - The same M6 bands run through the channels and both strips to the
       engine's west and east edges, free of wires, straps and pins at both
       levels, and the abstracts show them open.
     - floorplan check of both levels, and the engine's abstract step
       (``engine_abstract.tcl``, FLW-1250 to 1260, seen failing on bad
       inputs): on the routed full7 (commit 8e9c5a3, ``make views``) both
       bands open from the west edge to the east edge, at y = 2.700 to
       28.492 um and 181.568 to 207.360 um

Changes since the review
------------------------

Two later changes move work from the tiles into the top's spine registers:
the top decodes each tile's request valids, bank requests and dispatch
valid, so the tile compares nothing against ``tile_id`` on its inputs
(microarchitecture, tile ports). They add 36 wires per tile to the spine and
40 registers to the top, and leave every cycle count unchanged. They have not
been through a review of their own yet. The first engine run after them
(e05) shows their cost: the per-tile bank requests are the top's worst setup
path at -147 ps.
