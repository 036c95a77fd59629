#!/usr/bin/env bash
# Scan shift simulation of the tile's netlist and, when given, the engine's
# checks/scan_shift.sh OUT TILE_NETLIST [ENGINE_NETLIST]
set -uo pipefail
cd "$(dirname "$0")/.."

out=$1
tile_netlist=$2
engine_netlist=${3:-}
source checks/gate_common.sh

mkdir -p "$out"
report=$out/scan_shift.rpt
: > "$report"
failed=0

note() {
    echo "$*" | tee -a "$report"
}

for netlist in "$tile_netlist" $engine_netlist; do
    if [ ! -s "$netlist" ]; then
        note "missing netlist $netlist"
        note "SCAN FAIL"
        exit 1
    fi
done

started=$SECONDS
if ! make_models; then
    note "cell models failed, see $out/models/models.log"
    note "SCAN FAIL"
    exit 1
fi
lefs=$(kit_files TECH_LEF)$(kit_files SC_LEF)$(kit_files ADDITIONAL_LEFS)

levels=tile
if [ -n "$engine_netlist" ]; then
    levels="tile engine"
fi

for level in $levels; do
    dir=$out/$level
    mkdir -p "$dir"
    if [ "$level" = tile ]; then
        netlists=$tile_netlist
        define=
    else
        netlists="$tile_netlist $engine_netlist"
        define=-DRCE_SCAN_ENGINE
    fi
    note "== rce_$level: $netlists"

    # Chains as stitched in the netlist
    rm -f "$dir/chains.txt"
    timed "$dir/trace.log" env RCE_LEFS="$lefs" RCE_NETLISTS="$netlists" RCE_TOP="rce_$level" \
        RCE_CHAINS_FILE="$dir/chains.txt" openroad -no_init -exit -threads "$THREADS" checks/scan_trace.tcl
    trace_status=$?
    grep -E "^(chain|[0-9]+ chains|[0-9]+ scan flops|SE of|no scan_in|scan trace)" "$dir/trace.log" | tee -a "$report"
    if [ ! -s "$dir/chains.txt" ]; then
        note "trace failed, see $dir/trace.log"
        failed=1
        continue
    fi
    [ $trace_status -eq 0 ] || failed=1

    # Shift through every chain
    if ! verilate "$dir/obj" --top-module scan_shift_tb $define -o scan_shift \
        "$out/models/asap7_cells.v" $netlists checks/scan_shift_tb.sv; then
        note "build failed, see $dir/obj/build.log"
        failed=1
        continue
    fi
    timed "$dir/shift.log" "$dir/obj/scan_shift" +chains="$dir/chains.txt"
    sed -n '/^chain  netlist/,/^SCAN /p' "$dir/shift.log" | tee -a "$report"
    grep -q "^SCAN PASS" "$dir/shift.log" || failed=1
    note "trace $(step_time "$dir/trace.log"), build $(step_time "$dir/obj/build.log"), shift $(step_time "$dir/shift.log")"
done

note "elapsed $((SECONDS - started)) s"
if [ $failed -eq 0 ]; then
    note "SCAN PASS"
else
    note "SCAN FAIL"
fi
exit $failed
