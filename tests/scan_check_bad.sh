#!/bin/sh
#==============================================================================
# scan_check_bad.sh
# Scan check on a chain cut from its port
#==============================================================================

# Copies of a final layout are edited in one flow session and each copy is
# checked against the layout's own chain list:
#   cut         scan_out[N] taken off the net of chain N's last flip-flop
#   cut_fanout  as cut, and that net also drives a new output port through
#               an inverter and a buffer
#   fanout      the new output port alone, with scan_out[N] in place
# Both cut cases must fail on chain N. The fanout case is the shape that
# flow runs C20, C21 and C35 had at the end of a chain, and must pass.
# Arguments: the layout's results folder, a work folder, the chain, then
# any make arguments (FLOW_WORK, for one).
set -u
results=${1:-build/flow/results/asap7/leery_cata/base}
work=${2:-build/checks/scan_check_bad}
chain=${3:-4}
[ $# -ge 3 ] && shift 3 || shift $#
make_args="$*"
mkdir -p "$work"
work=$(cd "$work" && pwd)
failed=0

for name in 6_final.odb scan_chains.tsv; do
  if [ ! -s "$results/$name" ]; then
    echo "scan_check_bad: $results/$name is missing"
    exit 1
  fi
done
results=$(cd "$results" && pwd)

# Copies
cat > "$work/edit.tcl" <<'TCL'
read_db $::env(SCAN_BAD_DB)
set block [ord::get_db_block]
set chain $::env(SCAN_BAD_CHAIN)

set last ""
set last_position -1
set handle [open $::env(SCAN_BAD_LIST)]
foreach line [split [read $handle] "\n"] {
  set fields [split $line "\t"]
  if { [lindex $fields 0] == $chain && [lindex $fields 4] > $last_position } {
    set last_position [lindex $fields 4]
    set last [lindex $fields 5]
  }
}
close $handle
set flop ""
foreach inst [$block getInsts] {
  if { [string map {\\ {}} [$inst getName]] == $last } {
    set flop $inst
  }
}
if { $flop == "" } {
  error "scan_check_bad: last flip-flop $last of chain $chain not found"
}
set end_net [[$flop findITerm QN] getNet]
set port [$block findBTerm "scan_out\[$chain\]"]
set port_net [$port getNet]
puts "Chain $chain ends on $last, net [$end_net getName], port net [$port_net getName]"

$port disconnect
write_db $::env(SCAN_BAD_WORK)/cut.odb

set db [ord::get_db]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] scan_check_bad_inverter]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_check_bad_buffer]
set middle [odb::dbNet_create $block scan_check_bad_middle]
set out_net [odb::dbNet_create $block scan_check_bad_out]
[$inverter findITerm A] connect $end_net
[$inverter findITerm Y] connect $middle
[$buffer findITerm A] connect $middle
[$buffer findITerm Y] connect $out_net
set out_port [odb::dbBTerm_create $out_net scan_check_bad_out]
$out_port setIoType OUTPUT
write_db $::env(SCAN_BAD_WORK)/cut_fanout.odb

$port connect $port_net
write_db $::env(SCAN_BAD_WORK)/fanout.odb
TCL
SCAN_BAD_DB=$results/6_final.odb SCAN_BAD_LIST=$results/scan_chains.tsv \
  SCAN_BAD_CHAIN=$chain SCAN_BAD_WORK=$work \
  make --no-print-directory -f flow/flow.mk flow-script FLOW_SCRIPT="$work/edit.tcl" $make_args \
  > "$work/edit.log" 2>&1
if ! grep -q "^Chain $chain ends on" "$work/edit.log" || [ ! -s "$work/fanout.odb" ]; then
  echo "scan_check_bad: the copies were not written"
  tail -5 "$work/edit.log"
  exit 1
fi
grep "^Chain $chain ends on" "$work/edit.log"

# $1 case, $2 expected exit status (0 or 1), $3 expected line
check() {
  make --no-print-directory -f flow/flow.mk flow-script FLOW_SCRIPT="$(pwd)/flow/scan_check.tcl" \
    SCAN_CHECK_DB="$work/$1.odb" SCAN_CHAIN_LIST="$results/scan_chains.tsv" $make_args \
    > "$work/$1.log" 2>&1
  status=$?
  [ $status -ne 0 ] && status=1
  if [ $status -ne "$2" ] || ! grep -qF "$3" "$work/$1.log"; then
    echo "scan_check_bad: case $1 gave exit $status, expected $2 with: $3"
    grep 'SCAN CHECK' "$work/$1.log" | head -5
    failed=1
  else
    grep -h "SCAN CHECK\|^Chain $chain ends" "$work/$1.log" | sed "s/^/$1: /"
  fi
}

check cut 1 "SCAN CHECK FAIL: chain $chain does not end on scan_out[$chain]"
check cut_fanout 1 "SCAN CHECK FAIL: chain $chain does not end on scan_out[$chain]"
check fanout 0 "Chain $chain ends on a flip-flop that also drives scan_check_bad_out"
grep -q "^SCAN CHECK PASS" "$work/fanout.log" || { echo "scan_check_bad: fanout did not pass"; failed=1; }

# The copies are as large as the layout
rm -f "$work/cut.odb" "$work/cut_fanout.odb" "$work/fanout.odb"

if [ $failed -ne 0 ]; then
  echo "BAD INPUT NOT CAUGHT"
  exit 1
fi
echo "BAD INPUT CAUGHT"
