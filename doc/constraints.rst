Timing constraints
==================

The engine is timed at two levels, the tile (``rce_tile``) and the top
(``rce_engine``), each in two modes, ``func`` and ``shift``. Each level has one
SDC file for each mode and a shared file that both modes source, arranged by
clock and interface. The functional file is also the one that the flow reads.
All SDC values are in ps and fF, the units of the ASAP7 Liberty files.

.. list-table::
   :header-rows: 1

   * - file
     - level and mode
     - holds
   * - ``constraints/rce_tile.sdc``
     - tile, ``func`` (flow and sign-off)
     - clock, ``scan_en`` held low in sign-off and its setup cut in the
       flow, scan budgets
   * - ``constraints/rce_tile_shift.sdc``
     - tile, ``shift``
     - clock, ``scan_en`` held high, scan budgets
   * - ``constraints/rce_tile_common.sdc``
     - tile, both modes
     - uncertainty, derates, drivers, loads, port budgets
   * - ``constraints/rce_engine.sdc``
     - top, ``func`` (flow and sign-off)
     - clocks, test pins held low in sign-off and their setup cut in the
       flow, scan budgets
   * - ``constraints/rce_engine_shift.sdc``
     - top, ``shift``
     - clocks, test pins held high, scan budgets
   * - ``constraints/rce_engine_common.sdc``
     - top, both modes
     - uncertainty, derates, drivers, loads, port budgets, exceptions
   * - ``constraints/spine_estimate.tcl``
     -
     - the spine delay estimate behind the tile budgets (below)

A mode file sources its shared file from its own folder, so it can be read
from any working directory. The flow sources the functional file once before
the clock tree and again after it, with ``::clock_tree_built`` set to 1. The
engine's threshold-voltage ECO reads it a third time on the routed tree, so
that the ECO counts the budgets from the routed tree's mean arrival as
sign-off does. The tile's ECO keeps the SDC of its stage. Sign-off reads each
mode at each corner in a session of its own, with the clocks propagated, from
the project's root.

Clocks
------

The periods and uncertainties are the specification's (Clocks and modes). In
``shift`` both clocks run at 10 ns and keep their functional uncertainty.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 888 ps
     - 10,000 ps
     - 27 ps
     - 8 ps
   * - ``fab_clk`` (top only)
     - 2,500 ps
     - 10,000 ps
     - 75 ps
     - 8 ps

On-chip variation is a derate of 0.95 early and 1.05 late on cell and net
delays, for clock and data paths, in every mode. The clocks are created on
the ports of the same name. Nothing in the SDC sets a latency, an ideal
network or an annotated delay. The tree and the extracted parasitics give
those.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's own registers.
The shared files source the sign-off helper ``/opt/signoff/sdc.tcl`` and write
each delay against ``[at_mean_arrival CLOCK]``. Before the tree that is only
``-clock CLOCK``. Once the tree is built it adds a ``-reference_pin``, the
register clock pin nearest the mean at every corner, so the tree's insertion
delay of about 400 ps cancels and only skew is left. For flat timing of the
engine with its tile copies, the flat-timing script sets ``::port_reference``
to the reference registers that a session of the top alone chose, and the
engine's budgets count from those, because the flat mean would also take in
every register of the copies. The plan keeps every port register within 30 ps
of its mean (*Massasauga-RCE implementation plan*, Clocks and modes), and the
derivations below charge those 30 ps to each side.

Every ``-min`` is 0. We assume nothing about the fastest path outside, so each
level repairs its own hold at its ports.

Engine ports
~~~~~~~~~~~~

