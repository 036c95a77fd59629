# Massasauga-RCE

Massasauga-RCE is the remote-read combining engine at each router endpoint of
our graph-analytics accelerator. Four cores send word reads into it; reads to
an address that already has a read in flight are merged onto that address's
waiter list, so the router sees one read per address, and the response is
fanned out to every waiter. The engine is eight copies of one hardened
combining tile (`rce_tile`) under a shared top (`rce_engine`), in ASAP7 with
OpenROAD-flow-scripts, at a 1.125 GHz core clock.

![The routed engine, run e13](runs/engine_e13_routed.png)

*The routed engine (run e13, commit 58dc888, signed off on 272a1a1): two rows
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
hold buffers remain (e09: 5,332). Setup after global routing is -26.6 ps, on
the core ports' address inputs through the hash. The detailed router of
e13 came down from 24,491 markers to 19, 18 of them 'Rect Only' on the wide
wires of the clock rule (`runs/e10-e11-engine-fourth-pass.rst`,
`runs/e12-e13-engine-route.rst`). Sign-off on e13 passes 22 checks, clocks
and LVS among them now, and hold is met; setup misses by 98.6 ps at 192
endpoints (tile 3's waiter bus into port 0), 85 pins miss the slew limit, and
the clock rule's double-width wires break five width and bend rules of the
deck (74 markers). Every miss is listed in `signoff/pending`. `make signoff`, the rebuild of both levels from a clean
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
| engine setup slack after its tree, SS | at least 0 | -27.7 ps, TNS -0.36 ns (core port inputs through the hash); e09: -93.6 ps | e12, 5ccc166 |
| engine setup and hold slack, routed (sign-off) | at least 0 | setup -98.6 ps at SS (192 endpoints, -3.16 ns; tile 3's waiter bus into port 0's output stage), hold met at FF (e07: -518 ps, -96 ps) | sign-off, e13, 272a1a1 |
| engine DRC and LVS, routed | clean | router: 19 markers after 64 passes, 18 of them 'Rect Only' on the clock rule's wires; LVS: no short or open (e07: 893 shorts); deck: 74 markers in 5 width and bend rules, all on the same wires (e07: 6,122) | sign-off, e13, 272a1a1 (`runs/e12-e13-engine-route.rst`) |
| static IR drop, engine (sign-off, workload power) | 1.6% | 1.00% VDD, 0.90% VSS | e07, 8e76394 (`runs/e07-engine-routed.rst`) |
| engine port-register skew and clock slew, routed | 5% of the period (44.4 ps); 60 ps at TT | 42.7 ps (FF), 38.5 ps (TT), 31.8 ps (SS); clock slew 48.5 ps at TT (e07: 76 ps, 94 ps) | sign-off, e13, 272a1a1 |
| SLVT share of cells | at most 32% | tile 16.0%, top 16.8%, engine 16.1% (routed r08b and e07) | `make slvt-share`, 4a038e2 (runs/e07-engine-routed.rst) |
| tile global route overflow | none | 0 (M2 60.1%) | r07, 7af21f9 |
| engine global route overflow | none | 0 (e09: 6,683; e07, the last routed run before it: 1,571) | e12, 5ccc166 |
| tile DRC, routed | clean | 0 router markers; deck passes (sign-off's sample of windows) | sign-off, r10b, c2f8086 |
| tile LVS (traced) | clean | no short or open | sign-off, r10b, c2f8086 |
| static IR drop at 1.25 times the virus power, tile | 1% of the 3% | 0.71% at 1.0 times (sign-off's own run, limit 0.8%) | sign-off, r10b, c2f8086 |
| static IR drop, top and every placement | 3% per rail | top's cells 3.9% VDD, 4.7% VSS; placements' sums 0.9% to 2.2% (placed e07, tile 4_cts) | `make ir-report`, b639de7 |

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
