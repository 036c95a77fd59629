Function checks on RTL
======================

Sign-off's lock, design, bench, coverage and mutants checks of
``signoff/rce_engine.toml`` on commit c36b8dd (the bench as it lands).

.. code-block:: none

   PASS  bench        16 of 16 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 368 s
   note: survivor 24 (all): rtl/tile/rce_read_select.sv:178: g_tile[4].u_tile.u_read_select.load
         inverted in 'load && bank_pick[b]', in the logic of ...g_bank_position[1].u_gate.enable
   note: survivor 28 (all): rtl/top/rce_ahb_regs.sv:183: u_ahb_regs.fab_rst_n stuck at 1 in
         'if (!fab_rst_n) begin', in the logic of u_ahb_regs.commit_seed
   figures: bench_requests_per_kcycle=4000 bench_reads_per_kcycle=1000
            bench_responses_per_kcycle=1000 bench_response_latency_cycles=7
            bench_hit_interval_cycles=1

Lines reached 99.5% and branches 99.4%. Of the random draw, 28 of 30 mutants
and 20 of 20 in control logic were caught. The two survivors still need
better tests: the read select's clock-gate enable of one bank's round-robin
position in tile 4 (a missed update of the round-robin pointer changes only the
order of reads, which the bench does not predict), and the reset of the
committed seeds, which a fabric reset shows only if the seeds differ from
their reset value when it happens. An earlier draw on ca35e96 left a third
survivor in the bank's old-tail select (bit 3), which needs a list whose tail
slot has that bit set at a hit.

Not run: gate simulation of the synthesized and final netlists, which needs
netlists that the flow does not yet write at both levels.

At the freeze (8bae836)
-----------------------

``signoff run signoff/rce_engine.toml --only lock,design,bench,coverage,gatesim,mutants``
on the frozen RTL:

.. code-block:: none

   PASS  bench        16 of 16 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 107 s
   OPEN  gatesim      12 of 13 items passed, 108 s   (no final netlist of the engine yet)
   PASS  mutants      2 of 2 items passed, 414 s
   note: survivor 28 (all): rtl/top/rce_ahb_regs.sv:183: u_ahb_regs.fab_rst_n stuck at 1
   note: survivor 29 (all): rtl/tile/rce_bank.sv:74: bit 3 of '{SLOT_BITS{match[e]}} & tail[e]' stuck at 0

Survivor 28 cannot be seen at the pins: it leaves the commit write to the
first seed enabled on the first fabric edge of a reset, and the
synchronizer's second reset edge writes the reset value back before anything
reads it. Survivor 29 is the bank's old-tail select bit 3, which needs a list
whose tail slot has that bit set at a hit; the bench does not yet build one.
The read-select survivor of the first draw is caught by the read-order check
of the ``limits`` run. The gate simulation of the synthesized netlists passes
every run at both levels; that of the tile's final netlist passes too
(``--only gatesim``, 24 of 24).

Mutants on ed2699b
------------------

Both levels' mutant checks on ed2699b, with the bench as it lands:

.. code-block:: none

   signoff run signoff/rce_tile.toml --only mutants -j 2
   PASS  mutants      2 of 2 items passed, 169 s
         all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
         control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   signoff run signoff/rce_engine.toml --only mutants -j 2
   PASS  mutants      2 of 2 items passed, 814 s
         all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
         control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   note: survivor 29 (all): rtl/top/rce_ahb_regs.sv:183: u_ahb_regs.fab_rst_n stuck at 1
         in 'if (!fab_rst_n) begin', in the logic of u_ahb_regs.commit_seed

The same tile draw on ed2699b's own bench had left one survivor, mutant 0:
``rtl/tile/rce_drain.sv:461: 'popped[p] && (popped_store[p] == STORE_BITS'(i))'
stuck at 0``, the pops of port 2 from response-store entry 2 in tile 0. With
one pop uncounted that entry is never released, and tile 0 keeps working on
three store entries. The power-virus runs give each tile one response every
fourth cycle, which three entries still carry, so nothing failed. The bench
now has a two-tile case in ``workload_high``: one-waiter misses, one a cycle,
into tile 0 and one other tile in turn, where each tile must take a response
every second cycle. The mutant's run now fails there:

.. code-block:: none

   FIGURE two_tile_responses_per_kcycle 750
   ERROR cycle 4208 time 3736704: misses into tiles 0 and 3: 329 requests, 325 reads
         and 300 responses in 400 cycles, below 380
   BENCH FAIL with 1 errors

.. list-table::
   :header-rows: 1

   * - level, draw
     - ed2699b's bench
     - with the two-tile case
   * - tile, all
     - 29 of 30 (survivor 0)
     - 30 of 30
   * - tile, control logic
     - 20 of 20
     - 20 of 20
   * - engine, all
     - not drawn
     - 29 of 30 (survivor 29)
   * - engine, control logic
     - not drawn
     - 20 of 20

A copy of the RTL with the pop term removed by hand, in tile 0 only, fails
``workload_high`` at 755 responses a kilocycle for every other tile from 1 to
7, and the RTL passes at 1,000. The mutant brings the two tiles to 3/8 of a
response a cycle each, and the router answers the tiles in turn, so the
engine falls to 0.75.

The engine's survivor 29 is the one that the freeze left as survivor 28: the
commit write to seed 1 stays enabled in the first fabric cycle of a reset. It
acts only when a reset starts in the data phase of a ``COMMIT`` write, the
next reset edge writes the reset value back, and the core side has stopped
capturing by then, so no stimulus at the pins shows it at the specified
clocks. The ``fab_reset`` run already sweeps a reset over that data phase.
All twelve runs pass with the two-tile case in place, in ``make sim`` and in
sign-off's bench check (``PASS  bench  16 of 16 items passed, 72 s``, with
``bench_two_tile_responses_per_kcycle=1000``). The case adds 862 cycles to
``workload_high`` (3,743 to 4,605). Not run: coverage and gate simulation
with this bench.
