# Massasauga-RCE

Massasauga-RCE is the remote-read combining engine at each router endpoint of
our graph-analytics accelerator. Four cores send word reads into it; reads to
an address that already has a read in flight are merged onto that address's
waiter list, so the router sees one read per address, and the response is
fanned out to every waiter. The engine is eight copies of one hardened
combining tile (`rce_tile`) under a shared top (`rce_engine`), in ASAP7 with
OpenROAD-flow-scripts, at a 1.125 GHz core clock.

![The routed engine, run full14](runs/engine_full14_routed.png)

*The routed engine of run full14 (commit 64d1d16): two rows of four tile
copies (in red, the top's M6 blockages over the reserved bands), the spine's
wires between them with the response ingress in its middle, the core ports at
the west end of the spine and the AHB-Lite registers in the west strip below
it, and the core clock pin at the south edge. Picture made by
`flow/scripts/layout_png.tcl`.*

**Status: the tile is signed off; the engine is open only on its three
throughput goals.** The RTL mends three defects: a slow response port no
longer loses requests (a read whose response the router discarded is sent
again), the ten handshake outputs are idle at every edge of a core reset, and
a read leaves two cycles after its credit
(`runs/lost-requests-reset-edges-read-credit.rst`). The layout of record is
run full14 (`runs/full14-clean-build.rst`): one `make signoff` started on a
clean clone of ddbc545 and restarted once at the engine, after committing the
engine's scan lockup list (64d1d16: none).

- `rce_tile`: `SIGNOFF PASS`. Setup +0.9 ps at SS, hold +3.3 ps at FF in both
  modes (each scan input still inside the hold margin after the flow's repair
  has a buffer of its own), worst slew 303.7 ps against 320 ps (the second
  slew repair after global routing keeps a fifth of the limit in reserve),
  die 9,132.9 um2 within the 9,300 um2 goal.
- `rce_engine`: `SIGNOFF OPEN`: every check passes, levels included, and only
  the three throughput goals are open (`signoff/pending`). Setup +6.0 ps at
  SS, hold +4.0 ps at FF, 0 router markers.
- The throughput goals are measured at a router latency of 26 cycles:
  2,284 requests, 570 reads and 570 responses per 1,000 cycles against 4,000,
  1,000 and 1,000. With 8 entries a bank the power-virus rate holds only to a
  router latency of 10 cycles; at 8 the engine gives 4,000, 1,000 and 1,000.
- Every own check passes on full14: flat timing, the engine timing model
  against flat timing (0 of 3,732 figures beyond 5 ps), the clock report, the
  IR report at 1.25 times the virus power, scan shift and the four-state
  reset check.
- `signoff run --release`: `SIGNOFF PASS rce_tile`; `SIGNOFF FAIL rce_engine`
  on the three throughput goals alone, since a release allows no open item.

## Targets and the release build

Every figure below is from run full14 (`runs/full14-clean-build.rst`), unless
the row names another run. `runs/signoff.csv` holds the sign-off figures
recorded from full13; full14's lie within the record check's bands at both
levels (record passes), so they were not recorded again.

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
| tile size | about 25,000 instances | 31,336 cells synthesized, 35,847 placed | sign-off |
| engine size | about 214,000 instances | 321,881 placed instances (fill and taps aside; 791,313 with them): the top 35,105 and eight tiles of 35,847 | `make utilization`, sign-off |
| die area goals | tile at most 9,300 um2 (restated from the mended outline at the same 52%), engine at most 118,000 um2 | tile 9,132.9 um2 (116.640 x 78.300 um); engine 116,065.7 um2 (546.912 x 212.220 um) | sign-off goals |
| setup slack at SS, 888 ps, both modes | at least 0 | tile +0.9 ps; engine +6.0 ps | sign-off slack |
| hold slack, every corner, both modes | at least 0 | tile +3.3 ps; engine +4.0 ps (both at FF) | sign-off slack |
| flat timing of the engine with its tile copies (own check) | setup and hold at least 0 | passes: setup +5.5 ps flat at SS, hold +3.3 ps flat at FF, both modes | `make flat-timing` |
| port-register skew | 5% of the period (44.4 ps) | tile 29.6 ps; engine 18.7 ps | sign-off clocks |
| port registers within 30 ps of their mean (own check) | 30 ps | passes at both levels | `make clock-report` |
| clock slew at every register clock pin, TT | at most 60 ps | tile 39.2 ps; engine 36.6 ps | sign-off clocks |
| global route overflow | none | 0 at both levels | flow logs |
| DRC and LVS, routed | clean | router 0 markers at both levels; deck and LVS pass at both | sign-off drc, routing, lvs |
| static drop, sign-off's own run on the workload | tile 0.8%, engine 1.6% | tile 0.59%; engine 1.10% | sign-off ir |
| static drop at 1.25 times the virus power (own check) | 3% per rail | passes, 36 of 36; worst 1.37% (tile 0, `workload`), the top's own cells 0.91% (`doc/ir_report.rst`) | `make ir-report` |
| SLVT share of cells | at most 32% | tile 21.6%, top 18.7%, engine 21.3% | `make slvt-share` |
| scan shift through every chain, final netlists (own check) | every scan flop | passes (17 engine and 4 tile chains) | `make scan-shift` |
| four-state reset check (own check) | no control output unknown after reset | passes | `make xcheck` |
| engine timing model against flat timing (own check) | within 5 ps | passes: 0 of 3,732 figures beyond 5 ps, largest +0.9 ps (`rtr_rsp_data[55]` setup, SS) | `make engine-model-check` |
| power on the workload, TT | (reported) | tile 6.68 mW; engine 100.7 mW | sign-off power |

## Closed and open

Closed in full14 (`runs/full14-clean-build.rst`):

- the tile's hold at scan inputs fed straight from the previous flop of
  their chain (full13: -0.54 ps at FF): the hold repair after global routing
  gives each scan input still inside its margin a buffer of its own and
  repairs again (four in full14); tile +3.3 ps, flat +3.3 ps at FF;
- the slew that this left on trial t04 (329.5 ps at SS on a waiter-store
  select net of 44 loads): a second slew repair after the setup repair keeps
  a fifth of the slew and capacitance limits in reserve, with the clock
  gates open to it; worst 303.7 ps;
- the engine's timing model against flat timing (full13: 25 figures beyond
  5 ps): every input's checks are tables over its transition, the resets and
  `test_mode` included, the clocked output arcs come from the registers
  alone, and `test_mode`'s path through the reset gates is an arc of its own
  (`runs/m01-engine-model-input-arcs.rst`); 0 of 3,732 beyond 5 ps;
