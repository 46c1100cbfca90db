#!/usr/bin/env bash
#==============================================================================
# equiv_netlist_bad.sh
# Netlist against netlist equivalence on damaged netlists
#==============================================================================

# Run by make eco1-equiv-bad after make eco1-layout. The ECO netlist must
# prove equal to the patched synthesis netlist, a copy with one AND gate made
# an OR must give a difference (exit 1), and a missing golden netlist must
# stop the run.
set -uo pipefail

golden=build/eco1/synth/leery_cata.v
final=build/flow/results/asap7/leery_cata/eco1/6_final.v
work=build/eco1/eq_bad
failed=0

[[ -n ${EQUIV_SCRIPT:-} ]] || { echo "equiv_netlist_bad.sh: EQUIV_SCRIPT is not set"; exit 1; }
for file in "$golden" "$final"; do
    [[ -f $file ]] || { echo "equiv_netlist_bad.sh: no $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# run GOLDEN NETLIST NAME WANTED LABEL: passes when the exit code is WANTED,
# or any failing code where WANTED is "fail"
run() {
    GOLDEN=$1 "$EQUIV_SCRIPT" "$2" "$work/$3" scan > "$work/$3.log" 2>&1
    local status=$?
    if [[ $4 == "$status" || ( $4 == fail && $status -ne 0 ) ]]; then
        echo "ok   $5: exit $status"
    else
        echo "FAIL $5: exit $status, wanted $4"; failed=1
    fi
}

run "$golden" "$final" true 0 "true netlist"

# First AND2 of the ECO netlist made an OR2
gate=$(grep -m1 -oE '^ *AND2x2_ASAP7_75t_[LRS]+ +[^ ]+' "$final" | awk '{print $2}')
sed -E "0,/^( *)AND2x2(_ASAP7_75t_[LRS]+ +)$(printf '%s' "$gate" | sed 's/[][\.$*^]/\\&/g') /s//\1OR2x2\2$gate /" \
    "$final" > "$work/damaged.v"
cmp -s "$final" "$work/damaged.v" && { echo "equiv_netlist_bad.sh: gate $gate not changed"; exit 1; }
run "$golden" "$work/damaged.v" damaged 1 "gate $gate made an OR2"

run "$work/missing.v" "$final" missing fail "missing golden"

exit $failed
