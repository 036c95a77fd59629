t1 and t2: tile pin order and M5 straps
=======================================

b01 rebuilt the tile from a clean checkout and missed sign-off on setup
(-25.1 ps, ``req_valid`` into the lane select's bank address registers), hold
(-4.4 ps at two scan inputs) and static drop (1.08% against 0.8%); see
``runs/b01-clean-build.rst``. Both trials start from b01's synthesis, which
the flow repeats exactly, and run at the flow's eight threads.

t1: request controls beside the clock pin
-----------------------------------------

t1 moved ``req_bank``, ``req_bank_valid`` and ``req_valid`` from the west end
of the pin edge to the end of the west side, next to ``core_clk``, and took
b01's floorplan through global routing. The lane select's input paths were
gone from the misses, but the drain took their place: its gate enables sat at
x = 48 um, 47 um from ``dsp_valid``'s pin at x = 95 um.

.. code-block:: none

   t1, global route, sign-off's reference register (SS)
   21 endpoints  -29.3 ps  dsp_valid -> u_drain/g_store_data[*].u_gate.u_icg/ENA and others
    1 endpoint   -10.0 ps  req_bank_valid[*] -> u_lane_select/g_bank[*].u_gate.u_icg/ENA
   no endpoint from req_valid

t1 was stopped there.

t2: dispatch valid too, and wider M5 straps
-------------------------------------------

t2 also moved ``dsp_valid`` to the first place on the east side, next to
``core_clk``, and widened the M5 straps from 0.12 to 0.216 um (the kit's next
width), and ran from the floorplan to the views.

.. list-table::
   :header-rows: 1

   * - figure (flow, SS)
     - b01
     - t1
     - t2
   * - global placement, worst input / output slack
     - -15.6 / -21.6 ps
     - +1.1 / -13.7 ps
     - +9.0 / -53.6 ps
   * - after the clock tree
     - -23.8 ps
     - -24.5 ps
     - -17.1 ps
   * - end of global routing (repair aimed 15 ps past zero)
     - -19.3 ps
     - -39.6 ps
     - -6.2 ps, 2 endpoints
   * - detailed route
     - 0 markers, 32 min
     - not run
     - 0 markers, 33 min
   * - routed, flow's extraction
     - -28.4 ps, 103 endpoints
     -
     - -4.7 ps, 1 endpoint
   * - after the threshold-voltage ECO
     - -17.6 ps (122 of 430 swaps kept, 32 min)
     -
     - +6.5 ps (5 of 61 kept, 6 min)
   * - hold, flow's extraction
     - -4.4 ps
     -
     - -0.6 ps

t2's output figure at global placement (-53.6 ps) is before any buffering
and was gone after the repair at placement. From the floorplan to the views
it took 1 h 22 min (global route 27 min, detailed route 33 min, ECO 6 min),
against b01's 1 h 53 min from synthesis.

Sign-off of t2 (commit bdcd90d) passed every check but slack: one hold miss
at FF, -0.6 ps, from ``g_bank[0].u_bank/g_entry[1].generation_q[0]`` into
``entry_valid[2]``'s scan input. Setup passed at +7.4 ps, and the static drop
came to 0.72% (b01: 1.08%), so the wider M5 straps cleared both hot spots.

t3: hold swaps in the ECO
-------------------------

The threshold-voltage ECO now also takes every endpoint below its hold floor
(3 ps) and swaps the launching register one flavour slower, kept only if that
endpoint gains, the worst hold does not fall and setup's shortfall does not
grow. t3 ran t2's fill stage again with it (commit 1d166f7):

.. code-block:: none

   Hold: 1 endpoints below 3 ps
     hold g_bank[0].u_bank/g_entry[1].generation_q[0]  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
          slack -0.6 -> 7.2, worst hold 3.7
   Swaps kept: 6 of 62 tried
   after  setup worst 6.5 ps, 0 endpoints; hold worst 3.7 ps

Sign-off of t3 on commit 1d166f7: ``SIGNOFF PASS rce_tile: 27 passed``, run
with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r13
     - b01
     - t3
   * - setup, SS
     - +4.3 ps
     - -25.1 ps
     - +7.4 ps
   * - hold, FF
     - +4.7 ps
     - -4.4 ps
     - +3.7 ps
   * - static drop (limit 0.8%)
     - 0.71%
     - 1.08%
     - 0.72%
   * - port skew
     - 17.3 ps
     - not recorded
     - 20.3 ps
   * - clock slew at TT (limit 60 ps)
     - 26.9 ps
     - not recorded
     - 36.3 ps
   * - power
     - 7.04 mW
     - 7.19 mW
     - 7.01 mW
   * - die
     - 8,840.2 um2
     - 8,806.8 um2
     - 8,806.8 um2

What was not run
----------------

t3 was made by the flow's stages run one after another with the commands
that ``make`` gives them, from b01's synthesis, the floorplan onward; it is
not yet the result of one ``make signoff`` on a clean checkout. The tile's
detailed route at a fixed thread count has repeated exactly so far, so the
next clean build is expected to give the same tile, but that has not been
shown. No engine has been built on t3's views.
