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
