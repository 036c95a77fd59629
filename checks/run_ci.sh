#!/usr/bin/env bash
# The checks of every landing, each a step that passes or fails; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
source checks/steps.sh

# A run counts only when it ends in PASS, OPEN or PARTIAL.
function_verdict() {
    verdict "PASS|OPEN|PARTIAL" "$@"
}

tile=build/flow/tile/results/asap7/rce_tile/base
engine=build/flow/engine/results/asap7/rce_engine/base

step function_engine function_verdict "$out/function_engine" signoff/rce_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_engine
step function_tile function_verdict "$out/function_tile" signoff/rce_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_tile
step xcheck make xcheck
step tile_gplace make tile-gplace
step tile_floorplan_targets env RCE_LEVEL=tile RCE_STAGE=floorplan RCE_ODB=$tile/2_floorplan.odb RCE_CONFIG=flow/tile/config.mk \
    openroad -no_init -exit -threads 4 checks/floorplan_targets.tcl
step tile_placed_targets env RCE_LEVEL=tile RCE_STAGE=placed RCE_ODB=$tile/3_3_place_gp.odb RCE_CONFIG=flow/tile/config.mk \
    openroad -no_init -exit -threads 4 checks/floorplan_targets.tcl
step early_tile function_verdict "$out/early_tile" signoff/rce_tile.toml --early $tile/3_3_place_gp.odb --out build/ci/early_tile
step engine_synth make TILE_VIEW_STAGE=3_place tile-abstract engine-synth
step early_engine function_verdict "$out/early_engine" signoff/rce_engine.toml --early $engine/1_2_yosys.v --out build/ci/early_engine

summary
