#!/usr/bin/env bash
# Cancellation pass timing on the RTL

set -euo pipefail
cd "$(dirname "$0")/.."

OUT=${PASS_TIMING_OUT:-build/pass_timing}
JOBS=${PASS_TIMING_JOBS:-4}
PROBE=tests/pass_timing/pass_timing_tb.sv
DESIGN=designs/grasmere_sts.json
# Grasmere-STS specification, section Cancellation pass: a pass takes at most 56
# cycles from the start of its search to the last corrected tap written
# (requirement 3). The locked limits hold no goal for it, since it ends
# inside the tiles where no port shows it, so this check is its judge.
LIMIT=56
mkdir -p "$OUT"

fail() {
  echo "pass_timing: FAIL: $1"
  exit 1
}

# Check the tools and the inputs
for tool in verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$PROBE" "$DESIGN"; do
  [ -f "$file" ] || fail "$file not found"
done

# Take the RTL, bench and runs from the design description
limit=$LIMIT
[[ "$limit" =~ ^[0-9]+$ ]] || fail "the limit '$limit' is not a cycle count"
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN")
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$DESIGN")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$DESIGN")
echo "pass_timing: ${#files[@]} RTL files, ${#runs[@]} runs, limit $limit cycles"

# A file named on the command line replaces the design file of the same name, so that a damaged
# copy can be run
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "$replacement not found"
  found=0
  for index in "${!files[@]}"; do
    if [ "$(basename "${files[$index]}")" = "$(basename "$replacement")" ]; then
      echo "pass_timing: ${files[$index]} replaced by $replacement"
      files[$index]=$replacement
      found=1
    fi
  done
  [ "$found" = 1 ] || fail "no design file is named $(basename "$replacement")"
done

# Build the bench with the probe around it
echo "pass_timing: building with Verilator"
rm -rf "$OUT/obj"
verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" --build-jobs "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-assign unique --x-initial unique --Mdir "$OUT/obj" --top-module pass_timing_tb -o pass_timing \
  tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v tb/models/ICGx1_ASAP7_75t_R.v \
  "${files[@]}" "${bench_files[@]}" "$PROBE" > "$OUT/build.log" 2>&1 || {
  tail -n 20 "$OUT/build.log"
  fail "the build failed, see $OUT/build.log"
}

# Run every bench run and judge its lines
longest=0
longest_run=""
measured=0
failed=""
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$OUT/$name.log"
  status=0
  # shellcheck disable=SC2086
  timeout 600 "$OUT/obj/pass_timing" $run "+period_ns=$period" "+pass_limit=$limit" > "$log" 2>&1 || status=$?
  problems=""
  if [ "$status" != 0 ]; then
    problems="$problems exit status $status;"
  fi
  if ! grep -q "^BENCH PASS$" "$log" || grep -q "^BENCH FAIL" "$log"; then
    problems="$problems no BENCH PASS;"
  fi
  if ! grep -q "^PASS TIMING PASS$" "$log" || grep -q "^PASS TIMING FAIL" "$log"; then
    problems="$problems no PASS TIMING PASS;"
  fi
  if grep -q "%Error\|Assertion failed" "$log"; then
    problems="$problems an error from the simulator;"
  fi
  figures=$(grep -c "^FIGURE pass_cycles " "$log" || true)
  summary=$(grep "^pass timing: run " "$log" | sed 's/^pass timing: run //' || true)
  [ -n "$summary" ] || problems="$problems no pass count;"
  if [ "$figures" -gt 1 ]; then
    problems="$problems $figures FIGURE pass_cycles lines;"
  elif [ "$figures" = 1 ]; then
    value=$(grep "^FIGURE pass_cycles " "$log" | awk '{print $3}')
    measured=$((measured + 1))
    if [ "$value" -gt "$longest" ]; then
      longest=$value
      longest_run=$name
    fi
    summary="$summary, longest $value cycles"
  fi
  grep "^pass timing: ERROR" "$log" | head -n 3 || true
  if [ -n "$problems" ]; then
    failed="$failed $name"
    echo "pass_timing: $name failed:$problems log $log"
  else
    echo "pass_timing: $summary"
  fi
done

# Judge the longest pass over all runs
[ "$measured" -gt 0 ] || fail "no run measured a pass"
echo "pass_timing: longest pass $longest cycles ($longest_run), limit $limit, from $measured runs with passes"
[ -z "$failed" ] || fail "runs failed:$failed"
[ "$longest" -le "$limit" ] || fail "the longest pass takes $longest cycles, more than $limit"
echo "pass_timing: PASS"
