Massasauga-RCE implementation plan
==================================

Massasauga-RCE is the remote-read combining engine of the graph-analytics
accelerator. The chip has sixteen of them, one at each router endpoint. Four
cores send word reads into the engine, and a read to an address that already
has a read in flight is merged onto that address's waiter list, so the router
sees one read per address and the one response is delivered to every waiter.
The engine is eight identical combining tiles under a shared top, built in
ASAP7 with OpenROAD-flow-scripts at 1.125 GHz, about 214,000 instances as
placed and no macros.

What is seen at the ports and registers is specified in *Massasauga-RCE
interface*, and the units, pipelines and tile ports in *Massasauga-RCE
microarchitecture*. This page derives the sizes and margins from them and
lays out the floorplan, clocks and power grid.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - routing layers
     - estimate
   * - tile
     - ``rce_tile``
     - 8, hardened once
     - M1 to M6
     - 25,000 instances
   * - top
     - ``rce_engine``
     - 1
     - M1 to M7
     - 14,000 instances of its own
   * - engine
     - ``rce_engine`` with its tiles
     -
     -
     - 214,000 instances as placed

The tile holds the four banks of the pending-read table, the 48-slot waiter
store, the read select and the drain with its per-port queues. The top holds
the four core ports, the hashes, the request and response crossbars, the read
arbiter, the response ingress, the AHB-Lite registers and the counters. The
tile's size depends most on ``ENTRIES_PER_BANK``, so that parameter is set
within 8 to 16 after the first synthesis to come nearest 214,000 instances as
placed. Throughput does not depend on it as long as the router latency stays
within the limit derived below.

The first synthesis at 12 entries gave 35,076 cells and 37,384 instances at
placement for one tile, so eight tiles alone would be 300,000. The depth is
therefore set to 8, the smallest accepted value, which places the tile at
29,236 instances and the engine at about 272,000 (run records r01, r04 and
e03). The engine stays above the planned size at any accepted depth. With
the synthesis of the current flow the tile has 30,783 instances at global
placement and the top 31,377 of its own, so the engine holds about 277,600
as placed (runs t2 and e24).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - logic
   * - ``core_clk``
     - 0.888 ns (1.125 GHz)
     - 27 ps
     - 8 ps
     - tiles, spine, core and router ports
   * - ``fab_clk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - 75 ps
     - 8 ps
     - AHB-Lite registers
   * - both clocks in ``shift`` mode
     - 10 ns (100 MHz)
     - as in ``func``
     - 8 ps
     - scan chains

There are two modes, ``func`` and ``shift``. Every flop is on a scan chain
except the synchronizer stages, and every clock gate has ``scan_en`` as its
test enable. The tile has four chains. The engine has 17, which are 16
core-domain chains of two tile chains and a share of the top's flops, and one
chain of the fabric-domain flops. The core clock is set by the router link
(four 36 Gb/s lanes, one 128-bit flit a cycle).

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - supply, temperature
     - used for
   * - SS
     - 0.63 V, 100 C
     - setup and hold in both modes, with 5% OCV
   * - FF
     - 0.77 V, 0 C
     - setup and hold in both modes, with 5% OCV (hold is the concern here)
   * - TT
     - 0.70 V, 25 C
     - power of the virus vector and static IR drop

The port budgets are 445 ps in and out on the core ports (west), 355 ps on the
router ports (east) and 1.1 ns on the AHB-Lite port. They count from the mean
clock arrival at the registers, so the 370 to 450 ps of insertion delay that a
balanced tree gives cancels out. What remains is skew. The port registers at
the west and east ends are about 480 um apart and must each lie within the
port-skew limit of that mean, which on ASAP7 is 5% of the period (44 ps) or
30 ps. We plan the tree for 30 ps.

Sizes and margins
-----------------

Tile outline
~~~~~~~~~~~~

The tile has about 5,900 flops (table 3,300, waiter store 1,400, broadcast
input 320, response store 320, port queues 260) and about 19,000 other cells.
Nearly every flop becomes an SDFHx1 scan flop of 1.35 x 0.27 um. For the other
cells we take 0.09 um² on average, a mix of two-input gates (0.06 um²), XNOR
compare cells (0.13 um²) and muxes.

.. code-block:: none

   flops         5,900 x 0.365 um²   = 2,150 um²
   other cells  19,000 x 0.09  um²   = 1,710 um²
   cell area                           3,860 um²
   at 52%        3,860 / 0.52        = 7,420 um²
   at 3:2        sqrt(7,420 x 1.5)   = 105.5 um wide, 70.4 um high

