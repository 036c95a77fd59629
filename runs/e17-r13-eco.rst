Repairs on the routed databases: tile r13, engine e17 and e18
=============================================================

This record covers the work on the last violations of both levels after
e16 and r10b: the tile views' input slew limit, two repairs on the routed
engine that route again (e17), the threshold-voltage ECO (r13 on the tile,
e18 on the engine), and the engine's second slew repair after global
routing (e18). Figures at SS are from sign-off unless the text says the
flow's own extraction.

Tile views without an input slew limit
--------------------------------------

The project's flat timing of e16 with r10b read -80.6 ps from the response
ingress's ``select_q[4]`` into tile 0's drain ``close_select``, while the top
alone, with the tile views, read -20.9 ps. The flat path shows the cause: one
``BUFx12f`` (``max_cap16395``) drives ``dsp_tag[1]`` of tiles 0, 1, 4 and 5
over some 460 um without a repeater, 93.4 fF, and the tile pin sees 815 ps of
slew after 272 ps of wire delay; the tile's input buffer then takes 115 ps.
``write_timing_model`` writes each input's setup as one number, taken at
the slew of the SDC's driving cell, and gives the pin no ``max_transition``,
so neither the top's repair nor sign-off checked the slew there.

``abstract.tcl`` now puts on every input pin of each view the least
``max_transition`` of that corner's cell libraries (320 ps, the limit of the
tile's own input buffers), and stops if any input pin lacks it. With the
new views the top's timing of e16 finds 22 slew misses in place of 16: the
six new ones are ``dsp_tag[1]`` of tiles 0, 1, 4 and 5 (636 to 819 ps) and
``dsp_tag[0]`` of tiles 0 and 4 (417 and 419 ps). Every other tile input of
e16 stays at or under 252 ps.

Engine: a second routing of the whole design (e17)
---------------------------------------------------

``route_eco.tcl`` was given a way to keep the wires of the nets that the
repair leaves alone: their guides are set aside, so that the detailed router
routes only the changed nets, and a pin that the router then finds without
an access point (DRT-1231) has its net routed again as well. A tile trial
with 27 nets unrouted stopped on DRT-1231 at a kept net 8 um from the
nearest changed one, three times in a row (13 minutes a try); the router
rips up kept neighbours where they collide with a new wire. With every net
that has a pin within 12 um of a changed cell routed again (17,553 of 37,389
nets on e16), the first pass had 335,229 markers at 20%, and the trial was
stopped.

e17 then took e16's routed database through the repair with every signal
net routed again from its guides (eight threads, e16 had nine):

.. list-table::
   :header-rows: 1

   * - e16, flow extraction
     - setup (SS)
     - hold
     - slew pins
   * - before the repair
     - -21.3 ps at 25 endpoints, TNS -186 ps
     - +0.7 ps
     - 29
   * - after it, routed again (0 markers)
     - -23.4 ps at 47 endpoints, TNS -663 ps
     - +2.8 ps
     - 22

The repair buffered the four nets that its own estimate found over the
limit (five buffers), resized 146 cells and cloned two; the second route
made the reset paths from ``west_rst_n_q`` into the AHB configuration
handshake the worst. Neither flow uses the repair that routes again.

Tile: threshold-voltage ECO (r13)
---------------------------------

The kit's LVT, SLVT and RVT cells share one layout, so a swap between them
keeps every placement and wire. ``vt_eco.tcl`` works on the routed and
extracted database: for each endpoint below the margin it tries the
capturing register or clock gate and the LVT cells of its worst path in
SLVT, and the clock buffers above the capturing register (up to its clock
gate, two levels) in RVT, which delays that register's clock. A swap stays
only if the setup slack short of the margin, summed over the endpoints,
shrinks, the worst setup slack does not fall, hold stays at or above 3 ps
(or its start, if lower) and no slew or capacitance miss is added. RVT is
loaded at both levels and barred from every other stage by the dont-use
list.

The extraction runs in a session of its own (``extract_outside.tcl``):
OpenRCX orders the nets' wires before it extracts them, and the first r13,
whose ECO session extracted in place and wrote the database back, came out
with joined wire paths whose ends broke 5,000 corner-spacing rules at
sign-off's routing check, 17,000 deck markers in rules that stock blocks do
not break, and two M2 wires lost in the GDS. r10b's database, checked again
with the same sign-off release, passes routing.

