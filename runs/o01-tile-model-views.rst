o01: the tile's corrected timing models as the engine's views
==============================================================

full5 (runs/full5-clean-build.rst) passes sign-off at both levels but misses
flat setup at SS by 5.3 ps on three paths into tile 7. The tile's views,
which the engine's flow and sign-off read, give each input's setup and hold
check without the tile's on-chip variation. The tile's timing model that
``timing_model.tcl`` writes for the engine's own model adds, at every input
transition of each check table, the difference between the input's slack
without and with the SDC's derates, and gives each output an early arc.

o01 is the trial of that change in the flow: the tile's abstract step writes
the LEF as before, then runs ``timing_model.tcl`` once a corner into the
tile's results folder, so that ``rce_tile_slow.lib``, ``_fast`` and
``_typical`` are the corrected models. The tile's layout is full5's; the
engine is rebuilt from synthesis on the new views, at the flow's thread
counts, in a worktree of 3c1ffcc with that change to flow/flow.mk (not
committed).

The model sessions printed for each corner ``1678 input checks corrected for
on-chip variation`` and ``early arcs beside 427 clocked output arcs``.

The engine's global route ended with its repair at -6.8 ps (full5: -3.3 ps),
the worst endpoint in a core port's skid buffer, not at a tile input. The
detailed route took eight passes to 0 markers (20,897 after the first), and
the ECO went from -21.7 ps to +5.0 ps at SS, hold +5.2 ps (24 of 135 swaps
kept).

Results
-------

Sign-off was run with ``--only parasitics,slack,clocks,electrical`` (four
threads, its own output folder), and flat timing in the functional mode
only (``make flat-timing REPORT_MODES=func``). The shift mode, the rest of
sign-off and the other own checks were not run.

.. list-table::
   :header-rows: 1

   * - figure
     - full5 (the tile's views)
     - o01 (the tile's corrected models)
   * - sign-off slack check, setup at SS; hold
     - +5.6 ps; +3.3 ps
     - +5.0 ps; +3.4 ps
   * - flat setup at SS, worst (total, endpoints)
     - -5.3 ps (-15.0 ps, 3)
     - -4.5 ps (-5.5 ps, 3)
   * - flat setup into the tile copies, worst
     - -5.3 ps (tile 7)
     - +7.5 ps (tile 3)
   * - flat setup out of the tile copies, worst
     - +19.3 ps
     - -4.5 ps (tile 7's ``wtr_data[156]`` into ``g_port[2]``)
   * - flat hold at FF
     - +3.3 ps
     - +3.3 ps

The corrected input checks closed the paths into the tiles, as intended.
The miss moved to the tiles' outputs. For the worst of them the top alone
reads +5.0 ps with the corrected models, -19.0 ps with full5's views on the
same o01 layout, and -4.5 ps flat. The old views were 14.5 ps pessimistic on
this output and the new models are 9.5 ps optimistic, so the engine's repair
and ECO, which read the models, left it short. The early arcs are not the
cause: with every ``min_delay_flag`` arc taken out of the SS model, the top
alone still reads +5.0 ps. The two writers' late clock-to-output arcs differ
by some 24 ps, and why was not found in this session.

The SS arc from ``core_clk`` to ``wtr_data[156]`` at 1.44 fF, nominal:

.. list-table::
   :header-rows: 1

   * - Liberty
     - late arc
   * - full5's view (``abstract.tcl``)
     - 372.8 ps
   * - o01's view (``timing_model.tcl``, a sharp clock edge at the pin)
     - 343.4 ps (early arc 323.6 ps)
   * - the tile's model for the engine's model (the clock transition that
       the engine's tree delivers)
     - 348.2 ps (early arc 328.4 ps)

Flat timing corresponds to about 353 ps here. The clock edge at the pin
accounts for about 5 ps of the 9.5 ps. The other 4 ps, and why the
abstract's arcs are about 29 ps longer than the model's, were not traced.

o01 is not adopted. The change stays uncommitted. The next step is to find
which part of the model's clock-to-output arcs differs from flat timing
(the clock edge at the tile pin, the reference pin of the output budgets
that the abstract's session sets once the tree is built, or the derates),
and to judge a model by the engine-model check's way of comparing it with
flat timing, arc by arc, before the engine is built on it.
