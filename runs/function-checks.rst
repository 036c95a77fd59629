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
