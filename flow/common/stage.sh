#!/usr/bin/env bash
# Flow stage with content stamps

set -euo pipefail

name=$1
shift
inputs=""
outputs=""
while [ $# -gt 0 ]; do
  case $1 in
    --in) inputs="$inputs $2"; shift 2 ;;
    --out) outputs="$outputs $2"; shift 2 ;;
    --) shift; break ;;
    *) echo "stage.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done
command=$1
stage=$(basename "$name")
stamp=$name.stamp
log=$(dirname "$name")/logs/$stage.log

# Hash the command and the content of every input, never their dates
digest() {
  printf 'command %s\n' "$command"
  for file in $inputs; do
    if [ ! -f "$file" ]; then
      echo "$stage: missing input $file" >&2
      return 1
    fi
    printf '%s %s\n' "$(sha256sum < "$file" | cut -c1-64)" "$file"
  done
}
wanted=$(digest)

# Skip the stage when its stamp matches and its outputs exist
current=yes
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$wanted" ]; then
  current=no
fi
for file in $outputs; do
  [ -f "$file" ] || current=no
done
if [ $current = yes ]; then
  echo "$stage: up to date"
  exit 0
fi

# Run the stage, then stamp it
mkdir -p "$(dirname "$log")"
rm -f "$stamp"
echo "$stage: running, log in $log"
start=$(date +%s)
if ! bash -c "$command" > "$log" 2>&1; then
  grep -E '^(\[ERROR|Error|ERROR)' "$log" | tail -n 20 || true
  tail -n 5 "$log"
  echo "$stage: FAILED after $(( $(date +%s) - start )) s, see $log" >&2
  exit 1
fi
for file in $outputs; do
  if [ ! -f "$file" ]; then
    echo "$stage: FAILED, $file was not written" >&2
    exit 1
  fi
done
grep -E '^(Synthesis|Floorplan|Scan|Report|Wrote)[: ]' "$log" || true
printf '%s\n' "$wanted" > "$stamp"
echo "$stage: done in $(( $(date +%s) - start )) s"