That is about 106 x 71 um. The height is a whole number of row pairs (0.54
um), so that a mirrored copy keeps its rails in step with the top's. The
utilization is held low because the compare arrays are bound by their wiring.
The flow measures the synthesized cell area, with each flop counted at the
size of its scan twin, and computes the outline from it, snapped to a grid of
0.432 um across (a common multiple of the site and of the M3 and M5 pitches)
and 0.54 um up. The floorplan document holds the figure that the flow
measured.

Engine outline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - tile
     - 106 x 71 um
     - cell area above
   * - channel between tiles in a row
     - 10 um (12 um at most)
     - power straps, the clock trunk in the middle channel, an odd buffer
   * - spine between the rows
     - 50 um
     - its wires (below)
   * - west strip
     - 24 um
     - core ports, AHB-Lite, skid buffers, output stages, hashes, crossbars,
       counters, 765 pins
   * - east strip
     - 24 um
     - router ports, read arbiter, 172 pins (the response ingress sits in the
       middle of the spine, see the floorplan document)
   * - margin at the north and south edges
     - 2 um
     - row ends
   * - engine
     - 502 x 196 um
     - 24 + 4 x 106 + 3 x 10 + 24 wide, 2 + 71 + 50 + 71 + 2 high

The engine outline is reset from the tile's measured size.

By our count of the top's units the top has about 5,000 flops rather than the
3,000 of the first estimate: output stages 1,370, counters and their snapshot
580, skid buffers 580, AHB-Lite registers and the core copy of the
configuration 850, broadcast register 310, crossbar and arbiter state 250, and
the response ingress with its 8-entry buffer about 1,000 in the spine.
About 3,900 of them sit in the west strip, which puts that strip at about 40%
utilization and the east strip at about 10%. The first synthesis gives the
real count.

Spine
~~~~~

Every bus in the spine runs west to east on M4 and M6. The widths come from
the tile ports in *Massasauga-RCE microarchitecture* (Tile ports) and from the
top's units.

.. list-table::
   :header-rows: 1

   * - bus
     - from, to
     - wires
   * - request broadcast (``req_bank``, ``req_addr``, ``req_id``,
       ``req_tag``)
     - west strip to every tile, shared
     - 4 x 74 = 296
   * - request valids (``req_valid``)
     - west strip to each tile
     - 4 per tile
   * - bank requests (``req_bank_valid``)
     - west strip to each tile
     - 4 per tile
   * - room flags (``room_entry``, ``room_slot``)
     - each tile to the west strip
     - 5 per tile
   * - events (``ev_alloc``, ``ev_merge``, ``ev_drop``)
     - each tile to the counters in the west strip
     - 9 per tile
   * - read offers (``rd_valid``, ``rd_addr``, ``rd_tag``)
     - each tile to the east strip
     - 65 per tile
   * - read grants (``rd_grant``)
     - east strip to each tile
     - 1 per tile
   * - response dispatch (``dsp_tag``, ``dsp_echo``, ``dsp_data``)
     - east strip to every tile, shared
     - 104
   * - dispatch valid (``dsp_valid``)
     - east strip to each tile
     - 1 per tile
   * - store credits (``dsp_credit``)
     - each tile to the east strip
     - 1 per tile
   * - arrival reports (``arv_valid``, ``arv_tag``)
     - east strip to every tile, the tag shared
     - 1 per tile + 9
   * - push pulses and grants (``wq_push``, ``wq_grant``)
     - each tile to and from the west strip
     - 4 + 4 per tile
   * - response port buses (``wtr_valid``, ``wtr_id``, ``wtr_tag``,
       ``wtr_data``)
     - AND-OR chain from column 3 to the west strip
     - 4 x 85 = 340
   * - scan chains (``scan_in``, ``scan_out``)
     - each tile to the west strip, at most
     - 8 per tile
   * - reset, ``scan_en``, read and response events, quiet time
     - between the strips and the tiles
     - 6

The shared buses and the port chains run the whole length. The per-tile wires
thin out towards the end away from their strip, and the read offers, which go
point to point to the east, build up towards the east. The cross-section is
therefore largest at the boundary between columns 2 and 3.

.. list-table:: Wires across the spine (columns 0 to 3 from the west)
   :header-rows: 1

   * - boundary
     - wires
   * - west strip to column 0
     - 898
   * - column 0 to column 1
     - 1,077
   * - column 1 to column 2
     - 1,151
   * - column 2 to column 3
     - 1,225
   * - column 3 to east strip
     - 645

