#!/bin/sh
#==============================================================================
# clock_report_bad.sh
# Clock report on an untreed, a moved and an over-slewed layout
#==============================================================================

# The placed design has no clock tree and must fail as such. A copy of the
# routed design has one rx_clk2 register moved to the die's far corner, and
# is read with a copy of the SDC that limits clock-path slew to 1 ps: both
# the rx_clk2 skew and the slew must fail. Placement parasitics are
# estimated in the second case, so that the move counts.
set -u
results=${1:-build/flow/results/asap7/leery_cata/base}
work=${2:-build/checks/clock_bad}
mkdir -p "$work"
failed=0

# No tree
python3 scripts/clock_report.py --def "$results/3_place.def" --out "$work/placed" \
  > "$work/placed.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q 'FAIL: no clock tree' "$work/placed.log"; then
  echo "clock_report_bad: the placed design gave exit $status without 'no clock tree'"
  failed=1
fi

# Moved sink and a slew limit
sed -E 's/^( *- u_lane_rx2\.open\$_DFF_P_ [A-Za-z0-9_]+ \+ [A-Z]+ \( )[0-9]+ [0-9]+/\1230000 140000/' \
  "$results/6_final.def" > "$work/moved.def"
if cmp -s "$results/6_final.def" "$work/moved.def"; then
  echo "clock_report_bad: the register to move was not found"
  failed=1
fi
cp constraints/leery_cata.sdc "$work/slew_limit.sdc"
echo 'set_max_transition -clock_path 1 [all_clocks]' >> "$work/slew_limit.sdc"
python3 scripts/clock_report.py --def "$work/moved.def" --sdc "$work/slew_limit.sdc" \
  --out "$work/moved" > "$work/moved.log" 2>&1
status=$?
if [ $status -ne 1 ]; then
  echo "clock_report_bad: the moved register gave exit $status, expected 1"
  failed=1
fi
grep -Eq '^rx_clk2 +slow .*FAIL skew' "$work/moved.log" \
  || { echo "clock_report_bad: rx_clk2 skew did not fail"; failed=1; }
grep -Eq '^Clock-path slew \(func slow\): limit 1 ps.*FAIL' "$work/moved.log" \
  || { echo "clock_report_bad: the clock-path slew did not fail"; failed=1; }

if [ $failed -eq 0 ]; then
  grep -h 'no clock tree on\|^rx_clk2\|^Clock-path slew (func' "$work/placed.log" "$work/moved.log"
  echo "clock_report_bad: every broken input failed as expected"
fi
exit $failed
