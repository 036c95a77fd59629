t03: dsp_valid into the response store's data path
==================================================

full12's tile missed sign-off setup by 15.0 ps at SS on three paths, all from
``dsp_valid`` into the enables of the response store's clock gates
(``u_drain/g_store_data[*].u_gate``). Each gate's clock pin sits ahead of the
registers it clocks, while the input budget of 600 ps counts from their mean
arrival, and the enable's AO21 was placed far from the gate (13 fF, 76 ps of
transition at the enable, a setup time of 50 to 54 ps). The tree stage's gate
skew moved the gates 27 to 28 ps later, against enable slacks of -61 to
-88 ps, and the threshold-voltage ECO took the routed tile from -32.6 ps to
-12.6 ps.

t03 opens the store gates whenever their entry is free (a register) and lets
``dsp_valid`` select the new data in the registers' data path; the dispatch
registers (generation, echo, free entry) load on ``dsp_valid`` the same way,
with no gate. The registers take the same values on the same edges as before:
a store register loaded on ``(take and free) or reset`` and now, clocked on
``free or reset``, loads on ``take or reset``. The bench's twelve runs pass on
it. It ran on a worktree of 999b35f, tile only, at four threads and the
lowest priority beside full12's engine.

.. list-table::
   :header-rows: 1

   * - figure (flow, SS)
     - full12
     - t03
   * - synthesized cell area; die
     - 4,587.0 um2; 115.344 x 78.300 um (9,031.4 um2)
     - 4,645.9 um2; 116.640 x 78.300 um (9,132.9 um2)
   * - after the tree and its repair
     - -11.3 ps
     - -4.2 ps
   * - end of global routing (repair aimed 15 ps past zero)
     - -21.5 ps, ``dsp_valid`` into ``g_store_data[0]``'s gate
     - +5.0 ps, ``rd_grant`` into ``u_read_select/rd_addr[0]``
   * - global route overflow
     - 0
     - 0

t03 was stopped after global routing when the session's time ran out; its
detailed route, ECO and sign-off were not run. The change is on main for the
next clean build. The die grows by another 101 um2, further past the
tile's die-area goal of 9,000 um2 (``signoff/pending``).
