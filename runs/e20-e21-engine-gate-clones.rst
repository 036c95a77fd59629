Engine e20 and e21: clock gates cloned by location
=================================================

The last setup miss of e18c (-8.4 ps at SS at sign-off) was the core ports'
enables into the port word gates. Each of the top's 38 clock gates clocked
64 to 104 registers, and the tree builder hung each gate above a tree of its
own, two levels and about 100 ps at SS. The gate's clock pin then arrived
149 ps before the port registers that the 445 ps input budget counts from,
which left 222 ps for 230 ps of SLVT logic. No repair reaches that.

Fix
---

``gate_clones.tcl`` runs in the tree step ahead of the trunk
(``engine_cts.tcl``). For every gate on ``core_clk`` it splits the gated
registers into groups of at most 12 by bisection along the wider axis, and
gives each group its own ``ICGx4_ASAP7_75t_L`` at its centre, on the gate's
clock, enable and test enable. The clones' output nets are left out of the
tree builder's list, so each clone drives its registers directly, and the
latency balance delays the gate's branch as a whole. The test enable reaches
each gate's clones through one buffer, because the flow's repair cannot buffer
in front of a clock gate's pins (ODB-1211, RSZ-3006). For the same reason
the global-route stage takes the tree builder's dont_touch off the gates, so
that the repair may buffer their shared enables.

Sign-off's equivalence check passed on e18c's final netlist with each gate
cloned by hand (6 of 6 items), before the run.

e20 then took e14's placement through the new tree, global and detailed
routing (0 markers after 9 passes, 45 min at nine threads) and the
threshold-voltage ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - e18 / e18c
     - e20
   * - gates after cloning
     - 38
     - 283
   * - repair at global routing, SS (margin 25 ps)
     - -28.7 ps, TNS -663 ps
     - -11.9 ps, TNS -131 ps
   * - routed, flow extraction, SS
     - -24.2 ps at 51 endpoints
     - -13.1 ps at 9 endpoints
   * - after the threshold-voltage ECO
     - -5.3 ps (47 swaps)
     - +5.1 ps (26 swaps)
   * - sign-off setup, SS
     - -8.4 ps at 4 endpoints
     - +3.4 ps
   * - sign-off hold, FF
     - +1.0 ps
     - +2.3 ps

What e20 left open
------------------

Sign-off of e20 (commit 3a311ff) passed 26 checks and failed three:

- electrical: slew at tiles 0 and 4's ``dsp_tag[0]``, 370 and 342 ps at SS
  against the views' 320 ps. One ``BUFx24`` in the middle of the spine
  drives tile 1's pin beside it and the two others 128 um to the west. The
  second slew repair after global routing had already reported two misses
  left at the limit, since ``repair_design`` stops once the driver is at its
  largest size. The project's flat timing shows what the view hides: -52.8 ps
  from the response ingress's ``select_q[0]`` into tile 4's drain
  ``close_select``.
- structure: the scan reorder after the new tree put two lockup latches into
  chain 2 (``scan_lockup_2_0`` and ``_1``), which the configuration did not
  list. They are listed now.
- slack: met, so the pending row had to go.

``engine_grt_slew.tcl`` now looks at every block input after its repair and
splits the loads above 256 ps (80% of the limit) off behind a ``BUFx12f``
halfway between the driver and their centre. On e20's global route, with the
placement estimate, this takes the two pins from 332 and 307 ps to 116 and
114 ps.

e21
---

e21 is e20's tree routed again with that split (one net at the global
route's estimate).

.. list-table::
   :header-rows: 1

   * - figure
     - e20
     - e21
   * - block inputs split at global routing
     - none
     - one net (tiles 0 and 4's ``dsp_tag[0]``)
   * - slew misses at the limit after the second slew repair
     - 2
     - 0
   * - detailed route
     - 0 markers after 9 passes, 45 min
     - 0 markers after 8 passes, 61 min (loaded machine)
   * - routed, flow extraction, SS
     - -13.1 ps at 9 endpoints
     - -9.3 ps at 4 endpoints
   * - after the threshold-voltage ECO
     - +5.1 ps (26 swaps)
     - +3.7 ps (21 swaps), hold +1.3 ps
   * - sign-off setup, SS / hold, FF
     - +3.4 / +2.3 ps
     - +3.3 / +3.4 ps
   * - sign-off slew misses
     - 2 pins
     - none
   * - port skew; clock slew at TT
     - not recorded
     - 38.1 ps; 55.0 ps
   * - sign-off verdict
     - FAIL (26 passed; electrical, structure, stale pending row)
     - PASS (29 checks, commit 5e8b0ec)

The worst setup path of e21 at sign-off is still ``core_req1_valid`` into
port 1's skid word gate, now at +3.3 ps. The clock slew at the registers
rose from 43.9 ps (e18c) to 55.0 ps at TT, because a clone drives its 12
registers without a buffer. That is inside the 60 ps limit, but it is the
next margin to watch.

Own checks
----------

All on e21 with r13 (commit 5e8b0ec).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - ``make flat-timing``
     - fail
     - setup -10.9 ps at SS on 24 endpoints (TNS -123.8 ps), hold +11.5 ps
       at SS and +3.4 ps at FF; the top alone +3.2 ps
   * - ``make clock-report``
     - fail
     - one port register 38.2 ps from the mean at FF
       (``u_ahb_regs/u_config_handshake.dst_data[185]``), against 30 ps
   * - ``make ir-report``
     - pass
     - 36 of 36 within budget; the top's cells 0.59% at worst, the
       placements' sums 0.74% to 1.44% (the two lockup latches are not in
       the waveform)
   * - ``make scan-shift``
     - pass
     - 17 chains, 49,831 of 49,831 scan flops shifted through, the two
       lockup latches of chain 2 included; the tile's 4 chains, 5,524 flops
   * - ``make slvt-share``
     - pass
     - tile 16.8%, top 17.5%, engine 16.9%
   * - ``make utilization``
     - pass
     -

The flat setup misses run from the response ingress's ``select_q`` through
a ``BUFx24`` and 163 ps of wire into tile 4's input buffer, which then takes
98.6 ps, against some 25 ps at the slew that the view's setup figure was
written for. The pins pass the 320 ps slew limit, but the view carries one
setup figure for each input, so the top alone does not see the extra delay.
The threshold for the split at global routing (256 ps) is too loose for
that; the next step is a threshold near the views' own input slew for the
tiles' inputs, or views whose setup follows the input slew.

The flat check now takes the top's own reference registers for the port
budgets (commit 87f8cf1). With the mean over every register of the copies,
as before, e20's port-input hold read -2.7 ps flat against +8.6 ps for the
top alone; with the top's references both read +8.6 ps.

Not checked
-----------

- The clones' groups come from bisection alone, without a diameter limit.
  The clock slew at the registers stayed under sign-off's limit on both runs,
  but nothing holds a group to a size in um.
- The placement and the tree are still e14's placement with this tree, not
  a rebuild of the whole engine from the committed flow.
