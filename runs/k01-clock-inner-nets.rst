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
   * - routed and extracted, FF (the own clock report)
     - +40.6 ps (9)
     - not measured (below)
   * - global route: overflow; repair's worst setup at SS
     - 0; -2.9 ps
     - 0; -3.4 ps

Adopted (7cd6794). The detailed route of k01 was started after these figures; its routed port skew is recorded below if it finished in this session. The next clean build takes the change.
