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
routed result, sign-off's slack check and flat timing of o01 are not yet in
this record.