These counts were made when the tiles still compared a shared tile number.
With the valids decoded per tile at the top, the shared broadcast lost 16
wires and the dispatch one, and each tile gained four request valids, four
bank requests and one dispatch valid. That adds at most 56 wires at a
boundary (the west one), which keeps the peak under 1,280, or 73% of the free
tracks.

The tile's pin order follows this. Pins of the buses that run west (broadcast,
room flags, events, push and grant, port buses) sit in the west part of the
pin edge, and pins of the buses that run east (read offer, dispatch, store
credit) in the east part, so a column's own wires do not add to the peak.

M4 (pitch 48 nm) and M6 (pitch 64 nm) are horizontal in ASAP7. In 50 um they
give 1,041 and 781 tracks. The spine's power grid leaves M4 free (its rows are
tied up through M3 and M5 straps) and has M6 strap pairs every 8.64 um, which
is six pairs in 50 um, each blocking about 12.5 tracks with its spacing.

.. code-block:: none

   M4   50 um / 0.048 um                 = 1,041 tracks
   M6   50 um / 0.064 um - 6 x 12.5      =   706 tracks
   free tracks                             1,747
   peak demand  1,225 / 1,747            =   70%

That is a little above the 65% of the first estimate, because the read offers
run point to point (8 x 65 = 520 wires at the east end) where the estimate had
a shared read bus of about 80. M2 and M3 are left to the spine's cells. The
spine stays at 50 um unless the global route of the top reports overflow on
M4 or M6 in the spine. Each further 5 um adds about 175 tracks.

Seven paths cross the spine in one cycle with logic at one end, and they set
the spine's timing. On the request path they are the room flags into the
request arbitration (cycle 1), the broadcast into the tile (cycle 2) and the
read offers into the read arbiter (cycle 5). On the response path they are
the dispatch into the tile (cycle 1), the push pulses into the response
crossbar (cycle 4), the grants into the tile (cycle 5) and the port chains
into the output stages (cycle 6). Only the push or the port chain may take a
spare register stage.

Headroom reserves
~~~~~~~~~~~~~~~~~

A tile registers its room flags at the end of cycle t, and they steer the
request arbitration of cycle t+1. A request granted in cycle g reaches the
bank cycle in g+2, so the flags of bank cycle t have seen every request granted
up to t-2, and those granted in t-1, t and t+1 can still arrive. That is three
cycles of grants.

.. code-block:: none

   entries   3 cycles x 1 request per bank a cycle        =  3 per bank
   slots     3 cycles x 4 requests per tile a cycle       = 12 per tile

Of the 48 slots, 36 then hold waiters. Reads need no reserve, because a read
is a bit in its own entry. A register stage on the broadcast or on the flags
would add one cycle, and with it 1 entry and 4 slots, so neither takes one.

Response store credits
~~~~~~~~~~~~~~~~~~~~~~

The ingress holds ``STORE_DEPTH`` = 4 credits for each tile. A response with
one waiter takes a credit when it is dispatched in response cycle 1. Its store
entry is released, with its ``dsp_credit``, only once its walk is done and none
of its waiters is still queued, because the response crossbar reads the data
from the store at its grant. For one waiter the ingress can spend that credit
again 8 cycles after the dispatch, later while the port queue waits, so four
credits carry four responses every eight cycles, and one tile alone takes one
one-waiter response every second cycle. Since a tile offers a read at most
every second cycle anyway, the engine takes one response a cycle once the responses spread over at least two
tiles. Responses with more waiters hold their entry longer, and then the
tile's walk of one waiter a cycle is the limit.

Port queues and output stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A waiter pushed into a tile's port queue in cycle t is counted by the response
crossbar in t+1, granted in t+1 and popped in t+2, and a push may go into the
word that is popped in the same cycle. A word is therefore reused every two
cycles, and with a spare stage on the push every three. ``QUEUE_DEPTH`` = 3
covers the longer loop, so a tile can feed one port every cycle either way.

Each port's output stage gives its credits to the response crossbar. A grant in
cycle 4 spends one, the waiter is in the output stage at the end of cycle 6 and
on the pins in cycle 7, and a delivery in cycle 7 returns the credit for the
grant of cycle 8.