The ``-max`` values of the core, router and AHB-Lite ports are the
specification's (I/O). The driver and load of each port model what is
outside it. A load of 10 fF stands for 50 um of M4 (0.19 fF/um) to the first
outside repeater plus its input (0.5 fF). A load of 5 fF stands for about
25 um of wire and one flop input.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``-max`` in, out
     - driver
     - load
     - outside
   * - ``core_req*``, ``core_rsp*``
     - ``core_clk``
     - 445, 445 ps
     - BUFx4
     - 10 fF
     - The cores' crossbar is far away, so the route to it is repeated. Its
       last repeater drives our inputs, and its first one loads our outputs.
   * - ``rtr_*``
     - ``core_clk``
     - 355, 355 ps
     - BUFx4
     - 5 fF
     - The router endpoint sits against the east edge. Its link register
       drives through a mid-size buffer, and its input register is close.
   * - ``ahb_*``
     - ``fab_clk``
     - 1100, 1100 ps
     - BUFx2
     - 10 fF
     - The 400 MHz fabric is built from small cells, and its read-data mux
       is some way off.
   * - ``core_clk``, ``fab_clk``
     -
     -
     - BUFx8
     -
     - The chip's clock distribution ends in a strong buffer. Drive 8 is the
       most that sign-off allows.
   * - ``core_rst_n``, ``fab_rst_n``
     -
     - bounded, below
     - BUFx2
     -
     - The chip's reset controller.
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - 100 ps, flow only (hold only)
     - BUFx2
     -
     - The tester, through the chip's test logic.
   * - ``scan_in``, ``scan_out``
     - ``core_clk``, ``fab_clk`` for chain 16
     - 100 ps (``func``), 3,000 ps (``shift``)
     - BUFx2
     - 5 fF
     - The tester, through the chip's test logic.

All cells are the LVT flavour (``_ASAP7_75t_L``), which the flow loads first.
The timing views of both levels (the tile's views and the engine's model) are
written without the clock's driver, because ``write_timing_model`` adds that
cell's delay to every arc (about 25 ps). They are also written without the
input drivers, because the session sets each input's transition itself to
tabulate the input checks. A session that writes views sets
``::writing_views`` before it reads the SDC, and the clock and input ports then
get no driving cell.

The scan pins carry no data in ``func``, but OpenSTA still times the scan
input of an SDFH flop whatever ``scan_en`` holds, and ``scan_out`` comes from
a flop output. A budget of 100 ps keeps any stitching order legal, because the
far end of the spine is about 450 ps from the west edge. A false path would
leave the scan ports without a bound in ``func``, and they are the same pins
that carry the chains in ``shift``, so they keep an ordinary budget. The
tile's scan pins are constrained in ``func`` for the same reason, with the
budgets of the broadcast inputs and the result outputs (Tile ports, below),
because a chain element next to them can lie at the far end of the spine. In
``shift`` the tester gets 3 ns of the 10 ns cycle at each scan pin.

Spine delay
~~~~~~~~~~~

The tile's inputs come from registers at the top (the broadcast register and
the grant registers in the west strip, the dispatch and read-grant registers
in the east strip), and its outputs go to the top's crossbars, arbiter and
ingress. The farthest pin is about 450 um of spine away. We estimated the
delay with OpenROAD on a flop-to-flop chain at the slow corner (SS, LVT, 5%
late derate), with placement parasitics on one layer and repeaters inserted by
``repair_design`` and ``repair_timing``:

.. code-block:: none

   LAYER=M4 REPEATER=BUFx4f openroad -no_init -threads 4 -exit constraints/spine_estimate.tcl

.. list-table:: Arrival at the capture flop, from the launch clock edge
   :header-rows: 1

   * - distance
     - M4, BUFx4f
     - M6, BUFx4f
     - M4, BUFx12f
     - M6, BUFx12f
   * - 50 um
     - 113 ps
     - 108 ps
     - 113 ps
     - 108 ps
   * - 100 um
     - 175 ps
     - 162 ps
     - 175 ps
     - 162 ps
   * - 200 um
     - 256 ps
     - 229 ps
     - 240 ps
     - 212 ps
   * - 300 um
     - 344 ps
     - 302 ps
     - 280 ps
     - 273 ps
   * - 450 um
     - 476 ps
     - 410 ps
     - 394 ps
     - 362 ps

