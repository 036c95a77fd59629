Massasauga-RCE floorplan
========================

The tile is hardened once and placed eight times, in two rows of four with the
top's spine between them. The flow computes every outline from what it
measures: the tile from its synthesized cell area, the engine from the tile's
abstract. The sizes, grids and pitches below are derived the way the flow
computes them, with the figures of the run that set them. The plan behind them
is in *Massasauga-RCE implementation plan* (Floorplan, Power grid).

The derivations below were first worked on a run with ``ENTRIES_PER_BANK`` =
12. The build now uses 8, with which the same scripts give a tile core of
111.456 x 74.520 um (die 112.320 x 75.600 um) at 51.9% of the cell area with
scan flops counted, and an engine die of 529.632 x 206.820 um (run records r04
and e03). The arithmetic is unchanged; only the inputs differ.
In the first run, the engine used the functional SDC with input delays added
on ``core_rst_n`` and ``fab_rst_n``; the flow's constraint check now accepts
those two as asynchronous inputs bounded by ``set_max_delay`` instead.

Grids
-----

Every tile copy sits on one placement grid, so that its rails and pins line up
with the top's.

.. list-table::
   :header-rows: 1

   * - grid
     - step
     - reason
   * - x
     - 0.432 um
     - least common multiple of the site (0.054 um), M3 (0.036 um) and M5
       (0.048 um), the layers of the tile's pins
   * - y
     - 0.54 um
     - two rows, so that a mirrored copy (MX) keeps its VSS rail at the
       bottom

Each outline is a whole number of grid steps, and the die has one grid step
of margin around the core, which keeps the outer rails and their vias inside
the die.

Tile
----

Outline
~~~~~~~

The tile is sized for 52% utilization of its synthesized cell area ``A``, at
3:2 (width to height), because the compare arrays are bound by their wiring.

.. code-block:: none

   core area    A / 0.52
   core height  sqrt(core area / 1.5), rounded up to 0.54 um
   core width   core area / core height, rounded up to 0.432 um
   die          core + 0.432 um on the west and east, + 0.54 um on the south and north

.. list-table:: Tile outline of the run
   :header-rows: 1

   * - item
     - value
   * - synthesized cell area ``A``
     - 4,893.3 um²
   * - core
     - 118.800 x 79.380 um
   * - die
     - 119.664 x 80.460 um
   * - utilization of the synthesized cells
     - 51.9%
   * - utilization at global placement (scan flops, buffers, taps)
     - 58.0%

That is 13 um wider and 9 um higher than the 106 x 71 um of the plan, because
the tile synthesizes to 35,400 cells rather than 25,000.

Reserved M6 band
~~~~~~~~~~~~~~~~

The band is the south third of the die, away from the pins, rounded up to
whole M6 tracks (0.064 um).

.. code-block:: none

   band   ceil(80.460 / 3 / 0.064) x 0.064 = 420 tracks = 26.880 um

The tile puts an M6 routing blockage over the band. Its abstract obstructs
every layer from M1 to M6 over the whole tile, so that the top's grid and
routes stay off it, except that the M6 obstruction starts at the top of the
band. The LEF therefore shows the band open, and the abstract step fails if
an M6 shape of the LEF lies in it. The timing views are written one corner to
a session.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
   * - M1, M2
     - rails on every row boundary
     - 0.018 um
     - 0.54 um per net
   * - M5
     - VDD and VSS pairs, 0.072 um apart
     - 0.12 um
     - 5.4 um
   * - M6
     - VDD and VSS pairs, 0.096 um apart, above the band only; the tile's
       supply pins
     - 0.288 um
     - 10.8 um

The M6 pairs are centred in the 53 um above the band, which gives five of
them. The M5 straps run the whole height, so the rows in the band reach the M6
pins through them. A pair takes 0.31 um of every 5.4 um on M5 (6% of the
tracks) and 0.67 um of every 10.8 um on M6, which leaves most of both layers
to the bank wiring.

Pins
~~~~