.. code-block:: none

   grant 4 -> credit used again in 8      loop 4 cycles, OUT_DEPTH = 4
   with a spare stage on the port chain   loop 5 cycles, needs OUT_DEPTH = 5

A spare stage on the push does not touch this loop. If the spare stage is put
on the port chain instead, ``OUT_DEPTH`` must rise to 5, because otherwise one
port receives four waiters in five cycles.

Router link credits
~~~~~~~~~~~~~~~~~~~

The engine's own part of each credit loop is two cycles. A response on the
pins in cycle 0 leaves the ingress in cycle 1 when it passes straight through,
and its credit pulse is on ``rtr_rsp_credit`` in cycle 2. A read credit pulse on
``rtr_req_credit`` in cycle c is registered at the edge, granted in c+1, and the
read is on the pins in c+2. We count the router's part from the pin at which
it sees the pulse or the read to the pin at which we see its answer.

.. code-block:: none

   responses   8 credits >= 2 + router turnaround    ->  turnaround <= 6 cycles
   reads       credits   >= 2 + router return time   ->  return in 4 needs 6

The 8 response credits match the 8-entry response buffer, so the buffer can
never overflow, and they sustain one response a cycle while the router sends a
response within 6 cycles of the credit pulse. For one read a cycle the router
must grant at least its credit return time plus 2 read credits, and the engine
can hold up to 63.

Full-throughput router latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We take the router latency L as the cycles from ``rtr_req_valid`` of a read on
the pins to ``rtr_rsp_valid`` of its response on the pins. In the virus pattern
each of four hot banks receives one request a cycle and allocates once every 4
cycles. A hot bank grants only while four entries are free (the reserve of 3
and the request at hand), so it holds ``ENTRIES_PER_BANK`` - 4 pending
entries, and each entry is pending for about L + 6 cycles (allocated in request
cycle 3, read on the pins in cycle 6, closed in response cycle 2, free the
cycle after). By Little's law:

.. code-block:: none

   entries   (ENTRIES_PER_BANK - 4) >= (L + 6) / 4   ->  L <= 4 x ENTRIES_PER_BANK - 22
             ENTRIES_PER_BANK = 8                    ->  L <= 32 - 22 = 10 cycles
             ENTRIES_PER_BANK = 12                   ->  L <= 48 - 22 = 26 cycles
   slots     36 / (L + 10) >= 1 waiter a cycle       ->  L <= 26 cycles

At the chosen setting of 8, full throughput holds for a router latency of up
to 10 cycles; beyond it, the power-virus rate falls as entries run out. The
throughput goals are measured at a router latency of 26 cycles, where 8
entries fall short of four requests a cycle. At the planned 12 both limits give 26 cycles, and above 12 the
waiter store sets the limit at 26.

Resets, quiet time and credit delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset must clear the core synchronizer (2 edges), the tile's own reset
register (1) and every gated register on its clearing edge (1), which is 4
``core_clk`` edges. On the fabric side it must pass the two-stage copy of the
core reset and return each handshake to idle (3 ``fab_clk`` edges, one more for
the unknown phase). The specified minimum adds margin to both. A fabric reset
needs the same on the other side.

.. code-block:: none

   core_rst_n   needs 4 core + 4 fab edges   minimum max(16 x 0.888, 5 x 2.5) = 14.2 ns
   fab_rst_n    needs 3 fab + 3 core edges   minimum max(5 x 2.5, 16 x 0.888) = 14.2 ns

At the nominal clocks both resets must therefore be held low for at least
14.2 ns (16 core cycles).

``CREDIT_DELAY`` = 32 cycles is twice the link's largest release skew of 16
cycles, so every initial credit pulse reaches a side that has left reset. The
8 initial response credits follow in cycles 32 to 39 after release.
``QUIET_CYCLES`` = 1,024 is longer than the router's maximum response
lifetime of 1,000 cycles from the read. Since a read sent before a reset is
also older by the reset itself (at least 16 cycles), every stale response
arrives inside the quiet time with at least 40 cycles to spare. The
configuration that the fabric side sends after the reset takes a few
``fab_clk`` cycles, well inside the quiet time.

IR drop budget
~~~~~~~~~~~~~~

The static drop at 1.25 times the virus power may be 3% of the supply on each
rail. Inside a tile and from the bumps to the tile's pins the drops add, so the
budget is split 1% to the tile and 2% to the top. Sign-off simulates the virus
vector's own power, and a static drop scales with the current.

