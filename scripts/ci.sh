#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${CI_JOBS:-8}
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=""

# Run one step, log it and count it
step() {
  local name=$1
  shift
  local log=$OUT/$name.log
  echo "ci: $name: running"
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 25 "$log"
    echo "ci: $name: FAILED in $(( $(date +%s) - start )) s, log $log"
  fi
}

# Expect a command to fail and print a given text
step_fails() {
  local name=$1
  local text=$2
  shift 2
  local log=$OUT/$name.log
  echo "ci: $name: running, expected to fail"
  if "$@" > "$log" 2>&1; then
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name: FAILED, the bad input passed"
  elif grep -q -- "$text" "$log"; then
    passed=$((passed + 1))
    echo "ci: $name: passed, the bad input failed with '$text'"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 10 "$log"
    echo "ci: $name: FAILED, no '$text' in $log"
  fi
}

# Check the verdict line of a signoff run
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"' _ "$@"
}

# Start the tile flow through placement beside the function checks
echo "ci: tile flow through placement starts in the background"
( make tile-ci > "$OUT/tile_flow.log" 2>&1 && make tile-check > "$OUT/tile_check.log" 2>&1; echo $? > "$OUT/tile_flow.rc" ) &
flow_pid=$!

# Lock and model
step lock signoff lock
step model_tests python3 -m unittest model.test_model
step vectors bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# Function checks of both levels
signoff_step top_function signoff/grasmere_sts.toml --only lock,design,bench,mutants --out build/signoff/ci_top_function -j "$JOBS"
signoff_step tile_function signoff/sts_tile.toml --only lock,design,bench --out build/signoff/ci_tile_function -j "$JOBS"

# Tile flow, its gate checks, the floorplan rules and the tile's constraints on the placed database
wait "$flow_pid"
step tile_flow bash -c "cat $OUT/tile_flow.log $OUT/tile_check.log 2>/dev/null; test \"\$(cat $OUT/tile_flow.rc)\" = 0"
signoff_step tile_early signoff/sts_tile.toml --early build/sts_tile/4_place.odb --out build/signoff/ci_tile_early -j 4

# Top synthesis on the placed tile's views, and its constraints before placement
step top_synth make top-synth
signoff_step top_early signoff/grasmere_sts.toml --early build/grasmere_sts/1_synth.v --out build/signoff/ci_top_early -j 4

# Show that the floorplan check fails on a bad input
sed 's/"start": 0.52/"start": 0.60/' flow/sts_tile/targets.json > "$OUT/bad_targets.json"
step_fails floorplan_check_bad "FAIL settings utilization" \
  openroad -python -exit scripts/check_floorplan.py "$OUT/bad_targets.json" flow/sts_tile/settings.json build/sts_tile/4_place.odb

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
