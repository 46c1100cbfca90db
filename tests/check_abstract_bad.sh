#!/bin/sh
#==============================================================================
# check_abstract_bad.sh
# Abstract check on wrong models and a moved pin
#==============================================================================

# Each case copies the hand-off views into a folder of its own, breaks one of
# them and runs the abstract check at func SS alone. Every case must end in
# ABSTRACT CHECK FAIL; an incomplete check (ABSTRACT CHECK ERROR) or a pass
# fails this test.
#   corner  the FF timing model in place of the SS one
#   mode    the scan timing model in place of the func one
#   pin     one south-edge pin of the LEF moved by half an M5 track
# Arguments: the built views, a work folder, then any make arguments.
set -u
views=${1:-build/handoff}
work=${2:-build/handoff/check_bad}
[ $# -ge 2 ] && shift 2 || shift $#
failed=0

for name in leery_cata.lef leery_cata.v leery_cata.spef leery_cata_func_SS.lib \
  leery_cata_func_SS.sdc leery_cata_func_FF.lib leery_cata_scan_SS.lib; do
  if [ ! -s "$views/$name" ]; then
    echo "check_abstract_bad: $views/$name is missing; run make handoff first"
    exit 1
  fi
done

# $1 case name; the views are set up in $work/$1 before the call
run_case() {
  make -f flow/handoff.mk handoff-check HANDOFF_MODES=func HANDOFF_CHECK_CORNERS=SS \
    HANDOFF_CHECK_VIEWS="$work/$1" HANDOFF_CHECK_DIR="$work/$1/check" "$@" \
    > "$work/$1.log" 2>&1
  status=$?
  if [ $status -eq 0 ] || ! grep -q '^ABSTRACT CHECK FAIL' "$work/$1.log"; then
    echo "check_abstract_bad: case $1 gave exit $status without ABSTRACT CHECK FAIL"
    tail -5 "$work/$1.log"
    failed=1
  else
    grep -m 3 '^  func SS\|^  LEF' "$work/$1.log" | sed "s/^/$1: /"
    grep '^ABSTRACT CHECK FAIL' "$work/$1.log" | sed "s/^/$1: /"
  fi
}

# $1 case name: a folder with the good views, the large ones linked
set_up() {
  rm -rf "${work:?}/$1"
  mkdir -p "$work/$1"
  for name in leery_cata.v leery_cata.spef; do
    ln -s "$(cd "$views" && pwd)/$name" "$work/$1/$name"
  done
  cp "$views/leery_cata.lef" "$views/leery_cata_func_SS.lib" "$views/leery_cata_func_SS.sdc" "$work/$1/"
}

# Model of another corner
set_up corner
cp "$views/leery_cata_func_FF.lib" "$work/corner/leery_cata_func_SS.lib"
run_case corner "$@"

# Model of another mode
set_up mode
cp "$views/leery_cata_scan_SS.lib" "$work/mode/leery_cata_func_SS.lib"
run_case mode "$@"

# Pin off its track
set_up pin
awk '/^  PIN out_data\[5\]$/ { moved = 1 }
     moved && /^ *RECT / { $2 += 0.024; $4 += 0.024; $0 = "        " $0; moved = 0 }
     { print }' "$views/leery_cata.lef" > "$work/pin/leery_cata.lef"
if cmp -s "$views/leery_cata.lef" "$work/pin/leery_cata.lef"; then
  echo "check_abstract_bad: the pin to move was not found"
  failed=1
fi
run_case pin "$@"

if [ $failed -eq 0 ]; then
  echo "check_abstract_bad: every broken view failed as expected"
fi
exit $failed