All 860 signal pins, the clock pin included, are on the north edge, on M3 and M5.
The flow groups the ports by bus (the port name without its bit index) and
gives each group a stretch of the edge in proportion to its pin count. West
to east, the groups follow the spine: first the buses that run west (room
flags, push and grant, events, the request broadcast), then ``core_clk`` at
the middle of the edge, then the port buses, reset, tile number and scan
pins, and last the buses that run east (dispatch, store credit, read grant
and read offer). A port that is in none of the groups stops the flow.

Engine
------

Outline
~~~~~~~

The spine is sized by its widest cross-section, 1,225 wires between columns 2
and 3 (*Massasauga-RCE implementation plan*, Spine), on M4 and on the M6
tracks left between the spine's strap pairs, at 70% of those tracks.

.. code-block:: none

   M4 tracks per um     1 / 0.048                   = 20.83
   M6 tracks per um     1 / 0.064 - 12.5 / 8.64     = 14.18
   spine                1,225 / (0.70 x 35.01)      = 50.0 um, rounded up to 50.22 um

.. list-table:: Engine outline of the run
   :header-rows: 1

   * - item
     - setting
     - on the grid
   * - west strip
     - 24 um
     - 24.192 um
   * - channel between tiles in a row
     - 10 um (12 um at most)
     - 10.368 um
   * - east strip
     - 24 um
     - 24.192 um
   * - margin at the north and south edges
     - 2 um
     - 2.16 um
   * - spine
     - from its wires
     - 50.22 um
   * - core
     - 24.192 + 4 x 119.664 + 3 x 10.368 + 24.192 wide,
       2 x 2.16 + 2 x 80.460 + 50.22 high
     - 558.144 x 215.460 um
   * - die
     - core with one grid step of margin
     - 559.008 x 216.540 um

Tile N sits in column N mod 4 and row N / 4. The bottom row is R0 with its pin
edge north, the top row MX with its pin edge south, so both rows face the
spine. Each channel carries a soft placement blockage over the height of its
row, which keeps the placer's cells out and leaves room for straps, the clock
trunk and the odd repair buffer. The spine itself is not blocked.

Reserved M6 bands
~~~~~~~~~~~~~~~~~

Each row's band is the outer third of its tiles: 26.880 um from the bottom of
the bottom row and 26.880 um down from the top of the top row. The top covers
both with M6 routing blockages from the west edge to the east edge. Its own M6
straps stay out of them, it puts no pin in their height on either side edge,
and no via lands on M6 inside them.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
   * - M1, M2
     - rails, in the spine, strips and channels
     - 0.018 um
     - 0.54 um per net
   * - M3
     - VDD and VSS pairs, 0.072 um apart, tying the rails up to M6
     - 0.09 um
     - 5.4 um
   * - M6
     - VDD and VSS pairs, 0.096 um apart, out of the bands
     - 0.288 um
     - 8.64 um
   * - M7
     - VDD and VSS pairs, 0.096 um apart, over the whole engine, down to the
       tiles' M6 pins and the top's M6 straps
     - 0.544 um
     - 10.8 um
   * - M8
     - VDD and VSS pair under every bump row, 2 um apart
     - 1.6 um
     - 50 um
   * - M9
     - VDD and VSS pair under every bump column, 2 um apart; the engine's
       supply pins
     - 1.6 um
     - 50 um

M4 has no straps, only the via landings between M3 and M6. The V6 arrays use a
cut pitch of 0.078 um and the V8 arrays 0.114 um, because pdngen's default
arrays break the kit's via spacing there.

Bumps
~~~~~

The bumps are on a 50 um square pitch centred on the die, with VDD and VSS
alternating along every row and column.

.. code-block:: none

   columns   int((559.008 - 25) / 50) + 1 = 11, from x = 29.504 um
   rows      int((216.540 - 25) / 50) + 1 =  4, from y = 33.270 um
   bumps     44, 22 VDD and 22 VSS

Each M8 and M9 pair is centred on its bump row or column, so every bump lies
over a strap of its own net. The flow finds, for each bump, the M9 strap of its
net under it and writes the feed points (layer, x, y) as a ``[power]`` table
that the engine's sign-off configuration can include
(``build/flow/engine/results/asap7/rce_engine/base/bumps.toml``). The file is
generated by every floorplan run, so it follows the die.

