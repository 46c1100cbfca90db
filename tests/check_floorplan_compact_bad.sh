#!/usr/bin/env bash
#==============================================================================
# check_floorplan_compact_bad.sh
# Compact floorplan check on release 1.0's outline
#==============================================================================
set -euo pipefail

# Release 1.0's placed layout starts at 53% in a 35,284 um2 outline, outside
# the compact range, so the check with the compact settings must fail on
# utilization.
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lef=$flow_home/platforms/asap7/lef
placed=${1:-$root/build/flow/results/asap7/leery_cata/base/3_place.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat "$root/flow/config.mk" "$root/flow/compact/config.mk" > "$work/config.mk"

set +e
python3 "$root/scripts/check_floorplan.py" --def "$placed" --config "$work/config.mk" \
  --lef "$lef/asap7_tech_1x_201209.lef" "$lef/asap7sc7p5t_28_R_1x_220121a.lef" \
        "$lef/asap7sc7p5t_28_L_1x_220121a.lef" "$lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
        "$lef/fakeregfile_64x64.lef" "$lef/fakeram_256x128.lef" > "$work/check.log"
status=$?
set -e
cat "$work/check.log"

if [ "$status" -ne 1 ] || ! grep -q "^MISS utilization: .* outside " "$work/check.log"; then
  echo "BAD INPUT NOT CAUGHT"
  exit 1
fi
echo "BAD INPUT CAUGHT"
