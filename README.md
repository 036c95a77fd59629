# Massasauga-RCE

Massasauga-RCE is the remote-read combining engine at each router endpoint of
our graph-analytics accelerator. Four cores send word reads into it; reads to
an address that already has a read in flight are merged onto that address's
waiter list, so the router sees one read per address, and the response is
fanned out to every waiter. The engine is eight copies of one hardened
combining tile (`rce_tile`) under a shared top (`rce_engine`), in ASAP7 with
OpenROAD-flow-scripts, at a 1.125 GHz core clock.

![The routed engine, run full13](runs/engine_full13_routed.png)

*The routed engine of run full13 (commit 0d8c761): two rows of four tile
copies (in red, the top's M6 blockages over the reserved bands), the spine's
wires between them with the response ingress in its middle, the core ports at
the west end of the spine and the AHB-Lite registers in the west strip below
it, and the core clock pin at the south edge. Picture made by
`flow/scripts/layout_png.tcl`.*

**Status: not signed off.** The RTL mends three defects: a slow response
port no longer loses requests (a read whose response the router discarded is
sent again), the ten handshake outputs are idle at every edge of a core
reset, and a read leaves two cycles after its credit
(`runs/lost-requests-reset-edges-read-credit.rst`). The layout of record is
run full13 (`runs/full13-clean-build.rst`): one `make signoff` started on a
clean clone of b508065 and restarted twice at the engine, after committing
the engine's moved bumps (7785556) and its one scan lockup latch (0d8c761).

- `rce_tile`: `SIGNOFF FAIL`. Setup passes (+0.7 ps at SS). Hold misses by
  0.54 ps at FF, in both modes, at two scan inputs fed straight from the
  previous flop of their chain, and the die is 9,132.9 um2 against the
  9,000 um2 goal (all three in `signoff/pending`). The record check failed
  on the changed figures, which were then recorded from this layout, and
  the pending row of full12's setup miss, which no longer fails, has been
  removed. Every other check passes.
- `rce_engine`: `SIGNOFF FAIL`, from the levels check alone (the tile does
  not pass), besides the record check (figures recorded since) and the
  pending row of full12's output miss (removed). Slack passes: setup
  +5.5 ps at SS, hold +5.5 ps at FF. The reset gate of `rtr_req_valid` and
  `rtr_rsp_credit` now comes from a second synchronizer beside the router
  pins. The routed engine has 0 markers, and the views, with the engine's
  timing model, are written.
- The throughput goals are measured at a router latency of 26 cycles:
  2,284 requests, 570 reads and 570 responses per 1,000 cycles against 4,000,
  1,000 and 1,000. With 8 entries a bank the power-virus rate holds only to a
  router latency of 10 cycles; at 8 the engine gives 4,000, 1,000 and 1,000.
  The three misses are in `signoff/pending`.

Main carries one more tile change, not yet built into a `make signoff`:
the hold repair after global routing gives each scan input still inside the
hold margin a buffer of its own and repairs again (`flow/scripts/tile_hold.tcl`,
trial t04 in `runs/full13-clean-build.rst`: hold passes there, but 11 pins
exceed the slew limit).

## Targets and the release build

Every figure below is from run full13 (`runs/full13-clean-build.rst`), unless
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
| RTL line and branch coverage | at least 90% | tile 100%, 100%; engine 99.6%, 99.4% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 control | tile 29 of 30, 15 of 20 control; engine 29 of 30, 17 of 20 | sign-off mutants |
| tile size | about 25,000 instances | 31,336 cells synthesized, 35,837 placed | sign-off |
| engine size | about 214,000 instances | 321,625 placed instances (fill and taps aside; 791,206 with them): the top 34,929 and eight tiles of 35,837 | `make utilization`, sign-off |
| die area goals | tile at most 9,000 um2, engine at most 118,000 um2 | **tile 9,132.9 um2 (open)**; engine 116,065.7 um2 (546.912 x 212.220 um) | sign-off goals |
| setup slack at SS, 888 ps, both modes | at least 0 | tile +0.7 ps; engine +5.5 ps | sign-off slack |
| hold slack, every corner, both modes | at least 0 | **tile -0.54 ps at FF, two scan inputs (open)**; engine +5.5 ps | sign-off slack |
| flat timing of the engine with its tile copies (own check) | setup and hold at least 0 | **fails (2 findings): hold -0.1 ps flat at FF in both modes, the tile's scan-input miss inside the copies**; setup +5.7 ps flat at SS | `make flat-timing` |
| port-register skew | 5% of the period (44.4 ps) | tile 29.4 ps; engine 23.3 ps | sign-off clocks |
| port registers within 30 ps of their mean (own check) | 30 ps | passes at both levels | `make clock-report` |
| clock slew at every register clock pin, TT | at most 60 ps | tile 39.1 ps; engine 34.7 ps | sign-off clocks |
| global route overflow | none | 0 at both levels | flow logs |
| DRC and LVS, routed | clean | router 0 markers at both levels; deck and LVS pass at both | sign-off drc, routing, lvs |
| static drop, sign-off's own run on the workload | tile 0.8%, engine 1.6% | tile 0.59%; engine 1.10% | sign-off ir |
| static drop at 1.25 times the virus power (own check) | 3% per rail | passes, 36 of 36; worst 1.37% (tile 0, `workload`), the top's own cells 0.92% (`doc/ir_report.rst`) | `make ir-report` |
| SLVT share of cells | at most 32% | tile 21.6%, top 18.5%, engine 21.2% | `make slvt-share` |
| scan shift through every chain, final netlists (own check) | every scan flop | passes (17 engine and 4 tile chains) | `make scan-shift` |
| four-state reset check (own check) | no control output unknown after reset | passes | `make xcheck` |
| engine timing model against flat timing (own check) | within 5 ps | **fails: 25 of 3,732 figures, at the ports that the reset gating touched** (the ten handshake outputs' early arcs up to 20.7 ps early, the raw resets' setup up to 15.6 ps and `test_mode`'s hold up to 22.1 ps short; not traced) | `make engine-model-check` |
| power on the workload, TT | (reported) | tile 6.68 mW; engine 100.1 mW | sign-off power |

## Closed and open

Closed in full13 (`runs/full13-clean-build.rst`):

- the engine's output setup miss of full12: a second core reset
  synchronizer beside the router pins gates `rtr_req_valid` and
  `rtr_rsp_credit`; the top alone +5.5 ps at SS, flat +5.7 ps;
- the tile's setup miss of full12 on the store gates' enables: +0.7 ps at SS;
- the views step: the engine's timing model holds the raw resets and
  `test_mode` at one transition in each write, and its writes no longer
  differ beyond their checks (FLW-1240 of full12);
- the own clock report passes at both levels (since full12; the balance of
  7cd6794 splits every slow net of the register trees);
- the IR report at 1.25 times the virus power, with every response's data
  inverted in both virus runs: 36 of 36 within budget.

Closed earlier and still so: hold across the hierarchy (a buffer beside each
tile's clock pin, `runs/c27-tile-pin-buffers.rst`), the engine's abstract
with both reserved M6 bands open, and the integration notes
(`doc/integration.rst`).

Open:

- the tile's hold at two scan inputs, -0.54 ps at FF in both modes, and the
  flat timing's -0.1 ps from them inside the copies. The hold repair after
  global routing inserted no buffer there; since 0893799 it buffers each scan
  input still inside its margin and repairs again. On trial t04 sign-off's
  slack then passes (hold +3.2 ps, setup +0.16 ps), but 11 pins in the
  waiter store exceed the slew limit by up to 9.5 ps (not traced). No
  `make signoff` has run on it yet;
- the tile's die area, 9,132.9 um2 against the 9,000 um2 goal set from the
  frozen RTL's outline: the mends' logic at the outline's fixed 52%;
- the throughput goals at a router latency of 26 cycles (8 entries a bank);
- the engine's timing model against flat timing: 25 port figures beyond
  5 ps at the ports that the reset gating touched (full13; not traced);
- `signoff run --release` has not run on full13;
- `test_mode`'s paths are timed in no mode: the flow cuts their setup, and
  sign-off holds the pin constant in both modes. It is set before a test
  session and held through it (`doc/constraints.rst`, Test pins). The
  flat-timing check times `scan_en` at the 10 ns shift clock and proves that
  each raw reset reaches only its synchronizers' clear pins, the reason for
  the reset bounds' hold cut;
- the engine's timing model with the SDC's drivers differs from flat timing
  by up to 20.9 ps at the long scan inputs (full7; not judged; the chip must
  buffer them near the pins);
- the stock tree builder drops two clock gate clones' clock pins on every
  engine run; the flow reconnects them and stops if one stays open;
- the views' and own checks' make rules rebuild by date, not by content, as
  do the fill stages with their ECO scripts (`finish_eco.tcl`,
  `vt_eco.tcl`), and some flow message numbers are used by more than one
  script.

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
`runs/runs.csv` name their own thread counts. `make signoff` took 3 h 11 min on a clean clone of 8e9c5a3 (run full7); full12 and full13 were restarted twice and are not timed as one run. `.ci/run` took 24 minutes on a clean clone of cf4ef3c with an empty home folder (`9 passed, 0 failed`).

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
