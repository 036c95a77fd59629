k01: the balance's slew split on every net of the register trees
=================================================================

full7 (runs/full7-clean-build.rst) fails the own clock report: nine
``core_clk`` port registers of core ports 2 and 3 arrive up to 40.6 ps after
the mean at FF. They hang below the delay buffers ``clk_delay_79`` to ``81``
on an inner net of the west register tree,
``clknet_2_3__leaf_clk_register_west_0_out_regs``, whose loads see 62 to
72 ps of transition at SS after the tree (placement estimate) and 80 to
102 ps routed. The balance's split of slow nets looked only at leaf nets, so
this one stayed long, and each delay buffer on it took 46 to 49 ps at SS
against the 25 ps a buffer that the balance plans with.

The change (``engine_cts_balance.tcl``): the split applies to every net of a
clock's tree, leaves and inner nets alike, except the trunk's nets, which
carry the clock rule. Where a load sees more than 50 ps, the loads beyond
40 um from the driver get a BUFx12f of their own, as before.

k01 reran the engine's tree and global route from full7's placement (a copy
of full7's build folder, the ORFS steps at the flow's thread counts). The
split took 7 nets (full7: 5), the balance put 49 single-buffer chains at its
last level (full7: 43), and the scan reorder put the same one lockup latch
(``scan_lockup_12_0``) into chain 12.

Port registers against the mean arrival of the engine's ``core_clk``
registers, worst offset (registers beyond 30 ps), the same session on both
databases (``estimate_parasitics -global_routing`` after global routing):

.. list-table::
   :header-rows: 1

   * - stage, corner
     - full7
     - k01
   * - after the tree (placement estimate), FF
     - +20.5 ps (0)
     - -16.7 ps (0)
   * - after global routing, FF
     - +36.4 ps (9)
     - +21.3 ps (0)
   * - after global routing, SS
     - +32.6 ps (2)
     - -21.7 ps (0)
   * - routed and extracted, SS; FF (the own clock report)
     - +34.7 ps (2); +40.6 ps (9)
     - 23.9 ps (0); 20.1 ps (0)
   * - global route: overflow; repair's worst setup at SS
     - 0; -2.9 ps
     - 0; -3.4 ps

Adopted (7cd6794).

k01 then went on through the detailed route (seven passes, 21,374 markers
after the first, 0 at the end, 2,435 s at 14 threads beside CI), the
threshold-voltage ECO (setup -19.1 ps at 12 endpoints to +5.4 ps, hold
+3.6 ps, in the flow's timing with the tile's views) and the final stage.
``make clock-report REPORT_LEVELS=engine`` on its final database and SPEF
passes: the port registers lie within 23.9 ps of their mean at SS and
20.1 ps at FF, ``fab_clk`` within 5.8 ps; the largest register clock slew is
58.7 ps at SS (full7: 60.3 ps), and the clock latency at the registers
431.8 to 477.6 ps at SS (full7: 436.3 to 486.6 ps). Flat timing in the functional mode only
(``make flat-timing REPORT_MODES=func``) passes: setup +5.1 ps at SS (into
the tiles +18.2 ps, out of them +7.6 ps), hold +3.6 ps at FF. The shift mode,
sign-off and the other own checks were not run on k01.

The trial's scripts are 7cd6794's code with the comment above the split as
it stood before that commit. k01 is not a release build: the next clean
``make signoff`` on main takes the change.
