#!/usr/bin/env bash
#==============================================================================
# gating_report_bad.sh
# Clock-gating report on ungated, stale and untraceable inputs
#==============================================================================

# The small netlist holds one ungated 8-bit register with a hold path. It
# must fail unlisted, fail again with a stale entry beside the right one,
# fail on a clock through an AND gate and on an unparsed line, and pass with
# the right entry alone. An ungated synthesized netlist given as the first
# argument must fail too.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
netlist=$root/tests/cases/gating_small.v
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

libraries=("$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
           "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
           "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz")

# expect NAME STATUS PATTERN NETLIST EXCEPTIONS [LIBERTY..]
expect() {
    local name=$1 status=$2 pattern=$3 design=$4 exceptions=$5
    shift 5
    python3 "$root/scripts/gating_report.py" "$design" --exceptions "$exceptions" \
        --liberty "$@" > "$work/$name.log" 2>&1
    local got=$?
    if [[ $got -ne $status ]] || ! grep -q -- "$pattern" "$work/$name.log"; then
        echo "gating_report_bad: $name gave exit $got, expected $status with '$pattern'"
        cat "$work/$name.log"
        failed=1
    else
        echo "gating_report_bad: $name: $(grep -m1 -- "$pattern" "$work/$name.log")"
    fi
}

# Exception lists
: > "$work/none.txt"
echo "u_unit.held    test register" > "$work/right.txt"
cp "$work/right.txt" "$work/stale.txt"
echo "u_unit.gone    a register that is not there" >> "$work/stale.txt"

# Clock through logic, and a line that is no statement
sed 's/^  BUFx2_ASAP7_75t_R gated_buffer (.A(gated_clk)/  AND2x2_ASAP7_75t_R gated_buffer (.A(load), .B(gated_clk)/' \
    "$netlist" > "$work/and_clock.v"
sed 's/^endmodule$/  this is no statement;\nendmodule/' "$netlist" > "$work/unparsed.v"

expect unlisted   1 "u_unit.held .*NOT LISTED"      "$netlist"         "$work/none.txt"  "${libraries[@]}"
expect stale      1 "STALE .*u_unit.gone"           "$netlist"         "$work/stale.txt" "${libraries[@]}"
expect and_clock  1 "GATING REPORT ERROR clock net"  "$work/and_clock.v" "$work/right.txt" "${libraries[@]}"
expect unparsed   1 "GATING REPORT ERROR .*unparsed" "$work/unparsed.v"  "$work/right.txt" "${libraries[@]}"
expect listed     0 "GATING REPORT PASS"            "$netlist"         "$work/right.txt" "${libraries[@]}"

# An ungated synthesized netlist against the committed list
if [[ $# -ge 1 ]]; then
    python3 "$root/scripts/gating_report.py" "$1" > "$work/synthesized.log" 2>&1
    got=$?
    if [[ $got -ne 1 ]] || ! grep -q "NOT LISTED" "$work/synthesized.log"; then
        echo "gating_report_bad: $1 gave exit $got, expected 1 with unlisted groups"
        failed=1
    else
        echo "gating_report_bad: $1: $(grep -c 'NOT LISTED' "$work/synthesized.log") groups not listed"
        grep "GATING REPORT" "$work/synthesized.log"
    fi
fi

if [[ $failed -eq 0 ]]; then
    echo "gating_report_bad: every bad input failed as expected"
fi
exit $failed
