# Massasauga-RCE

Massasauga-RCE is the remote-read combining engine at each router endpoint of
our graph-analytics accelerator. Four cores send word reads into it; reads to
an address that already has a read in flight are merged onto that address's
waiter list, so the router sees one read per address, and the response is
fanned out to every waiter. The engine is eight copies of one hardened
combining tile (`rce_tile`) under a shared top (`rce_engine`), in ASAP7 with
OpenROAD-flow-scripts, at a 1.125 GHz core clock.

![The routed engine, run e18c](runs/engine_e18c_routed.png)

*The routed engine (run e18c, commit 7c9936c): two rows
of four tile copies (in red, the top's M6 blockages over the reserved bands),
the spine's wires between them with the response ingress in its middle, the
west and east strips, and the core clock pin at the south edge. Picture made
by `flow/scripts/layout_png.tcl`.*

**Status: the tile is signed off; the engine is not.** The tile (run r13)
passes sign-off on commit aff2d35 (`SIGNOFF PASS`, 27 checks): r10b's routed
tile with a threshold-voltage ECO of 19 swaps, which keeps every wire (setup
+4.3 ps at SS, r10b -8.4 ps; hold +4.7 ps at FF). The ECO
(`flow/scripts/vt_eco.tcl`) takes capturing registers, gates and path cells
to SLVT and the clock buffers above a capturing register to RVT for useful
skew, and keeps a swap only if it helps (`runs/e17-r13-eco.rst`). The tile
views now carry the input pins' slew limit, whose absence hid a 460 um
unbuffered net into four tiles' `dsp_tag[1]` (819 ps of slew on e16). The
engine (run e18c) repairs slew once more after its setup repair at global
routing, routes to 0 markers, and takes the same ECO. Sign-off of e18c on
commit 7c9936c passes 28 checks, routing, DRC, LVS, clocks, IR, electrical
(no slew miss left; e16: 16) and the level check among them, and leaves
setup open: -8.4 ps at SS at 4 endpoints (`core_req1_valid` into port 1's
skid word gate enable, every cell on it SLVT already; e16: -21.2 ps at 25),
hold +1.0 ps at FF. Two repairs
that route the engine again were tried and dropped (e17). Every miss is
listed in `signoff/pending`. `make signoff`, the rebuild of both levels from
a clean checkout with every check, has not been run whole yet. The RTL is
frozen at commit 8bae836, with four changes since, each with its proof and
reason in `runs/rtl-freeze.rst`.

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
| tile setup slack, SS, 888 ps, routed | at least 0 | +4.3 ps (r10b before the threshold-voltage ECO: -8.4 ps at 10 of 11,285 endpoints) | sign-off, r13, aff2d35 |
| tile hold slack, routed, all corners | at least 0 | +4.7 ps (FF; r10b +6.1 ps) | sign-off, r13, aff2d35 |
| tile port-register skew | 5% of the period (44.4 ps) | 17.3 ps; clock slew 26.9 ps at TT | sign-off, r13, aff2d35 |
| engine setup slack, routed, before and after the threshold-voltage ECO (flow extraction, SS) | at least 0 | -24.2 ps at 51 endpoints routed; -5.3 ps at one after the ECO (47 swaps) | e18, f566d0d; e18c, 7c9936c |
| engine setup and hold slack, routed (sign-off) | at least 0 | setup -8.4 ps at SS (4 of 14,658 endpoints, -12.1 ps in all; `core_req1_valid` into port 1's skid word gate enable; e16: -21.2 ps at 25), hold +1.0 ps at FF | sign-off, e18c, 7c9936c |
| engine DRC and LVS, routed | clean | router: 0 markers; LVS: no short or open; deck: passes (sign-off's sample of 238 windows) | sign-off, e18c, 7c9936c (`runs/e17-r13-eco.rst`) |
| static IR drop, engine (sign-off, workload power) | 1.6% | 0.97% | sign-off, e18c, 7c9936c |
| engine port-register skew and clock slew, routed | 5% of the period (44.4 ps); 60 ps at TT | 36.0 ps; clock slew 43.9 ps at TT (e16: 38.0 ps, 46.3 ps) | sign-off, e18c, 7c9936c |
| SLVT share of cells | at most 32% | tile 16.8%, top 18.3%, engine 17.0% (routed r13 and e18c; RVT: 7 tile cells, 18 top cells) | `make slvt-share`, 7c9936c |
| flat timing across the hierarchy (own check), routed | setup and hold at least 0 | setup -15.0 ps at SS (15 endpoints), worst from the request crossbar's lane 0 `addr_q[36]` into tile 3 (e16: -80.6 ps into tile 0's drain, fixed by the views' input slew limit); hold -4.9 ps at SS at 7 endpoints inside the top, which the top alone reads at +3.1 ps | `make flat-timing`, e18c and r13, 7c9936c |
| tile global route overflow | none | 0 (M2 60.1%) | r07, 7af21f9 |
| engine global route overflow | none | 0 (e09: 6,683; e07, the last routed run before it: 1,571) | e12, 5ccc166 |
| tile DRC, routed | clean | 0 router markers (r10b's wires, unchanged); deck passes (sign-off's sample of windows) | sign-off, r13, aff2d35 |
| tile LVS (traced) | clean | no short or open | sign-off, r13, aff2d35 |
| static IR drop at 1.25 times the virus power, tile | 1% of the 3% | 0.71% at 1.0 times (sign-off's own run, limit 0.8%) | sign-off, r13, aff2d35 |
| static IR drop, top and every placement | 3% per rail | top's cells 0.61% at worst (VSS, workload_high); placements' sums 0.74% to 1.43% (routed e18c with r13; placed e07: 3.9% and 4.7% on the top's cells) | `make ir-report`, 7c9936c |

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
| `make lint` | Verilator lint of the RTL, with the two waivers of sim/lint_waivers.vlt and their reasons |
| `make model` | the Murphi models of the protocol and of the bank pipeline (needs the Debian package `rumur`; outside CI) |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-abstract` | the tile's flow, each stage saved under `build/flow/tile/`; views from the routed tile |
| `make engine-place`, `engine-cts`, `engine-grt`, `engine-route`, `engine-final` | the top's flow with the tile's views |
| `make tile-paths`, `engine-paths` | the functional paths of a placed level, by start point |

`build/` is a scratch folder; every result is rebuilt from the committed files.
Flow runs use eight threads and the own checks four. `.ci/run` took 17 minutes
on a clean clone of commit 170c14e with an empty home folder (nine steps,
`9 passed, 0 failed`), most of it in sign-off's mutants and the tile's
placement. On a clean clone of 7c9936c it passed again (`9 passed, 0 failed`)
in 23 minutes, at nice 10 beside a sign-off run and the own checks.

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