Beyond 100 um the wire costs 0.71 to 0.86 ps/um with mid-size repeaters and
0.57 to 0.63 ps/um with strong ones. The spine runs on M4 and M6 at about 70%
of the tracks, so we plan with mid-size repeaters: 450 ps from a top register
to the farthest tile pin (launch and first segment about 90 ps, then 0.8 ps/um),
and 360 ps of wire from a tile pin to the far strip.

Tile ports
~~~~~~~~~~

Each tile budget splits the 861 ps that are left of the core cycle after the
setup uncertainty. An input delay is what the top takes to reach the tile's
pin, and the rest is the tile's. An output delay is what the top needs after
the tile's pin. Inside the tile an input takes about 85 ps to its register
(port buffer, local wire, setup), and an output about 90 ps from its
register's clock (clock to output and the port buffer into 10 fF). Both sides
also carry 30 ps of skew. The logic figures are estimates of the units as
*Massasauga-RCE microarchitecture* (Tile ports, Top units) describes them, and
they are what the RTL on each side must stay within.

.. list-table:: Inputs
   :header-rows: 1

   * - ports
     - from
     - top needs
     - ``-max``
     - tile gets
     - tile needs
     - margin, top and tile
   * - ``req_*`` (broadcast)
     - west strip
     - 480 ps
     - 600 ps
     - 261 ps
     - 115 ps
     - 120, 146 ps
   * - ``dsp_*`` (dispatch), ``arv_*`` (arrival reports)
     - response ingress
     - 480 ps
     - 600 ps
     - 261 ps
     - 115 ps
     - 120, 146 ps
   * - ``rst_n``
     - core reset synchronizer, west
     - 480 ps
     - 600 ps
     - 261 ps
     - 115 ps
     - 120, 146 ps
   * - ``scan_in``
     - previous chain element
     - 480 ps
     - 600 ps
     - 261 ps
     - 115 ps
     - 120, 146 ps
   * - ``wq_grant``, ``rd_grant``
     - west and east strips
     - 480 ps
     - 575 ps
     - 286 ps
     - 215 ps (100 ps of queue pop or offer logic)
     - 95, 71 ps
   * - ``scan_en`` (flow only)
     - engine pin, 100 ps, and its tree
     - 500 ps
     - 575 ps
     - 286 ps
     - about 200 ps (the tree to every scan flop and clock gate)
     - 75, 86 ps
   * - ``tile_id``
     - tied at the top
     - nothing
     - 100 ps
     - 761 ps
     - the read tag
     -

.. list-table:: Outputs
   :header-rows: 1

   * - ports
     - to
     - top needs
     - ``-max``
     - tile gets
     - tile needs
     - margin, top and tile
   * - ``rd_valid``, ``rd_addr``, ``rd_tag``
     - read arbiter, east
     - 665 ps (240 ps of round robin and offer mux)
     - 700 ps
     - 161 ps
     - 120 ps
     - 35, 41 ps
   * - ``room_entry``, ``room_slot``
     - request arbitration, west
     - 605 ps (180 ps of arbitration)
     - 650 ps
     - 211 ps
     - 200 ps
     - 45, 11 ps
   * - ``wq_push``, ``dsp_credit``, ``ev_*``
     - response crossbar counts, ingress credits, counters
     - 525 ps (100 ps of count logic)
     - 650 ps
     - 211 ps
     - 200 ps
     - 125, 11 ps
   * - ``wtr_*``
     - AND-OR chain to the output stages, west
     - 515 ps (90 ps of chain and stage write)
     - 650 ps
     - 211 ps
     - 200 ps
     - 135, 11 ps
   * - ``scan_out``
     - next chain element
     - 425 ps
     - 650 ps
     - 211 ps
     - 200 ps
     - 225, 11 ps