r13 is r10b's routed database through the ECO (5 ps margin), then fill, the
final report, GDS and the three views. Its nets' wiring in the DEF is
identical to r10b's. The ECO tried 287 swaps and kept 19: ten registers and
three clock gates to SLVT (the bank 0, 1 and 2 address registers that
``req_bank`` and ``req_valid`` reach, ``walk_position[21]``,
``close_select[25]``, ``lane_order[9]``, the read offer gate and two waiter
link gates), and six buffers of the bank 0, 1 and 2 gated clocks to RVT,
which delay those banks' registers. In the flow's extraction setup went
from -7.5 ps at 9 endpoints to +4.0 ps, hold from 6.1 to 4.7 ps.

.. list-table::
   :header-rows: 1

   * - tile, sign-off
     - r10b (c2f8086)
     - r13 (aff2d35)
   * - setup, SS
     - -8.4 ps at 10 endpoints
     - +4.3 ps
   * - hold, FF
     - +6.1 ps
     - +4.7 ps
   * - port skew; clock slew at TT
     - 17.4 ps; 26.9 ps
     - 17.3 ps; 26.9 ps
   * - routing, DRC, LVS
     - pass
     - pass
   * - verdict
     - FAIL (slack)
     - SIGNOFF PASS, 27 checks

r12, a tile routed again from r10b's tree with the engine's settings after
global routing (capacitance scaled 1.2 times, every endpoint, a fifth of the
slew limit in reserve), reached 0 router markers in 1 h 58 at seven
threads; it was not extracted or signed off, since r13 closed without new
wires.

Engine: second slew repair and the threshold-voltage ECO (e18)
--------------------------------------------------------------

e16's final global route, timed again with the new tile views, already read
327 ps at ``clone25398/A`` on the west reset copy's net and 571 ps at tile
0's ``dsp_tag[1]``. The flow's slew repair after global routing runs before
its setup repair, and the setup repair's gate cloning hangs the clones'
inputs on nets that the slew repair has finished with. ``engine_grt_slew.tcl``
repairs slew and capacitance once more after the setup repair, with a fifth
of the limits in reserve, and routes the changed nets globally.

e18 is e14's tree through the global-route stage of f566d0d (tile views of
r13; 8 min 42), the detailed route at nine threads (0 markers, 44 minutes,
21.6 GB) and the fill stage with the threshold-voltage ECO. The second slew
repair found three nets inside its reserve and buffered them; none was over
the limit itself. In the flow's extraction of the routed database:

.. list-table::
   :header-rows: 1

   * - e18, flow extraction, SS
     - setup
     - hold
     - slew pins
   * - routed
     - -24.2 ps at 51 endpoints, TNS -300 ps
     - +0.2 ps
     - 0
   * - after the ECO (47 of 330 swaps kept)
     - -9.9 ps at 3 endpoints, TNS -15.4 ps
     - +0.2 ps
     - 0

The routed misses were the core ports' inputs: ``core_reqN_addr`` through
the hash into the skid buffers' ``tile_q``, and ``core_reqN_valid`` and
``core_rspN_ready`` into the skid and FIFO word gates' enables, up to
-24.2 ps. The ECO mended them with SLVT registers and gates and with RVT
buffers above the gates; one of those, the west leaf buffer
``clkbuf_leaf_1_clk_register_west_1_out``, also clocks the request
crossbar's lane 0 registers, and their path into tile 3's ``req_addr[36]``
went from -1.8 to -9.9 ps. The ECO now also tries the launching register's
clock buffers one flavour faster (``RCE_VT_LAUNCH``, the engine only).

The first version of the ECO found a hardened block's pins by an escaped
pattern, which misses bus pins such as ``g_tile[3].u_tile/req_addr[36]``, so
it never worked on a path into a tile; it now looks pins up by their exact
name. e18c is e18's routed database through the ECO of 7c9936c:

.. list-table::
   :header-rows: 1

   * - flow extraction, SS
     - setup
     - hold
     - swaps kept
   * - e18, routed
     - -24.2 ps at 51 endpoints
     - +0.2 ps
     -
   * - e18, ECO of aff2d35
     - -9.9 ps at 3 endpoints
     - +0.2 ps
     - 47 of 330
   * - e18c, ECO of 7c9936c
     - -5.3 ps at 1 endpoint
     - +0.2 ps
     - 47 of 494 (29 to SLVT, 18 clock buffers to RVT)

The last miss is ``core_req1_valid`` into port 1's skid word gate enable:
every cell on it is SLVT already, the gate itself too, and each skew swap
above the gate that helps it takes hold at FF below its start (+0.2 ps, down
to -4.4 ps) or makes the other port paths on the same buffer miss by more.
Mending it needs new cells (a stronger input buffer or a gate upsized),
which means routing again.

