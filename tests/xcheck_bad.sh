#!/bin/sh
#==============================================================================
# xcheck_bad.sh
# Reset X check on an RTL copy without out_valid reset
#==============================================================================

# A throwaway copy of the RTL has the reset of out_valid taken out of the
# output stage, so out_valid is unknown until its first update after the
# reset ends. The check must fail and name out_valid.
set -u
work=${1:-build/checks/xcheck_bad}
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"

sed -i "/^      out_valid <= 1'b0;$/d" "$work/rtl/out_stage.sv"
if cmp -s rtl/out_stage.sv "$work/rtl/out_stage.sv"; then
  echo "xcheck_bad: the reset of out_valid was not found"
  exit 1
fi

if make --no-print-directory -f tools/checks.mk xcheck-rtl RTL_DIR="$work/rtl" \
     CHECKS_DIR="$work" EXCERPTS="$work" > "$work/run.log" 2>&1; then
  echo "xcheck_bad: the copy without a reset on out_valid passed"
  exit 1
fi
if ! grep -q 'unknown control output.*out_valid' "$work/xcheck/rtl.log"; then
  echo "xcheck_bad: the failure did not name out_valid"
  exit 1
fi
grep -m 2 'XCHECK' "$work/xcheck/rtl.log"
echo "xcheck_bad: the broken copy failed as expected"
