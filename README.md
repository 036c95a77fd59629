# Massasauga-RCE

Massasauga-RCE is the remote-read combining engine at each router endpoint of
our graph-analytics accelerator. Four cores send word reads into it; reads to
an address that already has a read in flight are merged onto that address's
waiter list, so the router sees one read per address, and the response is
fanned out to every waiter. The engine is eight copies of one hardened
combining tile (`rce_tile`) under a shared top (`rce_engine`), in ASAP7 with
OpenROAD-flow-scripts, at a 1.125 GHz core clock.

![The routed engine, run e07](runs/engine_e07_routed.png)

*The routed engine (run e07, commit 8e76394 with the route settings of
b5bdb62): two rows of four tile copies (in red, the top's M6 blockages over the
reserved bands), the spine's wires between them, the west and east strips, and
the core clock pin at the south edge. Picture made by
`flow/scripts/layout_png.tcl`.*

**Status: not signed off.** The tile routes clean (run r09, the committed
tile flow): its sign-off run passes 25 checks, routing, DRC, LVS, clocks, port
skew and hold among them, and misses only setup (-15.1 ps at 11 of 11,285
endpoints, -88 ps in all; r08b missed at 109). The engine has a new top grid, a placement region for
the west strip and its clock tree (e06, e07). Its first routed GDS (e07, two
detailed-route passes over a global route with 1,571 overflows) went through
the sign-off command once: 21 checks pass, and rtl, routing, DRC, LVS, slack,
clocks, electrical and levels are open (`runs/e07-engine-routed.rst`); the rtl
check has passed since on the same netlist, with three register arrays listed.
The next engine run carries two RTL changes and a larger west region, which
took setup after the tree from -246 to -94 ps (e09, `runs/e08-e09-engine-third-pass.rst`);
its global route still overflows. Every miss below is listed in `signoff/pending`.
`make signoff`, the rebuild of both levels from a clean checkout with every
check, has not been run whole yet. The RTL is frozen at commit 8bae836, with
two combinational changes since, each proved equivalent and justified by e07's
reports (see `runs/rtl-freeze.rst`).

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| requests per 1,000 cycles, power-virus run | at least 4,000 | 4,000 | sign-off bench, r07, 7af21f9 |
| reads per 1,000 cycles | at least 1,000 | 1,000 | sign-off bench, r07, 7af21f9 |
| responses per 1,000 cycles | at least 1,000 | 1,000 | sign-off bench, r07, 7af21f9 |
| router response to first waiter, no contention | at most 8 cycles | 7 on RTL; 7 on netlists of the previous RTL (engine placement, tile tree) | sign-off bench, r07, 7af21f9; `make gatesim`, cb4b128 |
| back-to-back hits to one address | one a cycle | 1 | sign-off bench, r07, 7af21f9 |
| RTL line and branch coverage | at least 90% | 99.6% lines, 99.4% branches | sign-off coverage, 751b260 |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | sign-off mutants, 751b260 |
| tile size | about 25,000 instances | 31,026 at placement, 35,578 routed | r09, e570504 (runs/r09-tile-setup.rst) |
| engine size | about 214,000 instances | top 40,625 at placement and 5,700 hold buffers after its tree; about 330,000 with eight routed tiles | e07, b639de7 |
| tile setup slack, SS, 888 ps, routed | at least 0 | -15.1 ps (11 of 11,285 endpoints, -88 ps in all) | r09, e570504 |
| tile hold slack, routed, all corners | at least 0 | +5.9 ps (FF) | r09, e570504 |
| tile port-register skew | 5% of the period (44.4 ps) | 22.5 ps | r09, e570504 |
| engine setup slack after its tree, SS | at least 0 | -93.6 ps, TNS -27.0 ns (dispatch into tile 0; the crossbar's bank requests); e07: -246.2 ps | e09, 8a102eb |
| engine setup and hold slack, routed (sign-off) | at least 0 | setup -518 ps at SS (2,127 endpoints), hold -96 ps at FF (1,301 endpoints) | e07, 8e76394 (`runs/e07-engine-routed.rst`) |
| engine DRC and LVS, routed | clean | 33,894 router markers after two passes; 6,122 deck markers; 893 shorts | e07, 8e76394 (`runs/e07-engine-routed.rst`) |
| static IR drop, engine (sign-off, workload power) | 1.6% | 1.00% VDD, 0.90% VSS | e07, 8e76394 (`runs/e07-engine-routed.rst`) |
| engine port-register skew after its tree | 30 ps | -24.2 to +13.3 ps | e09, 8a102eb |
| SLVT share of cells | at most 32% | tile 16.0%, top 16.8%, engine 16.1% (routed r08b and e07) | `make slvt-share`, 4a038e2 (runs/e07-engine-routed.rst) |
| tile global route overflow | none | 0 (M2 60.1%) | r07, 7af21f9 |
| engine global route overflow | none | 6,683 after ten extra iterations (west region, seed nets); e07, the routed run: 1,571 | e09, 8a102eb |
| tile DRC, routed | clean | 0 router markers after eight passes; deck clean (36 of 96 windows, as sign-off samples them) | r09, e570504 |
| tile LVS (traced) | clean | no short or open | r09, e570504 |
| static IR drop at 1.25 times the virus power, tile | 1% of the 3% | 0.72% at 1.0 times (sign-off's own run, limit 0.8%) | r09, e570504 |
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
placement.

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