.. list-table::
   :header-rows: 1

   * - level
     - at 1.25 times the virus power
     - at the virus power
     - at 0.70 V
   * - tile, from its M6 pins
     - 1.0%
     - 0.8%
     - 5.6 mV
   * - top, from the bumps to the tile pins
     - 2.0%
     - 1.6%
     - 11.2 mV
   * - engine
     - 3.0%
     - 2.4%
     - 16.8 mV

The drop is taken as a share of the supply of the corner at which power is
computed, as sign-off does. We assume that is the typical corner at 0.70 V. If
power is computed at SS instead, the same shares of 0.63 V are 5.0 and 10.1 mV.

Vt mix
~~~~~~

Synthesis maps to LVT, and SLVT is allowed where timing repair needs it. The
top's cloned clock gates are SLVT from the start (Clock, below). RVT cells are
loaded as well, but the dont-use list keeps them out of synthesis and every
repair. Only the threshold-voltage ECO on the routed database takes them, to
delay clock buffers for useful skew. SLVT cells may be at most 32% of the
cells at each level and in the engine as a whole. We count every standard-cell
instance of the final netlist except the physical-only cells (taps, fillers
and decaps). LVT is not restricted.

Layer use
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - power
     - pins
   * - tile
     - M1 to M6, none on M6 in the reserved band
     - M1 and M2 rails, M5 straps, M6 straps (the power pins) outside the band
     - M3 and M5 on the edge that faces the spine
   * - top
     - M1 to M7, none on M6 in the reserved bands
     - own M1 to M6 grid in the spine and strips, M7 straps, M8 and M9
     - M4 on the west and east edges, ``core_clk`` on M5 at the south edge

M8 and M9 carry power only. One third of the M6 tracks over each tile is
reserved for the chip's router buses that cross the engine (below).

Floorplan
---------

The engine is two rows of four tiles with the spine between them, so the data
flow is a straight line. Requests enter at the west and spread north and south
into the tiles, reads leave at the east, responses enter at the east, and
waiters leave at the west. Nothing crosses a channel between tiles.

.. list-table:: First placement (engine origin at its south-west corner)
   :header-rows: 1

   * - object
     - x (um)
     - y (um)
   * - west strip
     - 0 to 24
     - 0 to 196
   * - bottom row, R0, pin edge north
     - left edges at 24, 140, 256, 372
     - 2 to 73
   * - spine
     - 24 to 478
     - 73 to 123
   * - top row, MX, pin edge south
     - left edges at 24, 140, 256, 372
     - 123 to 194
   * - channels
     - 130 to 140, 246 to 256, 362 to 372
     - 2 to 194
   * - east strip
     - 478 to 502
     - 0 to 196

Both rows sit on the top's row grid, so the tile rails line up with the top's.
The channels carry no placement blockage, because the global placer counts
every blockage into the fixed area of each placement region. They hold power
straps, the clock trunk and the odd buffer.

Every tile pin, the clock pin included, is on the long edge that faces the
spine. That is 424 inputs and 428 outputs. On M5 alone, at a spacing of two
tracks, they would take 82 um of the 106 um edge, more than the M5 straps leave
free, so they are shared between M3 and M5. The clock pin is at the middle of
the edge.

The engine's pins are on M4. The west edge holds the core request and response
ports (640 pins) centred on the spine, and below them the AHB-Lite port (86),
``fab_clk``, the resets and the test pins (39). The east edge holds the router
ports (172) centred on the spine. ``core_clk`` enters at the middle of the
south edge (x = 251 um), on M5 at the foot of the middle channel.

Reserved M6 bands
~~~~~~~~~~~~~~~~~

Each row has one band: the outer third of the tile height, away from the
pins. In the bottom row that is the south third of each tile (y = 2 to 25.7 um
at the first-plan sizes) and in the top row the north third (y = 170.3 to
194 um). Each band is 23.7 um wide, which is 369 M6 tracks, 738 for the
engine.

The bands run the whole width of the engine, through the tiles, the channels
and both strips, and they are free of wires, straps and pins on M6 at both
levels. The tile blocks M6 over its band and its abstract shows the band open.
The top covers the band with M6 routing blockages over the full width, keeps
its own M6 straps out of it and puts no pin there. Vertical wires and straps
on M5 and M7 may cross a band, but no via lands on M6 inside it. The
floorplan check holds both levels to this.

Clock
~~~~~