Pins
~~~~

The engine's signal pins are on M4. On the west edge, the core request and
response ports (640 pins) are centred on the spine, port 0 to the north and
each port's response bus below its request bus. Below them, and above the
bottom band, are the AHB-Lite port, ``fab_clk``, the resets and the test pins.
The router ports (172) are centred on the spine on the east edge.
``core_clk`` is on M5 at the foot of the middle channel. Pins are spread at no
more than 8 a micron.

Checks
------

The flow stops at the first of these that fails.

.. list-table::
   :header-rows: 1

   * - step
     - what stops the flow
   * - after synthesis, every mode's SDC
     - any warning while the SDC is read (a name that matches nothing only
       warns), and in the functional mode any finding of
       ``check_setup -verbose``: an unconstrained endpoint, a register with no
       clock, a port with no delay, a loop
   * - floorplan
     - a flop with no scan twin
   * - macro placement
     - a macro that is not fixed, lies outside the core or off the placement
       grid, has an orientation other than R0 or MX, overlaps another, faces
       away from the spine, or leaves a channel wider than 12 um
   * - power grid, global placement
     - a supply pin that is still unconnected after ``global_connect``, or a
       supply net that fails ``check_power_grid``
   * - scan stitching
     - a scan flop in no clock domain or in two, a missing scan port, or tile
       chains that do not share evenly over the chains
   * - global and detailed placement
     - an open scan pin, or any finding of ``check_setup -verbose`` on the
       placed netlist
   * - tile abstract
     - an M6 shape of the LEF inside the band

In shift mode ``check_setup`` is not run, because OpenSTA passes no edge
through an ICG cell whose test enable is held at 1, so every gated register
looks unclocked there, while sign-off times them.

Results of the run
------------------

Timing is at the slow corner with ideal clocks, the scan flops and clock gates
in place, 5% derates and the SDC's uncertainty. The flow's SDC leaves
``scan_en`` free, so its paths are timed as functional ones.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top of the engine
   * - synthesized cells, all
     - 35,398
     - 23,975 (and 8 tile copies)
   * - synthesized cells without buffers
     - 32,426
     - 22,553
   * - flops
     - 6,629, all scan
     - 5,557, of which 5,541 scan and 16 synchronizer flops
   * - instances at global placement
     - 37,260, of which 1,180 taps
     - 41,163, of which 8,628 taps
   * - instances after placement repair
     - 37,291
     - 41,331
   * - utilization at global placement
     - 58.0%
     - 11.0% of the core outside the tiles
   * - worst setup slack at global placement
     - -167.0 ps
     - -502.2 ps
   * - between registers
     - +15.3 ps
     - +406.0 ps
   * - worst setup slack after placement repair
     - -119.7 ps
     - -376.3 ps
   * - SLVT share after placement repair
     - 21.2%
     - 17.4%

The engine as placed is 8 x 37,291 + 41,331 = 339,659 instances, against the
214,000 of the plan.

The tile's worst path at global placement starts at ``wq_grant[0]`` with its
575 ps input delay and ends at ``u_drain/walk_position[47]`` after ten levels
of logic. Between registers the tile has 15.3 ps of slack, and its outputs
miss by 29.8 ps. The misses are therefore port budgets: the grant reaches
deep into the drain in the 313 ps that the budget leaves inside the tile.

The engine's worst path is ``scan_en`` into ``g_tile[7].u_tile``, whose
timing view asks for the enable about 120 ps after the clock edge because it
fans out to every scan flop of the tile. In sign-off's functional mode
``scan_en`` is held low, so this path is an artifact of the flow's SDC. The
worst functional path runs from the response ingress's edge register in the
east strip to the dispatch inputs of ``g_tile[0].u_tile`` at the west end of
the spine, and misses by 313.5 ps after placement repair.

The engine's top alone has 32,535 standard cells at global placement, 9,937
of them buffers, mostly on the scan enable and the long spine nets.
