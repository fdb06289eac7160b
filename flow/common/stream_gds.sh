#!/usr/bin/env bash
# GDS from the final DEF with KLayout

set -euo pipefail

design=$1
def=$2
gds=$3
vt_tags=$4
platform=$FLOW_HOME/platforms/asap7
folder=$(dirname "$def")

# Write the technology file beside the DEF, because its LEF paths count
# from the DEF's folder and a via that is not found is only a warning
lefs="$platform/lef/asap7_tech_1x_201209.lef"
cells=""
for tag in $vt_tags; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
  cells="$cells $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds"
done
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$folder/klayout.lyt" \
  --lef-files $lefs \
  --reference-dir "$folder"

# Merge the cells' layouts under the routed top cell
log=$folder/logs/6_gds_klayout.log
klayout -zz -rd design_name="$design" \
  -rd in_def="$def" \
  -rd in_files="$cells" \
  -rd seal_file="" \
  -rd out_file="$gds" \
  -rd tech_file="$folder/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$log"

# Stop on a cell without layout or a LEF or via that was not found
if grep -qiE '^\[ERROR\]|warning.*(not found|could not|unknown|no such)' "$log"; then
  echo "stream_gds: problems in $log" >&2
  exit 1
fi
[ -s "$gds" ] || { echo "stream_gds: $gds was not written" >&2; exit 1; }
echo "Wrote $gds"
