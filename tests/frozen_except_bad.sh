#!/usr/bin/env bash
#==============================================================================
# frozen_except_bad.sh
# Frozen table of release 1.1 on damaged layouts
#==============================================================================

# Run from the project root after make eco1-layout. A copy of the ECO layout
# with one more start cell gone must give a table that differs from the
# committed one, and a DEF without its component section must stop the
# script. The true layout must give the committed table.
set -uo pipefail

start=build/flow/results/asap7/leery_cata/base/6_final.def
final=build/flow/results/asap7/leery_cata/eco1/6_final.def
committed=eco/eco1/frozen.toml
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
args=(--start "$start" --start-path "$start")

for file in "$start" "$final" "$committed"; do
    [[ -f $file ]] || { echo "frozen_except_bad.sh: no $file"; exit 1; }
done

python3 eco/eco1/frozen_except.py "${args[@]}" --final "$final" --out "$work/true.toml" > /dev/null \
    && diff -q "$committed" "$work/true.toml" > /dev/null \
    || { echo "FAIL true layout: its table differs from $committed"; failed=1; }

# One kept start cell taken out of the ECO layout
kept=$(grep -m1 -E '^ *- _[0-9]+_ ' "$final" | awk '{print $2}')
grep -v -E "^ *- $kept " "$final" > "$work/removed.def"
python3 eco/eco1/frozen_except.py "${args[@]}" --final "$work/removed.def" --out "$work/removed.toml" > /dev/null
if diff -q "$committed" "$work/removed.toml" > /dev/null; then
    echo "FAIL removed cell $kept: the table did not change"; failed=1
else
    echo "ok   removed cell $kept: the table differs"
fi

# A DEF with no component section
sed '/^COMPONENTS/,/^END COMPONENTS/d' "$final" > "$work/empty.def"
if python3 eco/eco1/frozen_except.py "${args[@]}" --final "$work/empty.def" --out "$work/empty.toml" > /dev/null 2>&1; then
    echo "FAIL no components: the script passed"; failed=1
else
    echo "ok   no components: the script stopped"
fi

exit $failed
