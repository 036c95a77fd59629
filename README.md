# Massasauga-RCE

Massasauga-RCE is the remote-read combining engine at each router endpoint of
our graph-analytics accelerator. Four cores send word reads into it; reads to
an address that already has a read in flight are merged onto that address's
waiter list, so the router sees one read per address, and the response is
fanned out to every waiter. The engine is eight copies of one hardened
combining tile (`rce_tile`) under a shared top (`rce_engine`), in ASAP7 with
OpenROAD-flow-scripts, at a 1.125 GHz core clock.

![The routed engine, run b02](runs/engine_b02_routed.png)

*The routed engine of the clean build b02 (the flow of commit 4368a9d from
the tree on, bd4edf1 before it): two rows of four tile copies (in red, the
top's M6 blockages over the reserved bands), the spine's wires between them
with the response ingress in its middle, the core ports at the west end of
the spine and the AHB-Lite registers in the west strip below it, and the core
clock pin at the south edge. Picture made by `flow/scripts/layout_png.tcl`.*

**Status: not signed off as rebuilt.** The first whole `make signoff` from a
clean checkout (run b01, commit 0e17357) ended `3 passed, 10 failed` in
2 h 22 min (`runs/b01-clean-build.rst`). The flow no longer reproduces the
signed-off r13 and e21: synthesis at the current commit gives a tile of
8,806.8 um2 instead of 8,840.2 um2, which moved the engine's die and its
bumps and stopped the engine at its floorplan, and the new tile placement
missed sign-off on setup (-25.1 ps), hold (-4.4 ps) and static drop (1.08%).

The tile has since been fixed in the flow and signed off as rebuilt: run t3
(commit 1d166f7) passes sign-off (`SIGNOFF PASS`), 27 checks, with setup +7.4 ps at SS, hold +3.7 ps at FF, port skew 20.3 ps, clock slew 36.3 ps at TT and static drop 0.72%. The request
and dispatch valids now sit beside the clock pin, the M5 straps are 0.216 um
wide, and the threshold-voltage ECO also mends the last hold misses by
swapping a launching register one flavour slower
(`runs/t1-t2-tile-pins-grid.rst`). t3 was made by the flow's stages from b01's
synthesis, not yet by one `make signoff`.

The engine has been rebuilt on the current tile but not yet signed off. The
current flow on t3's tile (e24) ended global routing at -18.1 ps at SS: the
placer had put the AHB-Lite registers between the core pins and the core
ports, and the ports' input wires took some 70 ps of their 445 ps budget.
With the core ports in their own region at the west edge, the AHB-Lite
registers below the spine beside their pins and SLVT clock gates (e26, commit
bd4edf1), global routing ended at -0.3 ps with no overflow, detailed routing
at 0 markers, and the threshold-voltage ECO at +5.0 ps
(`runs/e25-e26-core-port-region.rst`). Sign-off of e26 failed on two faults,
both fixed since: the stock tree builder had left the clock pins of two clock
gate clones unconnected (23 registers unclocked; the flow now records the
tree's sinks, reconnects any that the builder drops and stops if one stays
open, commit 1c99595), and hold at SS missed by 4.8 ps at one router input
(the ECO now reads the port budgets on the routed tree, as sign-off does, and
mends hold on the data path; on e26's routed database sign-off's slack check
then passes with setup +3.8 ps and hold +3.1 ps, commit 4368a9d). The
project's flat timing of e26 reads hold -3.2 ps at FF inside the tile copies,
where the tile alone reads +3.7 ps: open. A clean `make signoff` (run b02, `runs/b02-clean-build.rst`) was started at
bd4edf1; its checkout was moved to 1c99595 before the engine's tree and to
4368a9d before its ECO, with the sources of every stage already built
unchanged. The tile passed sign-off from the clean build (`SIGNOFF PASS`, 28
checks, the same figures as t3). The engine routed to 0 markers and its ECO
ended at +5.6 ps; then `make views`, parsing the flow again at 4368a9d, found
two stage checksums changed by the moves and began rebuilding the engine from
its tree, and was stopped. Sign-off of b02's engine, run by hand on its
layout, read `SIGNOFF FAIL`, 29 checks passed and one failed: `structure`, because the
configuration lists scan lockup latches under `[[allow]]` and this layout has
none (a stale row fails). Its equivalence, gate simulation (latency and hit
interval on the final netlists), slack (setup +2.9 ps, hold +4.7 ps), LVS,
DRC, routing and IR checks pass. The
project's flat timing of b02 reads hold -5.1 ps at FF over 117 endpoints
inside the tile copies (setup +1.0 ps at SS): open, with the buffer at each
tile's clock pin (commit df2bc90) as the fix, judged so far only after the
tree. The own clock report passes on b02 (port registers within 29.6 ps
of their mean at FF, against the 30 ps the port budgets assume; e21 read
38.2 ps), and so do the own IR report (36 of 36, worst sum 1.35%), scan
shift, gate simulation, SLVT share and utilization.

The hand-off views are in place but have not run on a routed engine:
`make views` (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels), the
engine's abstract with the reserved M6 bands open, and the engine's timing
model with its port-by-port check against flat timing (largest difference
0.8 ps on an engine after its clock tree, tolerance 5 ps). The RTL is frozen
at commit 8bae836, with four changes since, each with its proof and reason in
`runs/rtl-freeze.rst`.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| requests per 1,000 cycles, power-virus run | at least 4,000 | 4,000 | sign-off bench, r07, 7af21f9 |
| reads per 1,000 cycles | at least 1,000 | 1,000 | sign-off bench, r07, 7af21f9 |
| responses per 1,000 cycles | at least 1,000 | 1,000 | sign-off bench, r07, 7af21f9 |
| router response to first waiter, no contention | at most 8 cycles | 7 on RTL; at most 8 on the final netlists (sign-off's gate simulation runs the bench, which fails above 8, and passes on e21 and r13) | sign-off bench and gatesim, e21, 5e8b0ec |
| back-to-back hits to one address | one a cycle | 1 | sign-off bench, r07, 7af21f9 |
| RTL line and branch coverage | at least 90% | 99.6% lines, 99.4% branches | sign-off coverage, 751b260 |
| mutants caught | 26 of 30, 14 of 20 control | tile 30 of 30, engine 29 of 30 (one survivor that no pin can show); 20 of 20 control at both | sign-off mutants, ed2699b with the bench of 3810e56 |
| tile size | about 25,000 instances | 30,783 at global placement, 35,009 routed (fill and tap cells aside) | t3, 1d166f7 (runs/t1-t2-tile-pins-grid.rst) |
| engine size | about 214,000 instances | top 33,323 routed (e21); 316,835 with eight routed tiles; 242,298 cells in sign-off's count of all levels | sign-off and `make slvt-share`, e21, 5e8b0ec |
| tile setup slack, SS, 888 ps, routed | at least 0 | +7.4 ps (routed before the threshold-voltage ECO: -4.7 ps at one endpoint in the flow's extraction; b01: -25.1 ps at 56 endpoints) | sign-off, t3, 1d166f7 |
| tile hold slack, routed, all corners | at least 0 | +3.7 ps (FF; t2 before the ECO's hold swap -0.6 ps, b01 -4.4 ps) | sign-off, t3, 1d166f7 |
| tile port-register skew | 5% of the period (44.4 ps) | 20.3 ps; clock slew 36.3 ps at TT | sign-off, t3, 1d166f7 |
| engine setup slack, routed, before and after the threshold-voltage ECO (flow extraction, SS) | at least 0 | -9.3 ps at 4 endpoints routed; +3.7 ps after the ECO (21 swaps); e18: -24.2 ps at 51 | e21, a82cc83 |
| engine setup and hold slack, routed (sign-off) | at least 0 | setup +3.3 ps at SS (e18c: -8.4 ps at 4 endpoints), hold +3.4 ps at FF, both modes | sign-off, e21, 5e8b0ec |
| engine setup and hold slack, current flow, routed (sign-off slack check only) | at least 0 | setup +3.8 ps at SS, hold +3.1 ps (e26 before the ECO change: hold -4.8 ps at SS; its unconnected clock gates failed equivalence, gate simulation and four other checks) | sign-off `--only parasitics,slack,electrical`, e26b, 4368a9d |
| engine DRC and LVS, routed | clean | router: 0 markers; LVS: no short or open; deck: passes | sign-off, e21, 5e8b0ec |
| static IR drop, engine (sign-off, workload power) | 1.6% | 0.97% | sign-off, e21, 5e8b0ec |
| engine port-register skew and clock slew, routed | 5% of the period (44.4 ps); 60 ps at TT | 38.1 ps; clock slew 55.0 ps at TT (e18c: 36.0 ps, 43.9 ps) | sign-off, e21, 5e8b0ec |
| SLVT share of cells | at most 32% | tile 16.8%, top 17.5%, engine 16.9% (routed r13 and e21) | `make slvt-share`, e21 and r13, 5e8b0ec |
| flat timing across the hierarchy (own check), routed | setup and hold at least 0 | e26 with t3: setup +1.9 ps at SS; hold -3.1 ps at SS (the router input that the ECO of 4368a9d mends) and -3.2 ps at FF over 65 endpoints inside the tile copies (tile alone +3.7 ps); e21 with r13: setup -10.9 ps | `make flat-timing`, e26 (bd4edf1 flow) and e21 (5e8b0ec) |
| port registers within the 30 ps that the port budgets assume (own check), routed | 30 ps of the mean | engine: 29.6 ps at FF (`g_port[2].u_port/write_ptr_q[1]`), 17.6 ps at SS, `fab_clk` 5.0 ps; tile 20.3 ps (e21: 38.2 ps at FF) | `make clock-report`, b02 (4368a9d flow) |
| scan shift through every chain, final netlists (own check) | every scan flop | engine 17 chains, tile 4 chains, every scan flop shifted through | `make scan-shift`, b02 (4368a9d flow) |
| tile global route overflow | none | 0 (M2 60.1%) | r07, 7af21f9 |
| engine global route overflow | none | 0, total wire 938,862 um (e09: 6,683; e07: 1,571) | e26, bd4edf1 |
| tile DRC, routed | clean | 0 router markers; deck passes (sign-off's sample of 36 windows) | sign-off, t3, 1d166f7 |
| tile LVS (traced) | clean | no short or open | sign-off, t3, 1d166f7 |
| static IR drop at 1.25 times the virus power, tile | 1% of the 3% | 0.72% at 1.0 times (sign-off's own run, limit 0.8%; b01 with 0.12 um M5 straps: 1.08%) | sign-off, t3, 1d166f7 |
| static IR drop, top and every placement | 3% per rail | placements' sums 0.75% to 1.35%, the top's cells 0.84% at worst, 36 of 36 within budget (`doc/ir_report.rst`; placed e07: 3.9% and 4.7% on the top's cells) | `make ir-report`, b02 (4368a9d flow) |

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
| `make engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-final` | the top's flow with the tile's views |
| `make tile-paths`, `engine-paths` | the functional paths of a placed level, by start point |
| `make engine-model`, `engine-model-check` | the engine's Liberty model at SS, FF and TT in `build/views/rce_engine/`; the model against flat timing, port by port |
| `make views` | the hand-off views of both levels from the routed layouts into `build/views/`: GDS, LEF, Liberty at SS, FF and TT, final netlist, SPEF and the SDC of each mode; the engine's LEF keeps the reserved M6 bands open |

`build/` is a scratch folder; every result is rebuilt from the committed files.
The make flow runs eight threads and the own checks four; the runs in
`runs/runs.csv` name their own thread counts (e21's routing took nine, r13's
five; b01 and t3 ran at the flow's eight). `.ci/run` took 17 minutes on a
clean clone of commit 170c14e with an empty home folder (nine steps,
`9 passed, 0 failed`), most of it in sign-off's mutants and the tile's
placement. On a clean clone of c7ae276 it passed again (`9 passed, 0 failed`)
in 28 minutes, beside an engine run at eight threads (bdcd90d: 31 minutes on
a more loaded machine), and on a clean clone of bd4edf1 in 36 minutes, beside
a clean `make signoff` and an engine route at eight threads each.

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