- the tile's die area: 9,132.9 um2 within the restated 9,300 um2 goal.

Closed earlier and still so: the engine's output setup (a second core reset
synchronizer beside the router pins, full13), hold across the hierarchy (a
buffer beside each tile's clock pin, `runs/c27-tile-pin-buffers.rst`), the
engine's abstract with both reserved M6 bands open, the own clock report and
the IR report at 1.25 times the virus power, and the integration notes
(`doc/integration.rst`).

Open:

- the throughput goals at a router latency of 26 cycles (8 entries a bank),
  the engine's only open sign-off items;
- `signoff run --release` on full14: `SIGNOFF PASS rce_tile`;
  `SIGNOFF FAIL rce_engine`, on the goals alone (29 checks pass), since the
  release bars allow no open item;
- the tile's worst slew is 303.7 ps against 320 ps on the waiter store's
  44-load select net, whose far loads the global-route estimate reads some
  50 ps faster than the extraction: the 20% reserve covers it with 16 ps to
  spare on this layout;
- the message FLW-1302 of `flow/scripts/tile_hold.tcl` says "at 20% reserve"
  but counts slew violations at the full limits; a change to it would restart
  the tile from global routing, so it waits for the next tile change;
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
`runs/runs.csv` name their own thread counts. `make signoff` took 3 h 11 min on a clean clone of 8e9c5a3 (run full7); full12 to full14 were restarted at the engine and are not timed as one run. `.ci/run` took 20 minutes on a clean clone of 6834b31 with an empty home folder (`9 passed, 0 failed`).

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
