# Counted steps of a check script

passed=0
failed=0
failures=""

# Run one step, log it and count it
step() {
  local name=$1
  shift
  local log=$OUT/$name.log
  echo "$STEP_PREFIX: $name: running"
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "$STEP_PREFIX: $name: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 25 "$log"
    echo "$STEP_PREFIX: $name: FAILED in $(( $(date +%s) - start )) s, log $log"
  fi
}

# Expect a command to fail and print a given text
step_fails() {
  local name=$1
  local text=$2
  shift 2
  local log=$OUT/$name.log
  echo "$STEP_PREFIX: $name: running, expected to fail"
  if "$@" > "$log" 2>&1; then
    failed=$((failed + 1))
    failures="$failures $name"
    echo "$STEP_PREFIX: $name: FAILED, the bad input passed"
  elif grep -q -- "$text" "$log"; then
    passed=$((passed + 1))
    echo "$STEP_PREFIX: $name: passed, the bad input failed with '$text'"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 10 "$log"
    echo "$STEP_PREFIX: $name: FAILED, no '$text' in $log"
  fi
}

# Run a group of steps in a background shell that prints as it goes and
# leaves its counts for join_groups
group_pids=()
group_names=()
start_group() {
  local name=$1
  shift
  rm -f "$OUT/$name.counts"
  ( passed=0; failed=0; failures=""; STEP_PREFIX="$STEP_PREFIX: $name"; "$@"
    echo "$passed $failed$failures" > "$OUT/$name.counts" ) &
  group_pids+=("$!")
  group_names+=("$name")
}

# Wait for every group and add its counts; a group that left none failed
join_groups() {
  local index counts group_passed group_failed group_failures
  for index in "${!group_pids[@]}"; do
    wait "${group_pids[$index]}"
    counts=$OUT/${group_names[$index]}.counts
    if [ -f "$counts" ] && read -r group_passed group_failed group_failures < "$counts"; then
      passed=$((passed + group_passed))
      failed=$((failed + group_failed))
      failures="$failures${group_failures:+ $group_failures}"
    else
      failed=$((failed + 1))
      failures="$failures ${group_names[$index]}"
      echo "$STEP_PREFIX: ${group_names[$index]}: FAILED, the group left no counts"
    fi
  done
  group_pids=()
  group_names=()
}

# Print the count and fail if any step failed
step_summary() {
  echo "$STEP_PREFIX: failed steps:${failures:- none}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
