# Kit files and cell models shared by the gate-level scripts, sourced by them

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
THREADS=${THREADS:-4}
if [ "$THREADS" -gt 4 ]; then
    THREADS=4
fi

# The kit's Liberty and LEF files as the flow lists them for both levels. The tile's own views, which
# the engine's configuration adds, stay out because the tile is simulated from its netlist.
kit_files() {
    local variable=$1
    local level
    for level in tile engine; do
        make --no-print-directory -f "$FLOW_HOME/Makefile" FLOW_HOME="$FLOW_HOME" \
            DESIGN_CONFIG="$PWD/flow/$level/config.mk" WORK_HOME="$out/orfs" "print-$variable" |
            sed "s/^$variable://" | tr ' ' '\n'
    done | grep "^$FLOW_HOME/platforms/" | awk '!seen[$0]++' | tr '\n' ' '
}

# One step into its own log, which ends with its elapsed time and peak memory
timed() {
    local log=$1
    shift
    : > "$log"
    /usr/bin/time -f "timed %e %M" -a -o "$log" "$@" >> "$log" 2>&1
}

step_time() {
    awk '$1 == "timed" {printf "%.0f s (%.2f GB)", $2, $3 / 1048576}' "$1"
}

make_models() {
    local liberty
    liberty=$(kit_files LIB_FILES)
    if [ -z "$liberty" ]; then
        echo "no Liberty files from the flow's configuration"
        return 1
    fi
    mkdir -p "$out/models"
    timed "$out/models/models.log" env RCE_LIBERTY="$liberty" RCE_MODELS="$out/models/asap7_cells.v" \
        yosys -q -c checks/gate_models.tcl
}

verilate() {
    local dir=$1
    shift
    mkdir -p "$dir"
    timed "$dir/build.log" verilator --binary --timing -j "$THREADS" --build-jobs "$THREADS" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-PINMISSING -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --timescale 1ns/1ps --Mdir "$dir" "$@"
}
