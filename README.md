# Massasauga-RCE

Massasauga-RCE is the remote-read combining engine at each router endpoint of
our graph-analytics accelerator. Four cores send word reads into it; reads to
an address that already has a read in flight are merged onto that address's
waiter list, so the router sees one read per address, and the response is
fanned out to every waiter. The engine is eight copies of one hardened
combining tile (`rce_tile`) under a shared top (`rce_engine`), in ASAP7 with
OpenROAD-flow-scripts, at a 1.125 GHz core clock.

![The engine at detailed placement, run e03](runs/engine_place.png)

*The engine at detailed placement (run e03): two rows of four tile copies, the
spine between them, the west and east strips. Picture made by
`flow/scripts/layout_png.tcl`.*

**Status: not signed off.** The RTL, testbench, constraints and the flow
through placement are in place at full size. Clock trees, routing, GDS and the
sign-off run of both levels are the next work. The figures below are the
latest of each kind, with the run and commit that gave them.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| requests per 1,000 cycles, power-virus run | at least 4,000 | 4,000 | sign-off bench on RTL, c36b8dd |
| reads per 1,000 cycles | at least 1,000 | 1,000 | sign-off bench on RTL, c36b8dd |
| responses per 1,000 cycles | at least 1,000 | 1,000 | sign-off bench on RTL, c36b8dd |
| router response to first waiter, no contention | at most 8 cycles | 7 (RTL; final netlist not yet simulated) | sign-off bench on RTL, c36b8dd |
| back-to-back hits to one address | one a cycle | 1 | sign-off bench on RTL, c36b8dd |
| RTL line and branch coverage | at least 90% | 99.5% lines, 99.4% branches | sign-off coverage, c36b8dd |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | sign-off mutants, c36b8dd |
| tile size | about 25,000 instances | 29,236 at placement (8 entries a bank) | r04, 565bb90 |
| engine size | about 214,000 instances | 271,942 as placed (27% over; 8 entries a bank is the smallest allowed) | e03, c36b8dd |
| tile placed setup slack, SS, 888 ps | no worse than -44 ps at placement | -27.5 ps | r04, 565bb90 |
| engine placed setup slack, SS, 888 ps | no worse than -44 ps at placement | +4.4 ps (tile view after its tree, ideal clock in the top) | e03, c36b8dd |
| SLVT share of cells | at most 32% | tile 18.0%, top 15.9% at placement | r04, e03 |
| tile global route overflow | none | 0, 41.9% of resource used | r06, e9eeb29 |
| setup and hold, both modes, both corners, routed | met | not run yet | |
| static IR drop at 1.25 times the virus power | 3% per rail | not run yet | |
| DRC and LVS | clean | not run yet | |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the project's test command: runs `make ci` (sign-off's lock, design, bench and mutants checks at both levels, the tile through global placement, the floorplan and scan target check, and sign-off's early constraint checks of both levels) and ends with `N passed, N failed` |
| `make sim` | the bench's twelve runs in Verilator, logs in `build/sim/` |
| `make lint` | Verilator lint of the RTL |
| `make model` | the Murphi models of the protocol and of the bank pipeline (needs the Debian package `rumur`; outside CI) |
| `make tile-place`, `tile-cts`, `tile-abstract` | the tile's flow, each stage saved under `build/flow/tile/` |
| `make engine-place` | the top's flow through placement with the tile's abstract |
| `make tile-paths`, `engine-paths` | the functional paths of a placed level, by start point |

`build/` is a scratch folder; every result is rebuilt from the committed files.
Four threads are used for every tool run. `.ci/run` took 38 minutes on a clean
clone of commit 3d6475d (eight steps, `8 passed, 0 failed`),
most of it in the tile's placement and clock tree and the top's synthesis;
the aim is 20 minutes.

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
| `checks/` | the project's own checks: floorplan and scan targets, and the CI driver |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |
