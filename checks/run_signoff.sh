#!/usr/bin/env bash
# Full sign-off from the committed files: both levels to GDS, the sign-off command on both, then the
# project's own checks. Every step runs; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - started)) s), last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log" | sed 's/^/    /'
    fi
}

# Only SIGNOFF PASS is signed off, so an OPEN verdict (every miss pending) fails the step too.
verdict() {
    local log=$1
    shift
    signoff run "$@" > "$log.full" 2>&1
    cat "$log.full"
    tail -n 1 "$log.full" | grep -q "^SIGNOFF PASS"
}

# Layout
step tile_layout make tile-final
step tile_views make tile-abstract
step engine_layout make engine-final

# Sign-off command
step signoff_tile verdict "$out/signoff_tile" signoff/rce_tile.toml
step signoff_engine verdict "$out/signoff_engine" signoff/rce_engine.toml

# Own checks
for check in scan-shift gatesim xcheck flat-timing slvt-share utilization clock-report ir-report; do
    step "$check" make "$check"
done

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
