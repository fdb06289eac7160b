#!/usr/bin/env bash
# Full build and sign-off of both levels. The tile's sign-off and own checks
# need only the tile, so they run beside the top's build; the top's own
# checks run beside the top's sign-off.

set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/signoff_all
TILE_JOBS=${SIGNOFF_TILE_JOBS:-4}
TOP_JOBS=${SIGNOFF_TOP_JOBS:-8}
mkdir -p "$OUT"
STEP_PREFIX=signoff
source scripts/steps.sh

# Run signoff whole on one level and keep its verdict
signoff_level() {
  local name=$1
  local config=$2
  local jobs=$3
  step "$name" bash -c 'signoff run "$1" --out "$2" -j "$3" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN)"' \
    _ "$config" "build/signoff/$name" "$jobs"
  grep -E "^SIGNOFF " "$OUT/$name.log" | tail -n 1 | sed "s/^/signoff: $name: /"
}

tile_checks() {
  signoff_level sts_tile signoff/sts_tile.toml "$TILE_JOBS"
  step tile_floorplan make tile-check TILE_CHECK_DB=build/sts_tile/6_final.odb
  step tile_scan make tile-scan
  step four_state make four-state
  step pass_timing make pass-timing
  step tile_clock make tile-clock
}

top_checks() {
  step top_floorplan make top-check TOP_CHECK_DB=build/grasmere_sts/6_final.odb
  step tile_metrics make tile-metrics
  step top_scan make top-scan
  step netlist_sim make netlist-sim
  step flat_timing make flat-timing
}

# Build the tile to GDS and its hand-off views, then the top on them while
# the tile is judged
step tile_build make tile-boundary
start_group tile_checks tile_checks
top_failed_before=$failed
step top_build make top-gds

# Judge the top, with its own checks beside it. A top that did not build is
# not judged: its database would be an earlier run's, or none
if [ "$failed" -eq "$top_failed_before" ]; then
  start_group top_checks top_checks
  signoff_level grasmere_sts signoff/grasmere_sts.toml "$TOP_JOBS"
else
  failed=$((failed + 1))
  failures="$failures grasmere_sts"
  echo "$STEP_PREFIX: grasmere_sts: FAILED, not run: the top did not build"
fi
join_groups

step_summary
