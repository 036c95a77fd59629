# Massasauga-RCE

Massasauga-RCE is the remote-read combining engine at each router endpoint of
our graph-analytics accelerator. Four cores send word reads into it; reads to
an address that already has a read in flight are merged onto that address's
waiter list, so the router sees one read per address, and the response is
fanned out to every waiter. The engine is eight copies of one hardened
combining tile (`rce_tile`) under a shared top (`rce_engine`), in ASAP7 with
OpenROAD-flow-scripts, at a 1.125 GHz core clock.

![The routed engine, run e16](runs/engine_e16_routed.png)

*The routed engine (run e16, commit 2e97733): two rows
of four tile copies (in red, the top's M6 blockages over the reserved bands),
the spine's wires between them with the response ingress in its middle, the
west and east strips, and the core clock pin at the south edge. Picture made
by `flow/scripts/layout_png.tcl`.*

**Status: not signed off.** The tile routes clean (run r10b, tile flow of
c2f8086): its sign-off run passes 26 checks, routing, DRC, LVS, clocks, port
skew and hold among them, and misses only setup (-8.4 ps at 10 of 11,285
endpoints; r09: -15.1 ps at 11). Keeping the clock tree as built after its
skew step took the flow's optimism out of the port budgets
(`runs/r10-tile-setup.rst`). The engine now routes from a global
route with no overflow (e09: 6,683): each core port hashes a request once,
the placement regions are single rectangles, the response ingress sits in
the middle of the spine, the top's register tree is cut into 80 um slices,
and the scan chains are restitched by clock leaf after the tree, so that 860
hold buffers remain (e09: 5,332). The top's clock rule keeps double spacing
only (the deck forbids its double width), and the repair after global
routing reads the long nets' capacitance scaled to their extraction (1.2
times), works on every failing endpoint and keeps a fifth of the slew limit
in reserve. e16 routes to 0 markers in under an hour (e13: 19 after 64
passes, 2 h 53). Sign-off on e16 (commit 2e97733): routing, clocks, LVS and
hold pass; setup misses by 21.2 ps at 25 endpoints (e13: 98.6 ps at 192),
and 16 pins of one reset net miss the slew limit (e13: 85)
(`runs/e14-e15-engine-route-eco.rst`). The project's flat timing reads the
paths from the response ingress into tile 0's drain 80.6 ps short, which
sign-off's tile views do not show. The tile itself stays at r10b: a repair
on its routed database with useful skew at two clock gates was tried (r11)
and lost 51 ps once the tile was routed again. Every miss is listed in `signoff/pending`. `make signoff`, the rebuild of both levels from a clean
checkout with every check, has not been run whole yet. The RTL is frozen at
commit 8bae836, with four changes since, each with its proof and reason in
`runs/rtl-freeze.rst`.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| requests per 1,000 cycles, power-virus run | at least 4,000 | 4,000 | sign-off bench, r07, 7af21f9 |
| reads per 1,000 cycles | at least 1,000 | 1,000 | sign-off bench, r07, 7af21f9 |
| responses per 1,000 cycles | at least 1,000 | 1,000 | sign-off bench, r07, 7af21f9 |
| router response to first waiter, no contention | at most 8 cycles | 7 on RTL; 7 on netlists of the previous RTL (engine placement, tile tree) | sign-off bench, r07, 7af21f9; `make gatesim`, cb4b128 |
| back-to-back hits to one address | one a cycle | 1 | sign-off bench, r07, 7af21f9 |
| RTL line and branch coverage | at least 90% | 99.6% lines, 99.4% branches | sign-off coverage, 751b260 |
| mutants caught | 26 of 30, 14 of 20 control | tile 30 of 30, engine 29 of 30 (one survivor that no pin can show); 20 of 20 control at both | sign-off mutants, ed2699b with the bench of 3810e56 |
| tile size | about 25,000 instances | 31,026 at placement, 35,439 routed | r10b, 764165c (runs/r10-tile-setup.rst) |
| engine size | about 214,000 instances | top 39,354 at placement and 860 hold buffers after its tree; about 325,000 with eight routed tiles | e12, 5ccc166 |
| tile setup slack, SS, 888 ps, routed | at least 0 | -8.4 ps (10 of 11,285 endpoints, -42 ps in all; r09: -15.1 ps) | sign-off, r10b, c2f8086 |
| tile hold slack, routed, all corners | at least 0 | +6.1 ps (FF) | sign-off, r10b, c2f8086 |
| tile port-register skew | 5% of the period (44.4 ps) | 17.4 ps (FF), 16.1 ps (SS); clock slew 26.9 ps at TT | sign-off, r10b, c2f8086 |
| engine setup slack after global routing, SS (the repair's view) | at least 0 | -25.5 ps with the capacitance scaled 1.2 times; routed and extracted, sign-off -21.2 ps | e16, 2e97733 |
| engine setup and hold slack, routed (sign-off) | at least 0 | setup -21.2 ps at SS (25 endpoints, -0.186 ns; `core_req1_valid` into port 1's skid word gate enable), hold +3.2 ps at FF (e13: -98.6 ps at 192 endpoints) | sign-off, e16, 2e97733 |
| engine DRC and LVS, routed | clean | router: 0 markers (e13: 19, on the double-width clock rule); LVS: no short or open; deck: passes (sign-off's sample of windows; e13: 74 markers) | sign-off, e16, 2e97733 (`runs/e14-e15-engine-route-eco.rst`) |
| static IR drop, engine (sign-off, workload power) | 1.6% | 0.97% | sign-off, e16, 2e97733 |
| engine port-register skew and clock slew, routed | 5% of the period (44.4 ps); 60 ps at TT | 38.0 ps; clock slew 46.3 ps at TT (e13: 42.7 ps, 48.5 ps) | sign-off, e16, 2e97733 |
| SLVT share of cells | at most 32% | tile 16.8%, top 18.1%, engine 16.9% (routed r10b and e16) | `make slvt-share`, 2e97733 |
| flat timing across the hierarchy (own check), routed | setup and hold at least 0 | setup -80.6 ps at SS (88 endpoints), worst from the response ingress's `select_q` into tile 0's drain (`close_select`), which the tile views do not show (into tiles 1 to 7: -4.4 ps at worst; inside the top: -10.8 ps); hold -0.3 ps at SS at one endpoint (`rtr_rsp_data[26]` into the ingress) | `make flat-timing`, e16 and r10b, 2e97733 |
| tile global route overflow | none | 0 (M2 60.1%) | r07, 7af21f9 |
| engine global route overflow | none | 0 (e09: 6,683; e07, the last routed run before it: 1,571) | e12, 5ccc166 |
| tile DRC, routed | clean | 0 router markers; deck passes (sign-off's sample of windows) | sign-off, r10b, c2f8086 |
| tile LVS (traced) | clean | no short or open | sign-off, r10b, c2f8086 |
| static IR drop at 1.25 times the virus power, tile | 1% of the 3% | 0.71% at 1.0 times (sign-off's own run, limit 0.8%) | sign-off, r10b, c2f8086 |
| static IR drop, top and every placement | 3% per rail | top's cells 0.61% at worst (VSS, workload_high); placements' sums 0.74% to 1.44% (routed e16 with r10b; placed e07: 3.9% and 4.7% on the top's cells) | `make ir-report`, 2e97733 |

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
| `make lint` | Verilator lint of the RTL |
| `make model` | the Murphi models of the protocol and of the bank pipeline (needs the Debian package `rumur`; outside CI) |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-abstract` | the tile's flow, each stage saved under `build/flow/tile/`; views from the routed tile |
| `make engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-final` | the top's flow with the tile's views |
| `make tile-paths`, `engine-paths` | the functional paths of a placed level, by start point |

`build/` is a scratch folder; every result is rebuilt from the committed files.
Flow runs use eight threads and the own checks four. `.ci/run` took 17 minutes
on a clean clone of commit 170c14e with an empty home folder (nine steps,
`9 passed, 0 failed`), most of it in sign-off's mutants and the tile's
placement. On a clean clone of 58dc888 it passed again (`9 passed, 0 failed`)
in 44 minutes, at the lowest priority beside two detailed routes.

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