Sign-off of e18 (with the first ECO, not recorded) passed 26 checks, among
them routing, DRC (sign-off's sample of 238 windows), LVS, clocks, IR and
the crossings; the electrical and level checks failed only on their stale
pending rows (no slew miss is left, and the tile is signed off), the macro
check on the tile master's missing RVT obstructions, which
``macro_obstructions.tcl`` now adds, and setup was open at -9.9 ps.

Sign-off of e18c on 7c9936c (recorded): ``SIGNOFF OPEN``, 28 checks passed
and setup open.

.. list-table::
   :header-rows: 1

   * - engine, sign-off
     - e16 (2e97733)
     - e18c (7c9936c)
   * - setup, SS
     - -21.2 ps at 25 endpoints, -186 ps in all
     - -8.4 ps at 4 endpoints, -12.1 ps in all
   * - hold, FF
     - +3.2 ps
     - +1.0 ps
   * - slew misses (SS)
     - 16 pins
     - none
   * - port skew; clock slew at TT
     - 38.0 ps; 46.3 ps
     - 36.0 ps; 43.9 ps
   * - static drop
     - 0.97%
     - 0.97%
   * - routing, DRC, LVS, level check
     - pass; level check open (tile not signed off)
     - pass

Sign-off reads e18c's worst path 3.1 ps worse than the flow's extraction
(-8.4 against -5.3 ps). The project's flat timing of e18c with r13 reads
setup -15.0 ps at SS, from the request crossbar's lane 0 ``addr_q[36]`` into
tile 3's bank 3 address register (the path that the ECO's skew swap on the
west leaf buffer delayed), and -6.8 ps from the response ingress into tile
0's drain (e16: -80.6 ps); and hold -4.9 ps at SS at seven endpoints inside
the top, which the top alone, with the tile views, reads at +3.1 ps.

Guards seen failing
-------------------

``macro_obstructions.tcl`` stopped with FLW-0984 on e18c's database given a
copy of r13's abstract with a second M1 obstruction added ("1 obstructions
on M1 in the database, 2 in ..."). ``extract_outside.tcl`` given RC rules
that do not exist stopped its caller (the extraction session crashed, and
``exec`` passed the crash on as an error).

The view's input-slew guard in ``abstract.tcl`` (FLW-0975) was later given a
bad view and did not fail. With an attribute put ahead of ``core_clk``'s
direction, that pin lost its limit and the guard counted 425 of 425 pins,
because it counted the input pins with the same pattern that placed the
limit. The step now reads every pin and bus group's own attributes, up to
the first nested group, places the limit after the direction wherever it
stands, and stops unless every input direction of the view lies in such a
header (FLW-0975) and every input pin then carries the limit (FLW-0971). On
r13's fast view it writes the same file as before (426 pins, compared byte
for byte), it places the limit on the altered ``core_clk``, and it stops
with FLW-0975 on a view with a stray input direction at cell level ("426
input pins and 12 input buses found for 439 input directions").

Own checks on e18c with r13 (7c9936c)
-------------------------------------

``make flat-timing`` (figures above) and ``make clock-report`` fail; the
clock report finds one ``core_clk`` and one ``fab_clk`` port register beyond
its own 30 ps of the mean (sign-off's limit is 44.4 ps, and its port skew
reads 36.0 ps). ``make ir-report`` passes (36 of 36 within budget; the top's
cells 0.61% at worst, the placements' sums 0.74% to 1.43%), ``make
scan-shift`` passes (17 chains, 49,831 scan flops, every one shifted), and
``make slvt-share`` (engine 17.0%) and ``make utilization`` pass.

Why the last engine miss is structural
--------------------------------------

In sign-off's report of e18c, ``core_req1_valid`` reaches port 1's skid word
gate enable through four SLVT cells in 230 ps (input buffer, wire buffer,
NAND2, NOR2). The port's input delay of 445 ps counts from the mean clock
arrival of the port registers (458 ps at SS), but the gate's clock pin hangs
on the west register tree above the leaves and its delay taps, and its clock
arrives at 309 ps, 149 ps earlier, even after the ECO took the leaf buffer
above it to RVT. The budget left is 888 - 445 - 149 - 27 (uncertainty) - 45
(the gate's setup) = 222 ps against 230 ps. The repair after global routing
reads the same class at -28.7 ps whatever its margin: a trial (e19) with a
45 ps margin ended its repair at -28.7 ps on port 3's FIFO word gate enable
(as e18 at 25 ps), and was stopped before routing. Closing it takes the
port gates' clock later in the tree (hung below the port registers' delay
taps, as useful skew at the tree, with the gated registers' own launch and
hold checked) or a change of the port logic, not another repair.
