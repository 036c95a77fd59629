#!/usr/bin/env bash
# Latency run of the engine's bench on the netlists, zero delay
# checks/gatesim.sh OUT TILE_NETLIST ENGINE_NETLIST LATENCY_CYCLES HIT_INTERVAL_CYCLES
set -uo pipefail
cd "$(dirname "$0")/.."

out=$1
tile_netlist=$2
engine_netlist=$3
latency_wanted=$4
interval_wanted=$5
source checks/gate_common.sh

mkdir -p "$out"
report=$out/gatesim.rpt
: > "$report"

note() {
    echo "$*" | tee -a "$report"
}

fail() {
    note "$*"
    note "GATESIM FAIL"
    exit 1
}

for netlist in "$tile_netlist" "$engine_netlist"; do
    [ -s "$netlist" ] || fail "missing netlist $netlist"
done
note "netlists: $engine_netlist $tile_netlist"

started=$SECONDS
make_models || fail "cell models failed, see $out/models/models.log"

# The bench reaches the engine through its pins only, so it runs on the netlists unchanged.
verilate "$out/obj" --top-module rce_engine_tb -DRCE_GATE_SIM -o rce_engine_tb \
    "$out/models/asap7_cells.v" "$tile_netlist" "$engine_netlist" tb/rce_model_pkg.sv tb/rce_engine_tb.sv ||
    fail "build failed, see $out/obj/build.log"

timed "$out/latency.log" "$out/obj/rce_engine_tb" +test=latency +seed=1 +period_ns=0.888
grep -E "^(FIGURE|BENCH)" "$out/latency.log" | tee -a "$report"

latency=$(awk '$1 == "FIGURE" && $2 == "response_latency_cycles" {print $3}' "$out/latency.log")
interval=$(awk '$1 == "FIGURE" && $2 == "hit_interval_cycles" {print $3}' "$out/latency.log")
note "build $(step_time "$out/obj/build.log"), run $(step_time "$out/latency.log")"
note "elapsed $((SECONDS - started)) s"

grep -q "^BENCH PASS" "$out/latency.log" || fail "the bench did not pass, see $out/latency.log"
[ "$latency" = "$latency_wanted" ] || fail "response latency ${latency:-missing}, the RTL gives $latency_wanted"
[ "$interval" = "$interval_wanted" ] || fail "hit interval ${interval:-missing}, the RTL gives $interval_wanted"
note "GATESIM PASS"
