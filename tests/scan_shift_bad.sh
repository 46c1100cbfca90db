#!/bin/sh
#==============================================================================
# scan_shift_bad.sh
# Scan shift test on broken chains and lists
#==============================================================================

# Each case must fail: a missing chain list, a list whose chain 3 claims the
# wrong parity, and a netlist in which one scan input of chain 9 is tied low.
set -u
results=${1:-build/flow/results/asap7/leery_cata/base}
work=${2:-build/checks/scan_bad}
mkdir -p "$work"
failed=0

run() {
  make --no-print-directory -f tools/checks.mk scan-shift CHECKS_DIR="$work/$1" \
    EXCERPTS="$work/$1" SCAN_CHAINS="$2" CHECK_NETLIST="$3" > "$work/$1.log" 2>&1
}

expect_chain() {
  if ! grep -Eq "^ +$2 .* [1-9][0-9]* +[0-9]+$" "$work/$1.log"; then
    echo "scan_shift_bad: $1 did not report chain $2 as failing"
    failed=1
  fi
}

# Missing chain list
if run no_list "$work/none.tsv" "$results/6_final.v"; then
  echo "scan_shift_bad: a missing chain list passed"
  failed=1
fi
grep -q 'no chain list' "$work/no_list.log" || { echo "scan_shift_bad: no_list gave no reason"; failed=1; }

# Wrong parity on chain 3
awk -F'\t' 'BEGIN { OFS = "\t" } $1 == 3 { $4 = 1 - $4 } { print }' \
  "$results/scan_chains.tsv" > "$work/wrong_parity.tsv"
if run wrong_parity "$work/wrong_parity.tsv" "$results/6_final.v"; then
  echo "scan_shift_bad: a wrong parity passed"
  failed=1
fi
expect_chain wrong_parity 3

# Scan input tied low in the middle of chain 9
flop=$(awk -F'\t' '$1 == 9 && $5 == 300 { print $6 }' "$results/scan_chains.tsv")
awk -v name="\\$flop " '
  index($0, name) { hit = 1 }
  hit && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); hit = 0 }
  { print }' "$results/6_final.v" > "$work/cut_chain.v"
if cmp -s "$results/6_final.v" "$work/cut_chain.v"; then
  echo "scan_shift_bad: the scan input of $flop was not found"
  failed=1
fi
if run cut_chain "$results/scan_chains.tsv" "$work/cut_chain.v"; then
  echo "scan_shift_bad: a cut chain passed"
  failed=1
fi
expect_chain cut_chain 9

if [ $failed -eq 0 ]; then
  echo "scan_shift_bad: all three broken inputs failed as expected"
fi
exit $failed
