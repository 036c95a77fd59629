# Massasauga-RCE

Massasauga-RCE is the remote-read combining engine at each router endpoint of
our graph-analytics accelerator. Four cores send word reads into it; reads to
an address that already has a read in flight are merged onto that address's
waiter list, so the router sees one read per address, and the response is
fanned out to every waiter. The engine is eight copies of one hardened
combining tile (`rce_tile`) under a shared top (`rce_engine`), in ASAP7 with
OpenROAD-flow-scripts, at a 1.125 GHz core clock.

![The routed engine, run full12](runs/engine_full12_routed.png)

*The routed engine of run full12 (commit ec9b51b): two rows of four tile
copies (in red, the top's M6 blockages over the reserved bands), the spine's
wires between them with the response ingress in its middle, the core ports at
the west end of the spine and the AHB-Lite registers in the west strip below
it, and the core clock pin at the south edge. Picture made by
`flow/scripts/layout_png.tcl`.*

**Status: not signed off.** The RTL now mends three defects: a slow response
port no longer loses requests (a read whose response the router discarded is
sent again), the ten handshake outputs are idle at every edge of a core
reset, and a read leaves two cycles after its credit
(`runs/lost-requests-reset-edges-read-credit.rst`). One `make signoff` of that
RTL (run full12, `runs/full12-clean-build.rst`) started on a clean clone of
479cf1c and was restarted twice at the engine, after committing the engine's
moved bumps and its new (empty) list of scan lockup latches (ec9b51b). It
ended with the layouts of both levels and both sign-off runs done; the views step failed (the engine's own timing model, FLW-1240), and of the own checks only scan-shift, flat-timing (fails), clock-report (passes) and the IR report had run when these records were written.

- `rce_tile`: `SIGNOFF FAIL`. Setup misses by 15.0 ps at SS on three enables
  of the response store's clock gates from `dsp_valid`, and the die is
  9,031.4 um2 against the 9,000 um2 goal (both in `signoff/pending`); every
  other check passes.
- `rce_engine`: `SIGNOFF FAIL`: setup misses by 10.9 ps at SS on one output path, from the core reset synchronizer's second stage in the west strip to `rtr_req_valid` at the east edge (the new reset gate); the record and levels checks fail because the figures changed and the tile does not pass; every other check passes, the routed engine has 0 markers.
- The throughput goals are now measured at a router latency of 26 cycles:
  2,284 requests, 570 reads and 570 responses per 1,000 cycles against 4,000,
  1,000 and 1,000. With 8 entries a bank the power-virus rate holds only to a
  router latency of 10 cycles; at 8 the engine gives 4,000, 1,000 and 1,000.
  The three misses are in `signoff/pending`.

Main carries one more tile change, not yet built to GDS: `dsp_valid` selects
the response store's data in the data path instead of enabling its clock
gates (trial t03, `runs/t03-store-gate-enable.rst`). At the end of global
routing it took the tile from -21.5 ps to +5.0 ps; it grows the die to
9,133 um2.

## Targets and the release build

Every figure below is from run full12 (`runs/full12-clean-build.rst`), unless
the row names another run.

| target (specification) | limit | measured | check |
|---|---|---|---|
| requests per 1,000 cycles, power-virus run, router latency 26 | at least 4,000 | **2,284 (open)**; 4,000 at router latency 8 | sign-off bench, both levels |
| reads per 1,000 cycles, router latency 26 | at least 1,000 | **570 (open)**; 1,000 at latency 8, and 1,000 with six credits returned in 4 cycles | sign-off bench |
| responses per 1,000 cycles, router latency 26 | at least 1,000 | **570 (open)**; 1,000 at latency 8 | sign-off bench |
| response data toggling in the power-virus runs | every data bit | all 64 bits between consecutive responses and deliveries | sign-off bench figures |
| router response to first waiter, no contention | at most 8 cycles | 7, on the RTL and the final netlists | sign-off bench and gatesim |
| back-to-back hits to one address | one a cycle | 1 | sign-off bench and gatesim |
| every accepted request answered, a port stalled 1,100 cycles | all | all, after 38 discarded responses sent again | sign-off bench (limits run) |
| handshake outputs idle at every edge of a core reset | all | all, at eight phases of the cycle | sign-off bench |
| RTL line and branch coverage | at least 90% | tile 100%, 100%; engine passes (figures in runs/signoff.csv) | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 control | tile 29 of 30, 17 of 20 control; engine passes | sign-off mutants |
| tile size | about 25,000 instances | 30,760 cells synthesized | sign-off |
| engine size | about 214,000 instances | see runs/full12-clean-build.rst | `make utilization`, sign-off |
| die area goals | tile at most 9,000 um2, engine at most 118,000 um2 | **tile 9,031.4 um2 (open)**; engine 114,965.5 um2 (541.728 x 212.220 um) | sign-off goals |
| setup slack at SS, 888 ps, both modes | at least 0 | **tile -15.0 ps at 3 endpoints (open)**; engine **-10.9 ps at one output (open)** | sign-off slack |
| hold slack, every corner, both modes | at least 0 | tile +1.8 ps; engine passes | sign-off slack |
| flat timing of the engine with its tile copies (own check) | setup and hold at least 0 | **fails (1 finding): the tile's own setup miss inside the copies** (setup -10.4 ps at SS inside the top alone, the reset gate path); hold +3.3 ps flat at FF | `make flat-timing` |
| port-register skew | 5% of the period (44.4 ps) | tile 27.6 ps; engine passes | sign-off clocks |
| port registers within 30 ps of their mean (own check) | 30 ps | passes at both levels | `make clock-report` |
| clock slew at every register clock pin, TT | at most 60 ps | tile 45.4 ps; engine passes | sign-off clocks |
| global route overflow | none | 0 at both levels | flow logs |
| DRC and LVS, routed | clean | router 0 markers at both levels; deck and LVS pass at both | sign-off drc, routing, lvs |
| static drop, sign-off's own run on the workload | tile 0.8%, engine 1.6% | tile 0.63%; engine passes | sign-off ir |
| static drop at 1.25 times the virus power (own check) | 3% per rail | running when these records were written (not judged) | `make ir-report` |
| SLVT share of cells | at most 32% | not run in full12 | `make slvt-share` |
| scan shift through every chain, final netlists (own check) | every scan flop | passes (17 engine and 4 tile chains) | `make scan-shift` |
| four-state reset check (own check) | no control output unknown after reset | passes | `make xcheck` |
| engine timing model against flat timing (own check) | within 5 ps | not run: the engine model step failed (FLW-1240) | `make engine-model-check` |
| power on the workload, TT | (reported) | tile 6.36 mW | sign-off power |

## Closed and open

The list below is from full7, before the mends, unless it names full12.


Closed since release 1.0 (full5), in full7:

- flat timing of the engine with its tile copies: the tile's views now take
  their output arcs from the tile's own timing, with the input checks'
  on-chip variation (v03); flat setup +4.7 ps at SS, hold +3.7 ps at FF;
- `scan_en` is timed at the shift clock, and the raw resets' reach is proven,
  by the flat-timing check;
- both levels signed off (`SIGNOFF PASS`) from one `make signoff` of one
  commit on a clean checkout, in 3 h 11 min;
- the scan lockup latches' allow row follows the layout (one latch in this
  tree), and the tree stage now deletes its database when the list differs;
- the hand-off views, the engine's abstract with both reserved M6 bands open,
  and the engine's timing model within 0.9 ps of flat timing, all on the
  routed engine.

Closed in release 1.0 and still so: hold across the hierarchy (a buffer
beside each tile's clock pin, `runs/c27-tile-pin-buffers.rst`), the IR report
at 1.25 times the virus power in every placement and the top
(`doc/ir_report.rst`), and the integration notes (`doc/integration.rst`).

Open:

- the own clock report: nine `core_clk` port registers (control registers
  of core ports 2 and 3) lie up to 40.6 ps after the mean clock arrival at
  FF. They hang below delay buffers of the tree's balance (`clk_delay_79` to
  `81`) on a long net whose loads see 72 to 102 ps of slew, so each buffer
  takes 27 to 29 ps at FF and 46 to 49 ps at SS against the 25 ps a buffer
  planned. Sign-off's port-skew limit of 44.4 ps holds; the project's 30 ps
  does not (`runs/full7-clean-build.rst`). Since 7cd6794 the balance splits
  every slow net of the register trees, not only leaves: on full7's
  placement, routed again (trial k01, `runs/k01-clock-inner-nets.rst`),
  every port register lies within 23.9 ps of the mean and the engine's clock
  report passes, with flat timing +5.1 ps setup and +3.6 ps hold. No clean
  build has run on it yet;
- `signoff run --release` passes for the tile on full7; the engine's was not
  run;
- `test_mode`'s paths are timed in no mode: the flow cuts their setup, and
  sign-off holds the pin constant in both modes. It is set before a test
  session and held through it (`doc/constraints.rst`, Test pins). Since
  14bd018 the flat-timing check times `scan_en` at the 10 ns shift clock
  (engine +7,262.7 ps setup, +17.8 ps hold on full5) and proves that each raw
  reset reaches only its synchronizer's clear pins, the reason for the reset
  bounds' hold cut;
- the engine's timing model with the SDC's drivers differs from flat timing
  by up to 20.9 ps at the long scan inputs (not judged; the chip must buffer
  them near the pins);
- the stock tree builder drops two clock gate clones' clock pins on every
  engine run; the flow reconnects them and stops if one stays open;
- the views' and own checks' make rules rebuild by date, not by content, and
  some flow message numbers are used by more than one script.

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the project's test command: runs `make ci` (sign-off's lock, design, bench, coverage and mutants checks at both levels, the four-state reset check, the tile through global placement, the floorplan and scan target check, and sign-off's early constraint checks of both levels) and ends with `N passed, N failed` |
| `make signoff` | rebuilds both levels to GDS, runs the sign-off command on both and every own check below, and ends with `N passed, N failed` |
| `make sim` | the bench's twelve runs in Verilator, logs in `build/sim/` |
| `make xcheck` | a short four-state Icarus run: no control output unknown after reset |
| `make scan-shift`, `gatesim` | shift through every scan chain of both levels' netlists; the latency run on the netlists |
| `make flat-timing`, `clock-report` | timing across the hierarchy (engine and tile netlists, each copy's SPEF, both modes, SS and FF); clock latency, skew, port-register skew and clock slew |
| `make slvt-share`, `utilization`, `ir-report` | SLVT share of cells, utilization, and the static drop of every tile placement and the top over both power-virus runs |
| `make ir-tables IR_RUN_NAME=...` | the IR report's tables for `doc/ir_report.rst` (`doc/ir_tables.rst`, generated by `checks/ir_tables.py`), naming the build that made them |
| `make lint` | Verilator lint of the RTL, with the two waivers of sim/lint_waivers.vlt and their reasons |
| `make model` | the Murphi models of the protocol and of the bank pipeline (needs the Debian package `rumur`; outside CI) |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-abstract` | the tile's flow, each stage saved under `build/flow/tile/`; views from the routed tile |
| `make engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-final` | the top's flow with the tile's views; the tree stage stops if its list of scan lockup latches differs from `signoff/rce_engine.lockups.toml` |
| `make tile-paths`, `engine-paths` | the functional paths of a placed level, by start point |
| `make engine-model`, `engine-model-check` | the engine's Liberty model at SS, FF and TT in `build/views/rce_engine/`; the model against flat timing, port by port |
| `make views` | the hand-off views of both levels from the routed layouts into `build/views/`: GDS, LEF, Liberty at SS, FF and TT, final netlist, SPEF and the SDC of each mode; the engine's LEF keeps the reserved M6 bands open |

`build/` is a scratch folder; every result is rebuilt from the committed files.
The make flow runs eight threads, and fourteen for each level's detailed
route, which runs alone in `make signoff` (the router wrote the same tile
database at 8 and 14 threads, run d14); the own checks run four. The runs in
`runs/runs.csv` name their own thread counts. `make signoff` took 3 h 11 min on a clean clone of 8e9c5a3 (run full7); full12 was restarted twice and is not timed as one run. `.ci/run` took 20 minutes on a clean clone of 4b2adad with an empty home folder (`9 passed, 0 failed`).

## Tools the project needs

- `signoff`, the machine's sign-off command, which judges both levels. Only its
  `SIGNOFF PASS` counts as signed off. Its configurations are
  `signoff/rce_tile.toml` and `signoff/rce_engine.toml`; the locked limits are
  `signoff/*.limits.toml`.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator 5, Icarus Verilog, KLayout, and the ASAP7 kit in `$PDK_ROOT`.
- `rumur` (Debian) for `make model`.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the plan, interface, microarchitecture, floorplan, constraints, protocol models, verification plan, review table and integration notes (reStructuredText) |
| `rtl/` | the RTL: `common/` wrappers, `tile/` the tile, `top/` the top |
| `tb/` | the top-level testbench and its reference model |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow's configuration and Tcl hooks for both levels |
| `checks/` | the project's own checks (floorplan and scan targets, scan shift, gate and four-state simulation, flat timing, clock and port skew, SLVT share, utilization, IR drop) and the CI and sign-off drivers |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |
