#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
source scripts/steps.sh

# MODEL
step model_tests python3 -m unittest discover -s model -p 'test_*.py' -v
step cases_current bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases && test -z "$(git status --porcelain -- tests/cases)"'

step xprop sh tests/xprop/run.sh

# FUNCTION AT BOTH LEVELS
# Both levels compile the whole bench, so they run side by side with the flow.
function_threads=$(( (threads + 1) / 2 ))
signoff run signoff/thp_tile.toml -j "$function_threads" --only lock,design,bench,mutants,coverage \
    --out "$out/signoff_tile" >"$out/signoff_tile_function.log" 2>&1 &
tile_function=$!
signoff run signoff/thp_top.toml -j "$function_threads" --only lock,design,bench,mutants,coverage \
    --out "$out/signoff_top" >"$out/signoff_top_function.log" 2>&1 &
top_function=$!

# FLOW THROUGH GLOBAL PLACEMENT
flow_threads=$(( threads > 4 ? 4 : threads ))
step tile_place make ci-place BLOCK=thp_tile THREADS="$flow_threads"
step tile_early signoff run signoff/thp_tile.toml -j "$flow_threads" --early build/thp_tile/2_1_gpl.odb --out "$out/early_tile"
step tile_floorplan_targets openroad -exit -no_init -db build/thp_tile/2_1_gpl.odb scripts/check_floorplan.tcl
step top_synth make synth BLOCK=thp_top THREADS="$flow_threads"
step top_early signoff run signoff/thp_top.toml -j "$flow_threads" --early build/thp_top/synth/thp_top.v --out "$out/early_top"

collect signoff_tile_function "$tile_function"
collect signoff_top_function "$top_function"

summary
