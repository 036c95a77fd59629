Integration notes
=================

The chip places one Massasauga-RCE engine at each of its sixteen router
endpoints. Each copy is the same hardened block, 536.544 x 210.060 um as
*Massasauga-RCE floorplan* derives it from the tile's synthesized area, with
its core interface on the west edge, its router interface on
the east edge and its clock at the middle of the south edge. The outline and
pin positions that the chip must use are those of the delivered abstract. The
signals and registers are specified in *Massasauga-RCE interface*.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge, layer
     - clock
     - input and output delay
   * - core request and response ports 0 to 3
     - west, M4, centred on the spine
     - ``core_clk``
     - 445 ps
   * - AHB-Lite slave
     - west, M4, below the core ports
     - ``fab_clk``
     - 1.1 ns
   * - router read and response ports
     - east, M4, centred on the spine
     - ``core_clk``
     - 355 ps
   * - ``fab_clk``, ``core_rst_n``, ``fab_rst_n``, test pins
     - west, M4
     -
     - resets are asynchronous
   * - ``core_clk``
     - south edge centre, M5
     -
     -

The delays are the share of the period that the chip takes outside the
engine. They count from the mean clock arrival at the engine's port
registers, and sign-off holds those registers within the port-skew limit of
that mean (5% of the period or 30 ps on ASAP7) at every corner, so the chip
can budget against the mean alone. The engine's hold checks assume a minimum
outside delay of 0 at these ports. Every output comes from a register, the ten
handshake outputs through an AND gate with the core reset synchronizer's
output, and no input reaches an output in the same cycle.

Rules for the cores
-------------------

The engine can deadlock if a core breaks either rule.

* A core accepts responses whether or not its own requests are being
  accepted.
* A core may hold ``core_rspN_ready`` low for any time but must raise it
  again. While it is low the other ports may slow or stop, and once it is high
  again every accepted request is answered, because the engine sends again
  each read whose response the router discarded. A core that is halted or in
  reset must first be fenced off by software through ``PORT_ENABLE``. Setting
  the enable again takes effect only once the port has no undelivered requests
  left, which ``CORE_STATUS`` shows.

Rules for the router endpoint
-----------------------------

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - credits held by each sender when it leaves reset
     - 0
   * - wait of each receiver, the router's included, after its own reset
       release before its first credit pulse
     - 32 cycles
   * - largest skew between the engine's and the router endpoint's release of
       the shared ``core_rst_n`` (the engine's release cycle is given in the
       interface, Router link)
     - 16 cycles
   * - longest time from a read to its response
     - 1,000 cycles, after which the response is discarded
   * - responses
     - exactly one for each read. A read that the engine sends again with the
       same tag, at least 1,025 cycles after the earlier one, is a new read
   * - read credits granted by the router
     - at most 63, and at least its credit return time plus 2 for one read a
       cycle
   * - router turnaround from a response credit pulse to a response on the
       engine's pins, for one response a cycle
     - at most 6 cycles
   * - response contents
     - ``rtr_rsp_tag`` of the read and bits 27 to 0 of its address in
       ``rtr_rsp_echo``
   * - response order
     - free, since each response is matched by its tag

After every release of ``core_rst_n`` the engine takes no requests for 1,024
cycles and drops every response that arrives in that time, so the router can
keep answering reads from before the reset.

Clocks, resets and scan
-----------------------

``core_clk`` runs at 1.125 GHz and ``fab_clk`` at 400 MHz, asynchronous to it.
Both clocks must run during every reset. Each reset is asserted
asynchronously and released synchronously inside the engine, and must be held
low for at least 16 ``core_clk`` cycles and 5 ``fab_clk`` cycles, 14.2 ns at
these clocks. The router endpoint shares ``core_rst_n``.

The engine has 17 scan chains on ``scan_in[16:0]`` and ``scan_out[16:0]``:
16 in the core domain and chain 16 in the fabric domain. Shift runs at
100 MHz on both clocks with ``scan_en`` high, and ``test_mode`` holds the
internal resets inactive during shift. The scan flops have only an inverted
output, so each chain inverts at every flop, and the pattern generator must be
given the chain order from the delivered netlist. In functional mode
``scan_en`` and ``test_mode`` are tied low.

Figures of release 1.0
----------------------

