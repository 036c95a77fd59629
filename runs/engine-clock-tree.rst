Engine clock tree: register slices and shorter leaves
=====================================================

The engine's clock tree was rebuilt on a copy of e09's placed database, with
the tree and the latency balance only (no setup or hold repair), and measured
at SS and TT from the placement estimate and again after a global route of
the whole design with the flow's settings (``engine_grt.tcl``, ten extra
iterations, pin access skipped in the later runs). The measure follows the
sign-off reading: the clock arrival at each register clock pin midway between
early and late, the port registers against the mean of the top's registers
(limit 44.4 ps at SS), and the slew at every register clock pin of both
clocks (limit 60 ps at TT).

Why routing made it worse
-------------------------

The stock builder was given every register of the top from one root at the
spine's centre. Registers lie along the whole 500 um of the spine, so its
upper nets ran 150 to 270 um with BUFx8 drivers. Their slew was already
100 to 180 ps at the placement estimate, and in the congested west strip the
global route detoured them: ``clknet_3_0_0_clk_register_root_out_regs``
(146 um, 13 loads) read 626 ps after the route, and the latest port
registers came 171 ps after the mean.

The leaves under the skid and queue word gates of the core ports run 70 to
110 um. Their slew is set by the wire, so it barely falls from SS to TT: on
e07's routed pins above 50 ps the typical corner read 0.88 of the slow one
(0.75 over all pins). The balance split a leaf only above 75 ps at SS, which
let 12 pins of e09's tree exceed 60 ps at TT before routing. In e07's routed
layout the leaves (4.7 mm) lay 40% on M2 and 37% on M3, at about twice the
resistance of the M5 that the estimate assumes. The clock layers themselves
were not the cause: the platform's ``MIN_CLK_ROUTING_LAYER`` of M4 is in the
database, and the trunk and branches of e09's route sit on M4 to M6.

.. code-block:: none

   e07 routed clock wire, 25.7 mm:  M2 18.8%  M3 29.1%  M4 29.7%  M5 16.4%  M6 4.7%  M7 1.3%
   worst e07 pins at TT:  u_read_arb/rd_grant[4] 94 ps (126 um net), g_port[0] g_fifo[1] words 79 ps (83 um, 60% on M3)

What changed
------------

- ``engine_cts.tcl`` cuts the top's registers into slices of 80 um along x
  (``RCE_REGISTER_ZONE_UM``). Each slice gets a BUFx12f at the centre of its
  registers, hung from one buffer for each half at the slices' mean position,
  and the stock builder builds only local trees below the slices.
- The trunk and every branch that the script builds (tile and register
  branches, and the clock port's net) get a rule of double width and
  spacing (``RCE_CLOCK_RULE``). The global route must keep that rule while it
  takes the others off. From e14 on the rule is double spacing only: the kit's
  deck forbids the double width on M4 to M7 (``runs/e14-e15-engine-route-eco.rst``).
- The stock builder clusters 12 sinks within 30 um and places buffers every
  60 um (``RCE_CLUSTER_SIZE``, ``RCE_CLUSTER_DIAMETER_UM``,
  ``RCE_BUFFER_DISTANCE_UM``), and makes no clock rule of its own.
- The balance splits a leaf of either clock, ``fab_clk`` included, where a
  pin sees more than 50 ps at SS, and gives the sinks beyond 40 um their own
  buffer (was 75 ps and 60 um, ``core_clk`` only).
- The clock report of the tree step gives the worst slew over both clocks.

Results
-------

Figures at SS and TT. Port registers are the 1,177 registers at the ports,
given as the spread around the top's mean and the number beyond 44.4 ps.
Slew is the largest at a register clock pin, with the number of pins over
60 ps.

.. list-table::
   :header-rows: 1

   * - tree
     - parasitics
     - insertion, SS
     - port registers, SS
     - port registers, TT
     - slew, SS
     - slew, TT
   * - e09's scripts (b0)
     - estimate
     - 506 ps
     - -24 to +13, 0
     - -26 to +21, 0
     - 76 ps, 13
     - 69 ps, 12
   * - e09's scripts (b0)
     - global route
     - 524 ps
     - -28 to +171, 10
     - -29 to +163, 16
     - 122 ps, 47
     - 114 ps, 40
   * - clustering and buffer spacing only (b1)
     - estimate
     - 485 ps
     - -16 to +19, 0
     - -13 to +16, 0
     - 82 ps, 4
     - 77 ps, 4
   * - register slices (z1)
     - estimate
     - 450 ps
     - -20 to +13, 0
     - -18 to +15, 0
     - 46 ps, 0
     - 40 ps, 0
   * - register slices (z1)
     - global route
     - 454 ps
     - -20 to +47, 3
     - -18 to +46, 3
     - 80 ps, 13
     - 77 ps, 11
   * - candidate (c1)
     - estimate
     - 421 ps
     - -13 to +21, 0
     - -11 to +16, 0
     - 46 ps, 0
     - 40 ps, 0
   * - candidate (c1)
     - global route
     - 440 ps
     - -23 to +46, 1
     - -20 to +48, 1
     - 75 ps, 12
     - 73 ps, 7

The b0 estimate reproduces e09's own tree report (mean 505.8 ps, west port
registers -24.2 to +13.3 ps). The candidate c1 is z1 with the trunk and branch
rule, the leaf split on both clocks and no rule from the stock builder. The
rule lowers the trunk's and branches' resistance in both the estimate and the
global route's parasitics, which took the insertion down by 29 ps and most of
the remaining misses with it. The global router disabled the rule on
``clk_register_west_out``, the west half's register branch, after nine extra
iterations (GRT-0273) and ran its iterations once more, so the route took
6.5 minutes in place of 4. Without the rule the leaf split changed nothing on
this placement (the same 98 delay buffers and figures as z1). The routes had
3,937 (b0), 3,969 (z1) and 3,854 (c1) overflows.

What is left
------------

The candidate does not meet either limit after the global route. Every pin
still over is in the west strip, where the route detours clock nets around
the congestion at x 40 to 80 um. The core ports' skid words under
``g_port[2].u_port/g_skid[0]`` read 73 ps at TT, and
``u_ahb_regs/u_config_handshake`` sits 46 ps after the mean at SS. Two
``fab_clk`` nets of the AHB registers read 210 and 330 ps at the inputs of
their buffers (not at register pins). Nets of 60 to 80 um there read 1.5 to 3
times their estimated slew after the route, so we do not expect the limits to
hold before the west strip routes with less overflow.

Run times, one to two threads: the tree 20 s, the balance and legalization
5.5 to 7.5 min (its tile trim takes half of that), a global route 17 min
with pin access on one thread and 4 to 6.5 min without it on two.

The scripts of this change were run once more through the tree and balance
(f2) and wrote the same database as c1, byte for byte, so c1's route stands
for them.

Not done: detailed routing and extraction of any candidate, so the effect of
M2 and M3 leaves on the final slew is only taken from e07. Setup and hold
after repair, hold at FF, and the offset of the tiles' registers from the
top's mean after the route (-14 ps at SS in c1, against -2 to +1 ps at the
estimate) were not examined. The clustering and buffer-spacing settings were
judged together (b1), not one at a time. e10's placement was not used.
