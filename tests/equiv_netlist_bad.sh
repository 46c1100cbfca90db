#!/usr/bin/env bash
#==============================================================================
# equiv_netlist_bad.sh
# Netlist against netlist equivalence on damaged netlists
#==============================================================================

# Run from the project root after make eco1-layout. The ECO netlist must
# prove equal to the patched synthesis netlist, a copy with one AND gate made
# an OR must give a difference (exit 1), and a missing golden netlist must
# stop the run.
set -uo pipefail

golden=build/eco1/synth/leery_cata.v
final=build/flow/results/asap7/leery_cata/eco1/6_final.v
work=build/eco1/eq_bad
failed=0

for file in "$golden" "$final"; do
    [[ -f $file ]] || { echo "equiv_netlist_bad.sh: no $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

run() {
    GOLDEN=$1 tools/eqcheck.sh "$2" "$work/$3" scan > "$work/$3.log" 2>&1
}

run "$golden" "$final" true
status=$?
if [[ $status -eq 0 ]]; then
    echo "ok   true netlist: equal"
else
    echo "FAIL true netlist: exit $status"; failed=1
fi

# First AND2 of the ECO netlist made an OR2
gate=$(grep -m1 -oE '^ *AND2x2_ASAP7_75t_[LRS]+ +[^ ]+' "$final" | awk '{print $2}')
sed -E "0,/^( *)AND2x2(_ASAP7_75t_[LRS]+ +)$(printf '%s' "$gate" | sed 's/[][\.$*^]/\\&/g') /s//\1OR2x2\2$gate /" \
    "$final" > "$work/damaged.v"
cmp -s "$final" "$work/damaged.v" && { echo "equiv_netlist_bad.sh: gate $gate not changed"; exit 1; }
run "$golden" "$work/damaged.v" damaged
status=$?
if [[ $status -eq 1 ]]; then
    echo "ok   gate $gate made an OR2: a difference"
else
    echo "FAIL gate $gate made an OR2: exit $status"; failed=1
fi

run "$work/missing.v" "$final" missing
status=$?
if [[ $status -ne 0 ]]; then
    echo "ok   missing golden: exit $status"
else
    echo "FAIL missing golden: the run passed"; failed=1
fi

exit $failed
