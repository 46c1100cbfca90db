#!/bin/sh
#==============================================================================
# throughput_floor_bad.sh
# Workload run against a floor one instant too high
#==============================================================================

# A copy of the release 3.0 sources gets the throughput floor one instant
# above the offered load of four lanes at 245.76 MHz, 4,001 at 0.8138 ns.
# The workload run must then fail on the floor alone: BENCH FAIL, exit 0, its
# figure printed and one ERROR line, the floor's. A pass, a crash or any other
# error fails this test.
set -u
dir=${1:-build/fast/tb_bad}
period=0.8138
floor=4001

# Copy with the raised floor
rm -rf "$dir" "$dir.out"
mkdir -p "$dir"
if ! make --no-print-directory fast-src FAST_SRC="$dir/src" > "$dir.out" 2>&1; then
  tail -n 20 "$dir.out"
  echo "throughput_floor_bad: the release 3.0 copy could not be made"
  exit 1
fi

pkg=$dir/src/tb/leery_tb_pkg.sv
sed -i 's/\(core_period_ns \* 10000\.0\) + 0\.5)/\1 + 1.5)/' "$pkg"
if [ "$(grep -c 'core_period_ns \* 10000\.0 + 1\.5)' "$pkg")" != 1 ]; then
  echo "throughput_floor_bad: the floor of $pkg was not raised"
  exit 1
fi

# Workload run
if make --no-print-directory -f tools/sim.mk sim-bench SIM_SRC="$dir/src" SIM_DIR="$dir" \
     RUNS=workload CORE_PERIOD=$period >> "$dir.out" 2>&1; then
  echo "throughput_floor_bad: the workload run passed with a floor of $floor"
  exit 1
fi

log=$dir/logs/workload.log
if [ ! -f "$log" ] || [ ! -f "$log.rc" ]; then
  tail -n 20 "$dir.out"
  echo "throughput_floor_bad: the workload run did not run"
  exit 1
fi
last=$(grep -v '^- ' "$log" | tail -n 1)
errors=$(grep -c '^ERROR' "$log")
status=0
if [ "$last" != "BENCH FAIL" ] || [ "$(cat "$log.rc")" != 0 ]; then
  echo "throughput_floor_bad: last line '$last', exit $(cat "$log.rc")"
  status=1
fi
if ! grep -q '^FIGURE instants_per_10k_cycles ' "$log"; then
  echo "throughput_floor_bad: no workload figure"
  status=1
fi
if [ "$errors" != 1 ] || ! grep -q "^ERROR.*\[workload\] throughput .* is below $floor\$" "$log"; then
  echo "throughput_floor_bad: $errors ERROR lines, not the floor's alone"
  grep '^ERROR' "$log" | head -n 5
  status=1
fi
[ $status -eq 0 ] || exit 1

grep -h -e '^RUN' -e '^FIGURE' -e '^ERROR' "$log"
echo "throughput_floor_bad: the workload run failed at a floor of $floor as expected"
