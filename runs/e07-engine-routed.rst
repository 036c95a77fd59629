Engine routed and signed off once (e07)
=======================================

The global route of e07 (commit 8e76394 with the settings of b5bdb62, tile
views of r08b) went on through detailed routing, fill, the final report and
the GDS, and the sign-off command then ran every check on it once. This is the
engine's first routed GDS. It is far from clean, and this record lists what
the run found.

.. image:: engine_e07_routed.png
   :width: 100%

*The routed engine of e07: the eight tile copies, the spine's wires between
the rows and the west and east strips. Picture made by
``flow/scripts/layout_png.tcl`` from ``6_final.odb`` of e07.*

Detailed route and finish
-------------------------

Detailed routing stopped after its second pass, as ``route.mk`` sets for the
first pass through the flow.

.. list-table::
   :header-rows: 1

   * - step (10 threads)
     - time
     - result
   * - detailed route, pin access and two passes
     - 44 min
     - 62,826 markers after the first pass, 33,894 after the second
   * - fill, final report with extraction, GDS merge
     - 7 min
     - 6_final.gds with the tile GDS of r08b

The top has 39,328 instances besides 8,288 taps and 135,862 fill and decap
cells: 15,958 repair buffers, 5,614 registers, 13,771 logic cells and 626
clock buffers, with the eight tile copies (35,399 instances each).

Where the overflow came from
----------------------------

Of the 1,483 overflows in the global route's report, 882 lie in the middle of
the spine (x 240 to 280 um), nearly all horizontal and on the response
crossbar's nets, and 362 along the spine's north edge (y 120 to 124 um), under
the pins of the top row. The response crossbar ORs the eight tiles' 85-bit
buses for each port. Synthesis balanced each OR into one tree, and the placer
put the trees in the middle of the spine, so all 2,720 bus wires ran to the
middle and back west. The next RTL change keeps one OR stage a column, so
that each stage sits by its column's tiles and the spine carries one bus a
port.

Sign-off run
------------

``signoff run signoff/rce_engine.toml -j 8 --record`` on a clean checkout of
4a038e2 with the configuration and pending rows of this commit, 41 minutes:
``SIGNOFF OPEN rce_engine: 21 passed; open: rtl, routing, drc, lvs, slack,
clocks, electrical, levels``. The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result on e07
   * - lock, design, bench, coverage, mutants, gatesim, size, structure,
       crossings, equiv, placement, macros, grid, power, corners,
       parasitics, sdc, constrained, exceptions, goals
     - pass
   * - ir
     - 1.00% (VDD) and 0.90% (VSS) at the tiles' pins, limit 1.6%, on the
       workload's power (86.6 mW)
   * - slack
     - setup -518 ps at SS (2,127 of 14,576 endpoints, -389 ns), output setup
       -460 ps, hold -96 ps at FF (1,301 endpoints, scan inputs)
   * - clocks
     - port-register skew 76 ps at SS against 44.4 ps, clock slew 94 ps at TT
       (52 pins)
   * - electrical
     - slew over the limit at 809 pins at SS (worst 1.04 ns), one pin over
       its capacitance
   * - routing
     - 37 of 41 rule items fail (M2 end-of-line 2,937, V3 cut spacing 1,493
       among them)
   * - drc
     - 6,122 markers in 20 rules, none on M8 or M9
   * - lvs
     - 893 shorts, VDD to VSS among them
   * - rtl
     - 1,335 registers unmatched between the final netlist and the RTL, and
       1,029 registers and 64 tile inputs behind them not proved; passes
       with the three register arrays below listed (--only rtl)
   * - levels
     - open while the tile's own sign-off is open

Setup after routing is twice as bad as after the tree (-246 ps), since the
run had no repair after global routing and the detours of an unconverged
route stretch the spine's wires. The worst path is still the core port's skid
read slot into the bank-request registers: the read slot drives the head
word's 2:1 mux through nine buffers (170 ps) and the hash (about 300 ps)
follows the mux. The next RTL change hashes both skid slots and selects the
result, which takes the hash out from behind the read slot.

Four settings of the configuration were wrong for a routed netlist and are
corrected here: the handshakes' request registers carry the name of the
``src_busy`` output in the netlist, the reset synchronizers' second stages
cross into the other domain as resets, bit 3 of each tile's ``rd_tag`` is a
tie (eight entries a bank) and has no clock in the tile's view, and the
tiles' scan inputs, tied low in the RTL, join the chains in the layout and
are held at zero for the equivalence check.

The rtl check paired registers by name, and Yosys maps three register arrays
as memories whose flops are named after words of several elements:
``u_counters.count[k][j]`` of the netlist is bit ``j % 32`` of
``count[4k + j/32]``, and likewise the increments (two a word) and the
response crossbar's queue counts (four a word). The wrong pairs then failed,
and the registers around them lost their partners. The three arrays are now
listed under ``[[retimed]]``, so that the check matches them by behaviour, and
an rtl-only run on e07 passes: 20,522 of 20,616 points proved, the other 94
(the hash's cone into the request crossbar and the ports' skid counts) on
20,000 random cycles without a difference.

The own IR report at 1.25 times the virus power reads more than sign-off's
drop does, because the virus draws more: 4.4% (VDD) and 4.8% (VSS) for the
top's cells on e07's tree database. An M6 pair along the spine's north edge
brings that to 2.9% and 3.5% on the same placement. The rest of the drop is
in the bumps' M9 straps (1.3%) and in the rails under a few buffers of
150 to 250 uW each. The pair goes into the next run.

Own checks on the routed netlists
---------------------------------

The project's own scripts ran on e07's final netlist and SPEF with the tile of
r08b, from a clean checkout (``make scan-shift slvt-share utilization
clock-report flat-timing``):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan-shift
     - SCAN PASS: 17 chains flushed, 6,310 shift cycles
   * - slvt-share
     - PASS: tile 16.0%, top 16.8%, engine 16.1% (at most 32%)
   * - utilization
     - PASS: report written; the top's cells take 15.2% of its core less the
       tile copies, and the engine counts 322,512 instances besides fill and
       taps
   * - clock-report
     - FAIL: 475 core-clock port registers more than 30 ps from the mean at
       SS (381 at FF); tree insertion 325 ps at SS
   * - flat-timing
     - FAIL: setup -539.1 ps at SS in the functional mode (3,630 endpoints),
       worst from the broadcast lane registers into tile 3's and tile 7's
       bank address registers; hold -108.3 ps at SS and -95.9 ps at FF; the
       shift mode meets setup

Flat timing reads the broadcast into the far tiles 21 ps worse than sign-off's
top with the tile's views (-539.1 against -517.9 ps), and hold in the top
34 ps worse at SS. In the functional mode the tiles' scan outputs reach the
top's scan_out ports against the output budget of the functional SDC
(-260 ps at FF); sign-off reads the same (-460 ps at SS). Those ports only
matter in the shift mode, which meets setup, and their functional budget is
to be looked at with the constraints.

Not done in this run: repair after global routing, more detailed-route
passes, and the engine's flat timing and own reports on the routed
netlist.
