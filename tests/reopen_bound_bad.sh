#!/bin/sh
#==============================================================================
# reopen_bound_bad.sh
# Reopen checker against a bound the design misses
#==============================================================================

# Every clear in these runs reopens at lane edge 9 or 10, so with the bound
# set to 9 lane cycles the checker must fail each run on its own, while the
# bench still passes. A pass or a missing checker line fails this test.
set -u
logs=${1:-build/eco1/tb_late/logs_bad}

if make --no-print-directory -f tools/sim.mk sim-eco1-late-sync LATE_CONFIGS=first \
     LATE_RUNS="stopped_clock resets_alone" LATE_SEEDS="1 2" REOPEN_BOUND=9 \
     LATE_LOG_DIR="$logs" > "$logs.out" 2>&1; then
  echo "reopen_bound_bad: the runs passed with a bound of 9 lane cycles"
  exit 1
fi

status=0
for log in "$logs"/first/*.log; do
  if ! grep -q '^BENCH PASS' "$log"; then
    echo "reopen_bound_bad: $log did not pass the bench, so the failure is not the checker's own"
    status=1
  fi
  if ! grep -q '^REOPEN FAIL' "$log" || ! grep -q '^ERROR.*\[reopen\].*bound 9$' "$log"; then
    echo "reopen_bound_bad: $log has no reopen failure"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

grep -h -m 1 '^ERROR.*\[reopen\]' "$logs"/first/*.log
grep -h '^FIGURE' "$logs.out"
echo "reopen_bound_bad: every run failed the bound of 9 lane cycles as expected"
