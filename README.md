# Massasauga-RCE

Massasauga-RCE is the remote-read combining engine at each router endpoint of
our graph-analytics accelerator. Four cores send word reads into it; reads to
an address that already has a read in flight are merged onto that address's
waiter list, so the router sees one read per address, and the response is
fanned out to every waiter. The engine is eight copies of one hardened
combining tile (`rce_tile`) under a shared top (`rce_engine`), in ASAP7 with
OpenROAD-flow-scripts, at a 1.125 GHz core clock.

![The routed engine, run full7](runs/engine_full7_routed.png)

*The routed engine of run full7 (commit 8e9c5a3): two rows of
four tile copies (in red, the top's M6 blockages over the reserved bands), the
spine's wires between them with the response ingress in its middle, the core
ports at the west end of the spine and the AHB-Lite registers in the west
strip below it, and the core clock pin at the south edge. Picture made by
`flow/scripts/layout_png.tcl`.*

**Status: not fully closed.** One `make signoff` on a clean clone of commit
8e9c5a3 (run full7, `runs/full7-clean-build.rst`) rebuilt both levels to GDS
and ended `14 passed, 1 failed` after 3 h 11 min. Both levels pass sign-off from that
build: `SIGNOFF PASS rce_tile: 28 passed` and `SIGNOFF PASS rce_engine: 30
passed`. Every own check passes except the clock report: nine of the engine's
1,233 `core_clk` port registers, control registers of core ports 2 and 3, lie
up to 40.6 ps after their mean clock arrival at FF, against the 30 ps that the
port budgets assume (sign-off's own limit, 44.4 ps, holds). The tree's
latency balance put delay buffers on a long net whose slew makes each take
about twice the delay that the balance planned.

Flat timing of the engine with its tile copies now passes (setup +4.7 ps at
SS, hold +3.7 ps at FF). Release 1.0 (run full5, commit caf300c) missed it by
5.3 ps, because the tile's Liberty views read the paths into and out of the
tiles up to 18 ps wrong. The views now take their clock-to-output arcs from
the tile's own timing, and their input checks carry the tile's on-chip
variation (run v03, `runs/v03-measured-tile-views.rst`).

## Targets and the release build

Every figure below is from run full7, one `make signoff` on a clean clone of
commit 8e9c5a3 with an empty build folder (`runs/full7-clean-build.rst`),
unless the row names another run.

| target (specification) | limit | measured | check |
|---|---|---|---|
| requests per 1,000 cycles, power-virus run | at least 4,000 | 4,000 | sign-off bench, both levels |
| reads per 1,000 cycles | at least 1,000 | 1,000 | sign-off bench |
| responses per 1,000 cycles | at least 1,000 | 1,000 | sign-off bench |
| router response to first waiter, no contention | at most 8 cycles | 7, on the RTL and on the final netlists of both levels | sign-off bench and gatesim (24 of 24); `make gatesim` |
| back-to-back hits to one address | one a cycle | 1, on the RTL and the final netlists | sign-off bench and gatesim |
| RTL line and branch coverage | at least 90% | engine 99.6% lines, 99.4% branches; tile 100%, 100% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 control | tile 30 of 30; engine 29 of 30 (the survivor, `fab_rst_n` stuck at 1 in the AHB-Lite registers, no pin can show); 20 of 20 control at both | sign-off mutants |
| tile size | about 25,000 instances | 29,954 cells synthesized, 35,009 placed (fill and taps aside) | sign-off, `make utilization` |
| engine size | about 214,000 instances | 314,493 placed (8 tiles and the top of 34,421, fill and taps aside); 241,082 cells in sign-off's count of all levels | `make utilization`, sign-off |
| die area goals | tile at most 9,000 um2, engine at most 118,000 um2 | tile 8,806.8 um2, engine 112,706.4 um2 (536.544 x 210.060 um) | sign-off goals |
| setup slack at SS, 888 ps, both modes | at least 0 | tile +7.4 ps; engine +3.3 ps (before the engine's ECO -21.1 ps at 8 endpoints) | sign-off slack |
| hold slack, every corner, both modes | at least 0 | tile +3.7 ps, engine +4.0 ps (FF) | sign-off slack |
| flat timing of the engine with its tile copies (own check) | setup and hold at least 0 | setup +4.7 ps at SS (into the tiles +14.8 ps, out of them +7.8 ps), hold +3.7 ps at FF, every copy equal to the tile alone; shift passes; `scan_en` at the 10 ns shift clock +5,587.8 ps setup, +31.9 ps hold; each raw reset reaches only its synchronizer's two clear pins | `make flat-timing` |
| port-register skew | 5% of the period (44.4 ps) | tile 20.3 ps, engine 40.6 ps | sign-off clocks |
| port registers within 30 ps of their mean (own check) | 30 ps | **engine: 9 of 1,233 `core_clk` port registers beyond it at FF, worst +40.6 ps (`g_port[3].u_port/req_ready`), 2 at SS (+34.7 ps) (open)**; `fab_clk` 6.3 ps; tile 20.3 ps | `make clock-report` |
| clock slew at every register clock pin, TT | at most 60 ps | tile 36.3 ps, engine 44.2 ps; tile clock pins 16.5 ps at SS | sign-off clocks, `make clock-report` |
| global route overflow | none | 0 at both levels | flow logs |
| DRC and LVS, routed | clean | router 0 markers at both levels; the deck passes; no short or open | sign-off drc, routing, lvs |
| static drop, sign-off's own run on the workload | tile 0.8%, engine 1.6% | 0.72%, 1.01% | sign-off ir |
| static drop at 1.25 times the virus power, every placement and the top (own check) | 3% per rail | 36 of 36 within budget; worst sum 1.35% (tile 0, VSS: tile 0.83% and the top 0.52% under it); the top's own cells 0.84% | `make ir-report`, `doc/ir_report.rst` |
| SLVT share of cells | at most 32% | tile 15.8%, top 19.1%, engine 16.2% | `make slvt-share` |
| scan shift through every chain, final netlists (own check) | every scan flop | 17 engine chains and 4 tile chains, every scan flop shifted through | `make scan-shift` |
| four-state reset check (own check) | no control output unknown after reset | pass | `make xcheck` |
| engine timing model against flat timing (own check) | within 5 ps | 3,732 port figures at SS and FF, largest +0.9 ps | `make engine-model-check` |
| engine abstract, reserved M6 bands | open from the west edge to the east edge | open at y = 2.700 to 28.492 um and 181.568 to 207.360 um | `make views` |
| power on the workload, TT | (reported) | engine 82.9 mW, of which the eight tiles 56.1 mW; tile alone 7.01 mW | sign-off power |

## Closed and open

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
`runs/runs.csv` name their own thread counts. `make signoff` took 3 h 11 min
on a clean clone of 8e9c5a3 (run full7). `.ci/run` took 24 minutes on a clean
clone of cfce184 with an empty home folder (`9 passed, 0 failed`), at the
lowest priority beside trial k01's detailed route.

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
