#!/usr/bin/env bash
#==============================================================================
# check_floorplan_bad.sh
# Floorplan check on a DEF with one pin moved
#==============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lef=$flow_home/platforms/asap7/lef
placed=${1:-$root/build/flow/results/asap7/leery_cata/base/3_place.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$placed" "$work/moved.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
place = r"(- {name} .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))"
moved = re.search(place.format(name=re.escape("lane1_data[7]")), text, re.S)
target = re.search(place.format(name=re.escape("lane1_data[8]")), text, re.S)
x = int(target.group(2)) + 200
text = text[:moved.start(2)] + str(x) + text[moved.end(2):]
open(sys.argv[2], "w").write(text)
PYTHON

set +e
python3 "$root/scripts/check_floorplan.py" --def "$work/moved.def" \
  --config "$root/flow/config.mk" \
  --lef "$lef/asap7_tech_1x_201209.lef" "$lef/asap7sc7p5t_28_R_1x_220121a.lef" \
        "$lef/asap7sc7p5t_28_L_1x_220121a.lef" "$lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
        "$lef/fakeregfile_64x64.lef" "$lef/fakeram_256x128.lef" > "$work/check.log"
status=$?
set -e
cat "$work/check.log"

if [ "$status" -ne 1 ] || ! grep -q "MISS south order: position 77: lane1_data\[8\], expected lane1_data\[7\]" "$work/check.log"; then
  echo "BAD INPUT NOT CAUGHT"
  exit 1
fi
echo "BAD INPUT CAUGHT"
