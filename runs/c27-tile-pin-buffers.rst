c27: a buffer at each tile clock pin, judged after the tree
=============================================================

b02's engine (runs/b02-clean-build.rst) missed flat hold at FF by 5.1 ps
inside the tile copies while each level alone passed. The gap followed the
clock transition that the engine delivered at each tile's ``core_clk`` pin
(66 to 186 ps at SS on e26b). df2bc90 gives each tile clock pin a buffer of
its own beside it (``RCE_TILE_PIN_BUFFER`` in flow/engine/cts.mk). c27 is the
engine's tree stage of caf300c (the lockup-latch list added to 4368a9d's tree
stage and df2bc90's pin buffers, eight threads) on b02's placement, which
the same committed files make: the placement stamps of b02 matched, so only
the tree stage ran. The baseline is b02's own tree stage at 4368a9d, run
again on the same placement when ``make views`` restarted it.

Both were timed flat by ``make flat-timing PARASITICS=placement`` with the
engine's ``4_cts.odb`` (wires estimated from placement) and b02's routed tile
(its SPEF), in the functional mode at FF only. SS and the shift mode were
not run on either.

Figures
-------

From ``reports/.../4_clock_tree.rpt`` (the flow's own clock report) and the
flat-timing summary:

============================================  ===============  ===============
                                              b02 tree         c27 tree
============================================  ===============  ===============
worst clock slew at a register or tile pin    265.4 ps         55.8 ps
                                              (tile 5's pin)   (a port FIFO)
tile pin arrival at SS                        315.5 to 334.1   230.7 to 231.4
tile registers from the top's mean at SS      -8.2 to +10.4    -0.0 to +0.7
flat hold at FF, worst                        -9.8 ps          +3.7 ps
flat hold at FF, failing endpoints            842              0
hold inside the tile copies (flat, worst)     -7.2 ps          +3.7 ps
hold into the tiles from the top (flat)       -9.8 ps          clean
tile alone, hold at FF                        +3.7 ps          +3.7 ps
flat setup at FF, worst                       +133.0 ps        +157.1 ps
scan lockup latches inserted                  0                0
============================================  ===============  ===============

With the pin buffers, hold inside each tile copy equals the tile alone: the
copies see the clock edge that the tile's views assume. The worst path across
the boundary at FF is now a 33.1 ps hold from tile 0's drain into a core
port's FIFO. The tree stage wrote an empty lockup list, which is the copy
committed as signoff/rce_engine.lockups.toml.

What this does not show: routed parasitics, SS, the shift mode. The clean
build of caf300c (runs/full5-clean-build.rst) routes this tree.