These are the figures of the release build full5 (``make signoff`` on a
clean clone of commit caf300c, runs/full5-clean-build.rst). The clock
latency is the mean arrival at the engine's registers from its clock pin,
midway between early and late, with the least and greatest register
(``make clock-report``); the chip's own tree must allow for it.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty assumed (setup, hold)
     - latency at SS
     - latency at FF
   * - ``core_clk``
     - 0.888 ns
     - 27 ps, 8 ps
     - 447.2 ps (421.5 to 461.9)
     - 276.0 ps (260.5 to 302.8)
   * - ``fab_clk``
     - 2.5 ns
     - 75 ps, 8 ps
     - 100.8 ps (96.0 to 105.1)
     - 60.5 ps (55.6 to 65.0)
   * - both, ``shift``
     - 10 ns
     - as in ``func``
     - as in ``func``
     - as in ``func``

Inside the engine, each tile's clock pin is reached at 208.3 to 211.0 ps at
SS with 16.5 ps of transition, and the tiles' registers sit within 5.2 ps
of the top's mean. The port registers are within 26.8 ps of their mean at
FF and 14.7 ps at SS (``core_clk``), 4.5 ps for ``fab_clk``, against the
30 ps that the budgets assume.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power on the workload, TT (sign-off)
     - 82.6 mW, of which the eight tiles 56.1 mW, the clock 5.1 mW and
       leakage 0.17 mW
   * - power at 1.25 times the virus, TT (``make ir-report``)
     - 89.4 mW with the hot banks in tiles 0 to 3, 89.0 mW with them in
       tiles 4 to 7 (the top's own cells 30.7 and 30.4 mW)
   * - static drop on the workload (sign-off's own run)
     - 1.01% of 0.70 V
   * - static drop at 1.25 times the virus, worst placement, tile and top
       added
     - 1.35% of the 3% that the chip allows each rail (VSS at tile 0: the
       tile's own 0.83% and the top's 0.52% under it); the top's own cells
       0.84% at most (doc/ir_report.rst)

Views handed over
-----------------

``make views`` collects the views of both levels from the routed databases
into ``build/views/rce_tile`` and ``build/views/rce_engine``. It depends on
the routed layouts, so from a clean checkout it runs the whole flow first.

.. list-table::
   :header-rows: 1

   * - view
     - files of the engine (the tile's are named alike)
     - contents
   * - GDS
     - ``rce_engine.gds``
     - the engine top with the tile's layout merged in, the top referencing
       the tile
   * - LEF abstract
     - ``rce_engine.lef``
     - the engine, with its signal pins as placed, its M9 supply pins and the
       reserved M6 bands open; the tile's abstract as the top reads it
   * - Liberty
     - ``rce_engine_slow.lib``, ``rce_engine_fast.lib``,
       ``rce_engine_typical.lib``
     - timing model at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V,
       25 C), written by ``make engine-model``
   * - netlist
     - ``rce_engine.v``
     - final Verilog, with the tile as its own module in ``rce_tile.v`` and
       the scan chains stitched
   * - SPEF
     - ``rce_engine.spef``
     - the flow's extraction of the routed level (ASAP7 has one RC set); the
       tile's serves all eight copies
   * - SDC
     - ``rce_engine_func.sdc``, ``rce_engine_shift.sdc``
     - each mode as sign-off reads it, resolved on the final layout
   * - IR report
     - (``make ir-report``)
     - static drop of both power-virus runs, all eight tile placements and
       both rails, at 1.25 times the virus power

The SDC files need no project Tcl, and their values are in ps and fF, as
their ``set_units`` line says. Each port budget counts from the mean clock
arrival at the level's registers, and the written file names the clock pin of
the register nearest that mean as the delay's reference pin. The pin belongs
to the delivered netlist, so the SDC must be read with that netlist.

The engine's abstract is written from the routed top. Every layer that the
layout uses becomes one obstruction over the whole die, except M6, which is
cut into strips between the bands. The step stops if the top's M6 blockages
do not hold a band from edge to edge, if an M6 shape of the layout (the top's
wires, grid and vias, or a tile copy's M6 pins and obstructions) lies in a
band, or if the written LEF has an M6 shape in a band, a routing layer up to
M9 that is not obstructed over the die less the bands, a supply pin off M9, a
signal pin off the die edge or a line that the step cannot read.

The measured figures (area, timing, power and drop) are those of the run
records, not of this page.

Timing model
------------

The engine's Liberty model is one cell, ``rce_engine``, at SS
(``rce_engine_slow.lib``), FF (``rce_engine_fast.lib``) and TT
(``rce_engine_typical.lib``). ``make engine-model`` writes it to
``build/views/rce_engine/`` from the routed engine's final database and SPEF
and the functional SDC. OpenSTA's ``write_timing_model`` writes each corner in
a session of its own, because with several corners loaded every model gets the
slow corner's clock-to-output. The SDC is read without the drivers of the
clocks and data inputs, since the model writer would add the clock driver to
every arc, and with the budgets counted from the clock edge at the pins.

.. list-table::
   :header-rows: 1

   * - pins
     - timing in the model
   * - data inputs
     - setup and hold against ``core_clk`` or ``fab_clk`` (the test pins
       against both), as tables over the input's own transition at 10, 20,
       40, 80, 160 and 320 ps, and a ``max_transition`` of 320 ps
   * - ``core_rst_n``, ``fab_rst_n``
     - one setup check against their clock, counted from the clock edge at
       the pin (below), as a table over the input's transition like the
       data inputs' checks
   * - outputs
     - clock to output from the latest arrival at the engine's registers,
       and beside each an early arc with ``min_delay_flag``; from
       ``test_mode`` to the ten handshake outputs an early combinational arc
       over the input's transition and the output's load (below)
   * - ``core_clk``, ``fab_clk``
     - the least and greatest insertion delay of the engine's tree
   * - ``VDD``, ``VSS``
     - none

``write_timing_model`` times the engine without its derates, so every figure
it writes is nominal. The arcs can stay that way, because the chip derates
them like those of any cell. The checks cannot, since a check is not derated
at the chip, while the engine's own timing takes the late input path against
the early clock for setup and the other way round for hold. With 5% on a
400 ps tree that is some 25 ps. The script therefore adds to each check the
difference between its input's slack without and with the SDC's derates, at
each transition of its table. It also mends five more things:

* The writer gives each clocked output arc as the arrival at the output's
  driving cell plus that cell's delay at the table's load, with the wire
  inside the level as the output pin's capacitance. That leaves out the
  wire's resistance and its share of the delay. Also, OpenSTA does not time
  a port again after a new ``set_load`` once its net has parasitics, so the
  writer's tables over the load are not the level's timing either. On
  full5's tile at SS the writer's arc to ``wtr_data[156]`` at 1.44 fF read
  347.9 ps, and the tile's own timing 360.1 ps. Every table of a clocked
  output arc is therefore measured by the script: at each load of the table
  it sets the load on every output, reads the parasitics again, and takes
  the latest and the earliest arrival from the clock edge at the pin, and
  the transition at the output. The output pins' capacitance becomes 0,
  since the measured arcs already hold the wire inside the level.
* Each clocked output arc is the latest arrival, so a hold check at the chip
  would start from the slowest register behind the output. The AHB read data
  has paths of some 340 and 880 ps at SS. Each output therefore gets an early
  arc from the earliest arrivals. ``min_delay_flag`` marks it for hold.
  OpenSTA ignores the flag and keeps only one of two arcs of the same pins
  and type, so the early arc also carries a constant ``sdf_cond`` to set it
  apart. OpenSTA then takes the earlier arc for hold and the later for setup.
* The writer folds a path from a data input to an output into the output's
  clocked arc, at the input transition at which it was written.
  ``test_mode`` reaches the ten handshake outputs through the reset gates,
  and the SDC times that path for hold only. On full13 the early arcs of
  those outputs were that path at a 10 ps edge, up to 20.7 ps earlier at SS
  than at the 120 ps of the model check. The clocked arcs are therefore
  measured from the engine's registers alone, and each timed path from a
  data input to an output becomes a combinational arc from that input, with
  tables over the input's transition and the output's load, counted from
  the input pin; a path timed for hold only gives an early arc alone. The
  chip adds the input's own arrival.
* The SDC bounds each raw reset from its pin to its synchronizer with
  ``set_max_delay -ignore_clock_latency``, but the writer counts the check
  from the clock at the synchronizer. That would give the chip the whole tree
  as slack, so the reset checks get the tree's latency back.
* The slew limit on every input, as in the tile's views.

The tile's views, which the engine's flow and sign-off read, are written by
the same script, one session a corner, from the routed tile. A view holds for
the clock transition at which it was written, since none of its tables runs
over the clock pin's transition. The engine's tree drives each tile clock pin
from a buffer of its own beside the pin, and the views are written at the
transition that this delivered on full5's routed engine: 16.4 ps at SS,
10.1 ps at FF and 12.1 ps at TT (``flow/tile/view_clock.mk``). The engine's
model step measures each copy's clock pin on the routed engine again and
stops if one lies more than 4 ps off the views' transition. Inside the
engine's model, each tile copy is timed by a model of the tile written at the
mean transition that the engine's tree delivers to the eight tile clock pins
at the same corner (``build/views/rce_engine/tile/``).

The chip must derate the cell delays of the model's instances like those of
any cell, but not their checks, give its own clock uncertainty, and keep the
transition at every input within 320 ps. The clock reaches the pins through
the chip's own tree, and the model's figures count from there. They hold for
a sharp clock edge at ``core_clk`` and ``fab_clk``, since no table runs over
the clock pin's transition.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make engine-model-check`` times every port of the engine twice at SS and FF
in the functional mode: once as the model in a wrapper with the engine's
ports, and once flat, with the engine's netlist and each tile copy's own
netlist and SPEF as in the flat timing. Both sessions read the functional SDC
as it stands before the clock tree, since the model has no registers to take a
mean clock arrival from. The check compares the setup and hold slack of every
port, the worst of rise and fall. Each difference must be within 5 ps, both
sessions must constrain the same figures, the model's library must be of the
corner, and the flat session must have linked eight copies with every net
annotated.

The judged figures are taken as the model is written, without drivers and
with 120 ps at every data input, midway between two points of the tables.
This leaves out what the Liberty format cannot show: a driver at the chip sees
an input's whole net as one capacitance at the pin. The check also prints the
figures with the SDC's drivers, for the record, but does not judge them.

The 5 ps is the sum of the following terms at SS. At FF each is smaller.

.. list-table::
   :header-rows: 1

   * - term
     - bound
   * - linear interpolation of a check at 120 ps between its points at 80 and
       160 ps, from the bend of each of the 1,890 tables (the table's slopes on
       either side of the segment)
     - 1.2 ps
   * - the eight tile copies take their clock between 214 and 268 ps of
       transition on the trial engine below, and the tile's model is written
       at the mean (241 ps). Its figures move by about 0.05 ps for each ps of
       clock transition (13 ps from 0 to 242 ps at FF). SS was not measured
       and is taken as twice that
     - 3 ps
   * - the top's buffers see each tile pin as one capacitance in the engine's
       model, and as a wire in the flat timing
     - 1 ps

A model of the other corner fails the check by more than 100 ps, and a model
written with the clock ports' driving cell by 15 to 17 ps at nearly every port
at SS.

On the release build full5 (commit caf300c) the check passed on the routed
engine, with 3,732 port figures at SS and FF and the largest difference
-2.1 ps (``fab_rst_n``, setup, FF). On b02's routed engine (run v02) the
figures with the SDC's drivers differed by up to 21.9 ps at ``scan_in[14]``
(hold, SS): the long scan input nets show as one capacitance at the pin in
the model. The chip must buffer such inputs near the engine's pins or allow
for the difference.

Router buses over the engine
----------------------------

The chip may route router buses west to east across the engine on M6 in two
bands, one over each row of tiles at the edge away from the spine. At the
present size the bands are at y = 2.700 to 28.492 um and y = 181.568 to
207.360 um from the engine's south-west corner, 403 tracks each and 806 in
all. The delivered
abstract gives the built positions. Inside a band the engine has no wires,
straps or pins on M6 over its whole width. Chip wires in a band must stay on
M6 inside the engine's outline, because M5 and M7 there belong to the engine.

Bump array
----------

Supply enters from a VDD and VSS bump array at 50 um pitch over the whole
engine, with the two nets alternating along every row and column. The
engine's power grid and its IR report assume bump sites centred on the die,
as many 50 um columns and rows as fit (44 sites on the present die, the first
at x = 18.272 um and y = 30.030 um from its south-west corner), landing on its M9
straps. The flow writes them to the sign-off configuration's bump table
(signoff/rce_engine.bumps.toml), and stops if the committed table no longer
matches the floorplan. Each copy of the engine must therefore sit on the chip's bump grid
at that offset, or its IR runs must be repeated with the chip's real sites.
