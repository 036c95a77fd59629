Integration notes
=================

The chip places one Massasauga-RCE engine at each of its sixteen router
endpoints. Each copy is the same hardened block, about 502 x 196 um in the
first plan, with its core interface on the west edge, its router interface on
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
outside delay of 0 at these ports. Every output comes straight from a
register, and no input reaches an output in the same cycle.

Rules for the cores
-------------------

The engine can deadlock if a core breaks either rule.

* A core accepts responses whether or not its own requests are being
  accepted.
* A core raises ``core_rspN_ready`` within a bounded time. A core that is
  halted or in reset must first be fenced off by software through
  ``PORT_ENABLE``. Setting the enable again takes effect only once the port
  has no undelivered requests left, which ``CORE_STATUS`` shows.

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
       the shared ``core_rst_n``
     - 16 cycles
   * - longest time from a read to its response
     - 1,000 cycles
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

Views handed over
-----------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the tile and the engine top, the top referencing the tile
   * - LEF abstract
     - the engine, with its pins, its M9 supply pins and the reserved M6
       bands shown open, and the tile for reference
   * - Liberty
     - timing model of the engine at SS (0.63 V, 100 C), FF (0.77 V, 0 C)
       and TT (0.70 V, 25 C)
   * - netlist
     - Verilog, hierarchical, with the tile as its own module and the scan
       chains stitched
   * - SPEF
     - each level (ASAP7 has one RC set)
   * - SDC
     - each level in ``func`` and ``shift`` mode
   * - IR report
     - static drop of both power-virus runs, all eight tile placements and
       both rails, at 1.25 times the virus power

``make`` builds every view from a clean checkout. The measured figures (area,
timing, power and drop) are those of the run records, not of this page.

Router buses over the engine
----------------------------

The chip may route router buses west to east across the engine on M6 in two
bands, one over each row of tiles at the edge away from the spine. At the
first-plan size the bands are at y = 2 to 25.7 um and y = 170.3 to 194 um from
the engine's south-west corner, 369 tracks each and 738 in all. The delivered
abstract gives the built positions. Inside a band the engine has no wires,
straps or pins on M6 over its whole width. Chip wires in a band must stay on
M6 inside the engine's outline, because M5 and M7 there belong to the engine.

Bump array
----------

Supply enters from a VDD and VSS bump array at 50 um pitch over the whole
engine, with the two nets alternating along every row and column. The
engine's power grid and its IR report assume bump sites centred on the die,
as many 50 um columns and rows as fit (44 sites on the present die, the first
at x = 16.6 um and y = 28.4 um from its south-west corner), landing on its M9
straps. The flow writes them to the sign-off configuration's bump table
(signoff/rce_engine.bumps.toml), and stops if the committed table no longer
matches the floorplan. Each copy of the engine must therefore sit on the chip's bump grid
at that offset, or its IR runs must be repeated with the chip's real sites.
