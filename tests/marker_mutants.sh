#!/bin/bash
#==============================================================================
# marker_mutants.sh
# Marker rule mutants of the bank scheduler
#==============================================================================

# Usage from the project root:
#   tests/marker_mutants.sh [FOLDER] [PATCH ...]
# Each patch (tests/marker_mutants/*.patch by default) is applied to a copy
# of the release 3.0 sources, and the copy runs with tests/marker_rule.sv
# bound to bank_sched. A mutant is killed by a run that ends BENCH FAIL or
# prints an ERROR line of the bound checks, where the unchanged copy passes
# the same run with no such line. The script fails if a mutant survives,
# if the unchanged copy fails a run, or if a run gives no result.
# MARKER_RUN_SETS="unit stalls" gives every mutant the same run sets, and
# MARKER_JOBS sets the simulator jobs (two of four threads by default).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
dir=$(realpath -m "${1:-$root/build/fast/marker_mutants}")
shift || true
if [ $# -gt 0 ]; then
  patches=()
  for patch_file in "$@"; do patches+=("$(realpath "$patch_file")"); done
else
  patches=("$root"/tests/marker_mutants/*.patch)
fi
jobs=${MARKER_JOBS:-2}
cd "$root" || exit 1

fast_period=0.8138
release_period=0.8889
full_runs="workload slow_lanes stalls repeated_stalls delays loops resets_alone resets_min \
stopped_clock word_phase lane_reset_marker axi core_stop_held core_stop_released"
rule=$root/tests/marker_rule.sv
unit_bench=$root/tests/marker_rule_tb.sv

#==============================================================================
# Run sets
#==============================================================================
# unit    the scheduler alone in tests/marker_rule_tb.sv
# stalls  the stalls run at 0.8138 ns
# full    the 14 runs of release 1.1 at 0.8138 and 0.8889 ns
run_sets() {
  if [ -n "${MARKER_RUN_SETS:-}" ]; then
    echo "$MARKER_RUN_SETS"
    return
  fi
  case $1 in
    design) echo "unit full" ;;
    m4_*)   echo "unit full" ;;
    *)      echo "unit stalls" ;;
  esac
}

# Bench runs of a copy as "period:run" entries
bench_entries() {
  local sets=" $1 " period run
  if [[ $sets == *" full "* ]]; then
    for period in $fast_period $release_period; do
      for run in $full_runs; do echo "$period:$run"; done
    done
  elif [[ $sets == *" stalls "* ]]; then
    echo "$fast_period:stalls"
  fi
}

#==============================================================================
# Builds and runs of one copy
#==============================================================================
simulate() {
  local name=$1 sets=$2 copy=$dir/$1 period runs
  if [[ " $sets " == *" unit "* ]]; then
    make --no-print-directory -f tools/sim.mk sim-bench SIM_THREADS=4 SIM_DIR="$copy/unit" \
      SIM_RTL_FILES="$copy/src/rtl/bank_sched.sv" MACRO_MODELS= BENCH_FILES="$unit_bench" \
      BENCH_TOP=marker_rule_tb SIM_EXTRA_FILES="$rule" RUNS=marker_rule > "$copy/unit.out" 2>&1
  fi
  for period in $fast_period $release_period; do
    runs=$(bench_entries "$sets" | sed -n "s/^$period://p" | tr '\n' ' ')
    [ -n "$runs" ] || continue
    rm -rf "$copy/bench/logs" "$copy/bench/logs-$period"
    make --no-print-directory -f tools/sim.mk sim-bench SIM_THREADS=4 SIM_SRC="$copy/src" \
      SIM_DIR="$copy/bench" SIM_EXTRA_FILES="$rule" RUNS="$runs" CORE_PERIOD=$period \
      > "$copy/bench.$period.out" 2>&1
    [ -d "$copy/bench/logs" ] && mv "$copy/bench/logs" "$copy/bench/logs-$period"
  done
}

#==============================================================================
# Judgment of one log
#==============================================================================
# Sets result to PASS, FAIL or NONE, and detail to the lines that decide.
judge() {
  local log=$1 last rule_line rule_error bench_error
  result=NONE
  if [ ! -f "$log" ] || [ ! -f "$log.rc" ]; then
    detail="no log"
    return
  fi
  rule_line=$(grep -m 1 '^MARKER_RULE ' "$log")
  last=$(grep -v -e '^- ' -e '^MARKER_RULE ' "$log" | tail -n 1)
  if [ -z "$rule_line" ]; then
    detail="no MARKER_RULE line, the checks were not bound"
  elif [ "$(cat "$log.rc")" != 0 ]; then
    detail="exit status $(cat "$log.rc"), last line '$last'"
  elif [ "$last" != "BENCH PASS" ] && [ "$last" != "BENCH FAIL" ]; then
    detail="last line '$last'"
  elif [ "$last" = "BENCH FAIL" ] || grep -q '^ERROR .*\[marker_rule\]' "$log"; then
    result=FAIL
    rule_error=$(grep -m 1 '^ERROR .*\[marker_rule\]' "$log")
    bench_error=$(grep '^ERROR' "$log" | grep -v -m 1 '\[marker_rule\]')
    detail="$last${bench_error:+, $bench_error}; bound checks: ${rule_error:-no error}"
  else
    result=PASS
    detail=${rule_line#MARKER_RULE }
  fi
}

log_path() {
  if [ "$2" = unit ]; then
    echo "$dir/$1/unit/logs/marker_rule.log"
  else
    echo "$dir/$1/bench/logs-${2%%:*}/${2#*:}.log"
  fi
}

label() {
  if [ "$1" = unit ]; then echo "unit bench"; else echo "${1#*:} at ${1%%:*} ns"; fi
}

#==============================================================================
# Copies
#==============================================================================
mkdir -p "$dir"
echo "bench patch: $(md5sum fast/tb.patch | cut -d ' ' -f 1) fast/tb.patch"

rm -rf "$dir/design"
mkdir -p "$dir/design"
if ! make --no-print-directory fast-src FAST_SRC="$dir/design/src" > "$dir/design/src.out" 2>&1; then
  tail -n 20 "$dir/design/src.out"
  echo "FAIL  the release 3.0 copy could not be made"
  exit 1
fi

names=()
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  names+=("$name")
  rm -rf "${dir:?}/$name"
  mkdir -p "$dir/$name"
  cp -r "$dir/design/src" "$dir/$name/src"
  sed -i "s|$dir/design/src/|$dir/$name/src/|" "$dir/$name/src/files.f"
  if ! patch -p1 -s -d "$dir/$name/src" < "$patch_file" > "$dir/$name/patch.out" 2>&1; then
    cat "$dir/$name/patch.out"
    touch "$dir/$name/patch.failed"
  fi
done

#==============================================================================
# Simulation, two jobs at a time
#==============================================================================
for name in design "${names[@]}"; do
  [ -e "$dir/$name/patch.failed" ] && continue
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  simulate "$name" "$(run_sets "$name")" &
done
wait

#==============================================================================
# Results
#==============================================================================
status=0
declare -A design_result

design_entries=$( { echo unit; bench_entries "$(run_sets design)"; } )
for entry in $design_entries; do
  judge "$(log_path design "$entry")"
  design_result[$entry]=$result
  case $result in
    PASS) echo "DESIGN   $(label "$entry"): $detail" ;;
    FAIL) echo "DESIGN   $(label "$entry") fails: $detail"; status=1 ;;
    *)    echo "NO RESULT  design, $(label "$entry"): $detail"; status=1 ;;
  esac
done

for name in "${names[@]}"; do
  if [ -e "$dir/$name/patch.failed" ]; then
    echo "NO RESULT  $name: the patch does not apply"
    status=1
    continue
  fi
  sets=$(run_sets "$name")
  kills=0
  judged=0
  entries=$( { [[ " $sets " == *" unit "* ]] && echo unit; bench_entries "$sets"; } )
  for entry in $entries; do
    if [ "${design_result[$entry]:-NONE}" != PASS ]; then
      echo "NOT JUDGED  $name, $(label "$entry"): the unchanged copy does not pass it"
      status=1
      continue
    fi
    judge "$(log_path "$name" "$entry")"
    case $result in
      FAIL) echo "KILLED   $name by $(label "$entry"): $detail"; kills=$((kills + 1)); judged=$((judged + 1)) ;;
      PASS) echo "PASSED   $name, $(label "$entry"): $detail"; judged=$((judged + 1)) ;;
      *)    echo "NO RESULT  $name, $(label "$entry"): $detail"; status=1 ;;
    esac
  done
  if [ $kills -gt 0 ]; then
    echo "MUTANT   $name killed in $kills of $judged judged runs"
  elif [ $judged -gt 0 ]; then
    echo "SURVIVED $name: passed all $judged judged runs"
    status=1
  else
    echo "NO RESULT  $name: no run was judged"
    status=1
  fi
done

exit $status
