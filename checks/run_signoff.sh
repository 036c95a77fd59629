#!/usr/bin/env bash
# Full sign-off from the committed files: both levels to GDS, the sign-off command on both, then the
# project's own checks. Every step runs; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
source checks/steps.sh

# Only SIGNOFF PASS is signed off, so an OPEN verdict (every miss pending) fails the step too.
signoff_verdict() {
    verdict "PASS" "$@"
}

# Layout
step tile_layout make tile-final
step tile_views make tile-abstract
step engine_layout make engine-final

# Sign-off command
step signoff_tile signoff_verdict "$out/signoff_tile" signoff/rce_tile.toml
step signoff_engine signoff_verdict "$out/signoff_engine" signoff/rce_engine.toml

# Own checks
for check in scan-shift gatesim xcheck flat-timing slvt-share utilization clock-report ir-report; do
    step "$check" make "$check"
done

summary
