#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
STEP_PREFIX=ci
source scripts/steps.sh

# Share CI_JOBS between the two lines: a quarter, at least one, for the flow,
# and the rest for the function checks, whose mutant runs take the longest
JOBS=${CI_JOBS:-8}
FLOW_THREADS=$((JOBS / 4))
[ "$FLOW_THREADS" -ge 1 ] || FLOW_THREADS=1
FUNCTION_JOBS=$((JOBS - FLOW_THREADS))
[ "$FUNCTION_JOBS" -ge 1 ] || FUNCTION_JOBS=1
echo "ci: $JOBS jobs, $FUNCTION_JOBS for the function checks and $FLOW_THREADS for the flow"

# Check the verdict line of a signoff run
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"' _ "$@"
}

# Tile through placement, the top's synthesis on it, and their early runs.
# The stages get CI's share of threads, which is part of their stamps, so a
# build/ made with other thread counts is rebuilt from synthesis.
flow_line() {
  step tile_flow make tile-ci THREADS="$FLOW_THREADS"
  step tile_check make tile-check THREADS="$FLOW_THREADS"

  # Show that the floorplan check fails on a bad input
  sed 's/"start": 0.52/"start": 0.60/' flow/sts_tile/targets.json > "$OUT/bad_targets.json"
  step_fails floorplan_check_bad "FAIL settings utilization" \
    openroad -python -exit scripts/check_floorplan.py "$OUT/bad_targets.json" flow/sts_tile/settings.json build/sts_tile/4_place.odb

  signoff_step tile_early signoff/sts_tile.toml --early build/sts_tile/4_place.odb --out build/signoff/ci_tile_early -j "$FLOW_THREADS"
  step top_synth make top-synth TOP_TILE_DB=build/sts_tile/4_place.odb TOP_TILE_STAGE=tile-place TOP_VIEW_CORNERS=ss \
    THREADS="$FLOW_THREADS"
  signoff_step top_early signoff/grasmere_sts.toml --early build/grasmere_sts/1_synth.v --out build/signoff/ci_top_early -j "$FLOW_THREADS"
}
start_group flow flow_line

# Lock and model
step lock signoff lock
step model_tests python3 -m unittest model.test_model
step vectors bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# Four-state simulation of the top after reset
step four_state make four-state

# Pass length on the RTL, from SEARCH to the last corrected tap written
step pass_timing make pass-timing PASS_TIMING_JOBS="$FUNCTION_JOBS"

# Function checks of both levels
signoff_step top_function signoff/grasmere_sts.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function -j "$FUNCTION_JOBS"
signoff_step tile_function signoff/sts_tile.toml --only lock,design,bench --out build/signoff/ci_tile_function -j "$FUNCTION_JOBS"

join_groups
step_summary
