#!/usr/bin/env bash
#==============================================================================
# check_floorplan_ci_bad.sh
# Placement CI checks on faulty constraints and a faulty layout
#==============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

run_checks() {
  set +e
  make --no-print-directory -C "$root" -f flow/flow.mk ci-checks "$@" > "$work/ci.log" 2>&1
  status=$?
  set -e
  grep "CI CHECK" "$work/ci.log" || true
  return $status
}

expect() {
  if ! grep -q "$1" "$work/ci.log"; then
    echo "MISSING: $1"
    failed=1
  fi
}

grep -v "set_output_delay {\*}\$core_outside" "$root/constraints/leery_cata.sdc" > "$work/faulty.sdc"
echo 'set_input_delay -clock core_clk 100 [get_ports no_such_port]' >> "$work/faulty.sdc"
if run_checks FLOW_SDC="$work/faulty.sdc"; then
  failed=1
fi
expect "CI CHECK FAIL sdc: .*no_such_port"
expect "CI CHECK FAIL check_setup"

cat > "$work/break.tcl" <<'TCL'
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set macro [$block findInst u_eb_ram0.u_ram]
lassign [$macro getOrigin] x y
$macro setPlacementStatus PLACED
$macro setOrigin [expr {$x + 8}] [expr {$y + 8}]
$macro setPlacementStatus FIRM
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst findITerm VDD] != "NULL" } {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(BROKEN_DB)
TCL
BROKEN_DB=$work/broken.odb make --no-print-directory -C "$root" -f flow/flow.mk flow-script \
  FLOW_SCRIPT="$work/break.tcl" > "$work/break.log" 2>&1
if CI_DB_FILE=$work/broken.odb run_checks; then
  failed=1
fi
expect "CI CHECK FAIL macros: u_eb_ram0.u_ram has its pins off the M4 tracks"
expect "CI CHECK FAIL supply: 1 supply pins are not on a supply net"

if [ "$failed" -ne 0 ]; then
  echo "BAD INPUT NOT CAUGHT"
  exit 1
fi
echo "BAD INPUT CAUGHT"