``core_clk`` climbs the middle channel to the centre of the spine, about
100 um. It stays on M5 through the south band, because a change to M7 there
would put a via on M6, and may move to M7 above it, with a buffer just north of
the band and one at the spine. From there two branches spread east and west
along the spine, one for the tiles and one for the top's registers, and the
tree ends in the west and east strips. The two ends are equal in length from
the centre, so the west and east port registers arrive within the 30 ps that
we plan for.

The tile branch has one buffer for each column in the spine, and each tile's
clock pin gets a BUFx12f of its own (``RCE_TILE_PIN_BUFFER``), placed beside
the pin in the spine's first row off the tile. With one column buffer driving
both rows' pins directly, six of the eight pins saw 159 to 186 ps of clock
transition on the routed e26b, and those copies read hold 5 to 7 ps worse
than the tile alone. The register branch cuts the top's registers into
slices 80 um wide along the spine, each with a branch buffer at the centre of
its registers, and the stock tree builder builds only the local trees below
those buffers (clusters of at most 12 sinks within 30 um).

A latency balance follows at the slow corner. A leaf whose clock transition
exceeds 50 ps there first gives its sinks beyond 40 um of its driver a buffer
of their own. Every group of sinks on one net is then brought up to the
latest group with delay buffers in steps of about 25 ps, and each tile pin
counts with the internal latency of its timing view, midway between its
shortest and longest clock path, so the tiles' registers meet the top's. The
drivers of the tile pins are sized last for a finer match.

The top's 38 clock gates (the port word gates, the request crossbar's lane
gates, the response ingress's entry gates and the read arbiter's gate) each
clock 64 to 104 registers. Built as one gate with a tree below it, a gate's
clock pin arrives about 150 ps before the port registers that the input
budgets count from, and a port enable that reaches the gate through four cells
then misses its setup check. Before the tree is built, each gate is therefore
cloned once for every 12 of its registers, grouped by location, and each clone
drives its group directly, so its clock pin is only one gate delay ahead of
its registers. The clones share the gate's enable and test enable, so every
register sees the same gated clock as in the netlist. The test enable reaches
a gate and its clones through one buffer. The gates and clones are SLVT
(ICGx4), whose shorter enable setup and faster clock to output help the core
ports' word gates, whose enables come from the response ready inputs within
the 445 ps budget.

``fab_clk`` enters on the west edge and feeds only the AHB-Lite registers in
the west strip.

Bumps
~~~~~

Supply enters from a VDD and VSS bump array at 50 um pitch over the whole
engine. At the first-plan size the sites are at x = 25, 75, ..., 475 um and
y = 25, 75, 125, 175 um, 40 in all, with VDD and VSS alternating along every
row and column (20 of each). The bump grid does not repeat with the tile pitch
(116 um across and 121 um between rows), so every tile placement sees its own
pattern. The IR analysis feeds each net at its own bump sites on M9.

Power grid
----------

The tile grid is M1 and M2 rails at the row pitch, vertical M5 straps and
horizontal M6 straps, which are the tile's power pins. The M6 straps stay out
of the reserved band, and the M5 and M6 straps are kept clear of the bank
compare wiring where possible, because that wiring is what sets the tile's
utilization. The tile's own drop, from its M6 pins, must stay within 0.8% at
the virus power.

The top grid is M9 and M8 straps every 2.5 um, a VDD and VSS pair centred on
every bump column and row, and M7 straps down to the tiles' M6 pins and to the
M6 straps of the spine and strips. In the spine and strips the top has an M1
to M6 grid of its own. Its rows are tied up through M3 and M5 straps, so M4
has no straps and only the via landings under the M6 straps, and its M6 strap
pairs, every 8.64 um with one more along the spine's north edge, stay out of
the bands. The top's drop, from the bumps to the tile pins, must stay within
1.6% at the virus power. The floorplan document gives the strap widths and
pitches that the flow builds.

The power-virus vector is the ``+test=workload`` run of the bench. All four
ports send every cycle, one allocation and three merges a cycle into the same
bank in each of tiles 0 to 3, with every data bit of the responses toggling.
One run loads only four tile placements, so ``+test=workload_high`` puts the
hot banks in tiles 4 to 7. The IR analysis takes each placement's tile drop
from the run that loads it, adds the top's drop at that placement's pins, and
reports all eight placements and both rails against 3% at 1.25 times the
power, which is 2.4% at the run's power. A hot spot over the limit is cleared
in the grid or in the clock tree, never by lowering activity, and timing must
still close afterwards. Each one is kept in the run records with its drop
before and after.