The tile's output paths were first planned at 120 ps. The tile's detailed
placement (run r07, at the RTL of 34b3397) measured 196 ps from a status register in the middle of the
tile to its pin: 67 ps of clock to QN, the inverter behind the QN-only scan
flop, and about 100 um of wire with two buffers. Every output group whose top
side has room therefore gives the tile 50 ps more (``-max`` 650 ps). The read
offer keeps 700 ps, because its top side has only 35 ps to spare.

The top needs its launch, the spine and 30 ps of skew on an input, and the
spine (360 ps), its logic, 35 ps of setup and 30 ps of skew on an output. The
read offers are the tightest crossing on both sides. We plan with the whole
450 um, although the tile's pin order, which puts each bus at the end of the
pin edge towards its strip, shortens the farthest run to about 350 um (about
80 ps less). A path that needs more logic than its row allows must move logic
across the boundary, or take the spare register stage that the plan allows on
the push and the port chain.

The ``scan_en`` row is the budget that the tile's enable tree is planned to.
Sign-off checks neither its ``-max`` nor its ``-min``, because it holds
``scan_en`` constant in both modes, and the flow cuts its setup paths and
times only its ``-min`` of 0. The project's flat-timing check times both at
the shift clock (Test pins, below).

Every tile input is driven by a BUFx4, the top's last spine repeater, and
every output carries 10 fF, one spine segment to the top's first repeater or
chain gate. ``core_clk`` is driven by a BUFx8, the top tree's branch buffer.

``tile_id`` is tied at the top, a different value in each of the eight
copies of the one hardened tile. Case analysis would time one copy only, and
a false path would leave an input cut in every mode, which sign-off fails. We
time it as an ordinary input with a nominal budget of 100 ps, so that nothing
is unconstrained and no exception is needed, while the read tag is not timed as
if the tie could arrive late. At the top the tie cells give it no
path to check.

In ``shift`` the tile keeps these budgets, except the scan pins, which get
5,000 ps in and out. A chain can begin at an engine pin and enter a tile at
once, and 3,000 ps at the engine plus the spine fits that with room.

Test pins
---------

``scan_en`` and ``test_mode`` are 0 whenever the engine is in functional use
(*Massasauga-RCE interface*, Ports). Sign-off's ``func`` mode holds them there
by case analysis, and its ``shift`` mode holds both at 1, which opens every
clock gate and keeps the synchronized resets inactive. The flow reads the
functional file without the case analysis and cuts the setup paths that start
at both pins with ``set_false_path -setup``, while their hold stays timed.
Its repair then sees the scan paths and the enable's tree, the port buffers
are inserted on both pins, and hold is repaired on the chains in the same
pass that closes the functional paths, without spending area on the setup of
a pin that is static in functional use. The functional file applies the case
analysis only when ``SIGNOFF_MODE`` is set, which sign-off does in every
session, and the setup cut only when it is not set, which is the flow. At the
tile only ``scan_en`` exists.

Sign-off therefore times no path that starts at these pins, since ``shift``
holds both at 1 and no path starts at them there either. ``scan_en`` changes
at the tester's clock, between the shift and the capture cycles, so the
project's flat-timing check (``checks/flat_timing.tcl``) times it: each
``shift`` session, in the tile alone, the engine alone and flat, at SS and FF,
frees ``scan_en`` after its other figures, takes away the bounds between
``core_clk`` and ``fab_clk`` (in test both come from the tester's one shift
clock) and times every path from ``scan_en`` at the 10 ns shift period, setup
and hold. The check fails on a negative slack or when no path is found. In
the release build full7 (commit 8e9c5a3) flat timing read setup +5,587.8 ps
at SS (to a clock gate's enable in tile 7) and hold +31.9 ps at FF (to
``u_ahb_regs/u_config_handshake.dst_data[57]``), and the tile alone +7,342.6
and +18.1 ps. On full5's layout, with the bounds between the clocks left in, the paths from
``scan_en`` into the fabric domain read -234.1 ps at SS against the 888 ps
crossing bound, which is made for the functional crossings and not for a
pin that the tester drives with both clocks.

