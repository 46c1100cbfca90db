#!/bin/sh
#==============================================================================
# bus_report_bad.sh
# Pointer bus report on a broken placement
#==============================================================================

# Moves one write-pointer first stage of lane 2 to the die's far corner, so
# that its bit is late by far more than the spread limit, and expects the
# report to fail on it (exit 1). A second copy drops that bus's first stages
# from the query, and must end as an incomplete report (exit 2).
set -u
def=${1:-build/flow/results/asap7/leery_cata/base/3_place.def}
work=${2:-build/checks/bus_bad}
mkdir -p "$work"

# Far first stage
sed -E 's/^( *- u_lane_drain2\.u_sync_write_gray\.stage1\\\[3\\\]\$_DFF_P_ [A-Za-z0-9_]+ \+ PLACED \( )[0-9]+ [0-9]+/\1230000 140000/' \
  "$def" > "$work/far_stage.def"
if cmp -s "$def" "$work/far_stage.def"; then
  echo "bus_report_bad: the first stage to move was not found in $def"
  exit 1
fi
python3 scripts/bus_report.py --def "$work/far_stage.def" --out "$work/far_stage"
status=$?
if [ $status -ne 1 ]; then
  echo "bus_report_bad: far first stage gave exit $status, expected 1"
  exit 1
fi

# Renamed first stages
sed -e 's/u_lane_drain2\.u_sync_write_gray\.stage1/u_lane_drain2.u_sync_write_gray.renamed/g' \
  "$def" > "$work/no_stage.def"
python3 scripts/bus_report.py --def "$work/no_stage.def" --out "$work/no_stage"
status=$?
if [ $status -ne 2 ]; then
  echo "bus_report_bad: missing first stages gave exit $status, expected 2"
  exit 1
fi

echo "bus_report_bad: both broken inputs failed as expected"
