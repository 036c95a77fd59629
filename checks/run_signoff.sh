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

# Layout, with each level's sign-off beside the work that does not need it. The thread counts are pinned
# (flow/flow.mk): the engine's layout takes the flow's 8 and the tile's sign-off 6 beside it, and each
# level's detailed route, which runs alone, takes 14. The engine's sign-off takes 8, and the views and the
# own checks, which follow one another, take theirs beside it.
step tile_layout make tile-final
step tile_views make tile-abstract
step_bg signoff_tile signoff_verdict "$out/signoff_tile" signoff/rce_tile.toml -j 6
step engine_layout make engine-final
join_steps

# The engine's sign-off needs the tile's whole run (its check levels), and none of the views.
step_bg signoff_engine signoff_verdict "$out/signoff_engine" signoff/rce_engine.toml -j 8
step views make views

# Own checks
for check in scan-shift gatesim xcheck flat-timing engine-model-check slvt-share utilization clock-report ir-report; do
    step "$check" make "$check"
done
join_steps

summary