``test_mode`` is timed in no mode. It selects test for a whole test session:
it is set before the first shift and held through shift and capture, and it
does not change at the tester's clock. Freed like ``scan_en``, its paths
through the reset synchronizers' bypass into the fabric domain's
synchronous resets read -330.4 ps at SS against the crossing bound on
full5's layout. Its setup is a limit of this treatment, listed as open.

With ``scan_en`` held at 1, OpenSTA passes no rising edge through the kit's
clock gate, so a plain ``check_setup`` in ``shift`` lists the registers behind
the gates as unconstrained. Sign-off corrects the gate's Liberty arc and times
them, so the flow's own checks of the ``shift`` file must expect that list.

Exceptions
----------

The tile has only the ``scan_en`` exceptions of the first three rows. The top
has all of these, each with its reason in the file:

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - ``func``, sign-off only
     - functional use, above
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - ``shift``
     - shift, above
   * - ``set_false_path -setup`` from ``scan_en`` and ``test_mode``
     - ``func``, flow only
     - The pins are static in functional use, and sign-off holds them
       constant in both modes. Hold stays timed, so that the flow's repair
       still sees the scan paths. ``scan_en``'s setup and hold are timed at
       the shift clock by the flat-timing check (Test pins, above).
   * - ``set_max_delay -ignore_clock_latency 888`` and ``set_false_path -hold``
       from ``core_rst_n`` and ``fab_rst_n``
     - both
     - The raw resets are asserted asynchronously and reach only the clear
       pins of their reset synchronizers, which re-time the release. They
       have no input delay. The flat-timing check proves the reach on each
       build: in the engine alone (``func``, SS) every load of each raw
       reset, through buffers and inverters, must be the clear or set pin of
       an asynchronous flop inside one of its synchronizers (two flops of
       ``u_core_reset_sync`` and two of ``u_core_reset_sync_east`` for
       ``core_rst_n``, two of ``u_fab_reset_sync`` for ``fab_rst_n``). It
       was seen failing when given ``core_req0_valid``.
   * - ``set_max_delay -ignore_clock_latency 888`` and ``set_false_path -hold``
       from ``fab_clk`` to ``core_clk`` and back
     - both
     - Every path between the clocks ends in a two-stage synchronizer (the
       handshakes of ``rce_ahb_regs``, and each domain's copy of the other's
       reset) or in a register that a synchronized handshake loads later.

The handshake's receiving side takes a held word at least two receiving edges
after it first samples the request, so a bound of one receiving period would
do. One core period bounds both directions and keeps each request and its data
within a core cycle of each other. No clock groups or full false paths are
used, since those would remove the bound. In the flow the setup cut on the
test pins takes precedence over this bound, so their paths into the fabric
domain are not bounded there. Sign-off holds both pins constant, so no such
path exists in either of its modes.

Checking
--------

Sign-off's early check reads each mode as a whole run does and holds the
files to the limits:

.. code-block:: none

   signoff run signoff/rce_tile.toml --early NETLIST_OR_ODB
   signoff run signoff/rce_engine.toml --early NETLIST_OR_ODB

Both levels passed it (lock, sdc, constrained, exceptions) with the port
entries derived above, on netlists that Yosys synthesized from the RTL, with
the tile a black box at the top.

Both levels have since been timed against these budgets on routed layouts.
In the clean build b02 the tile passed sign-off whole (28 checks, with a
setup slack of 7.4 ps at SS and a hold slack of 3.7 ps at FF). The engine
passed the sdc, constrained, exceptions, clocks, crossings and slack checks
(setup 2.9 ps, hold 4.7 ps), and its verdict failed on the structure check
alone.
