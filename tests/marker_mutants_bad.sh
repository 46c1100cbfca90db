#!/bin/sh
#==============================================================================
# marker_mutants_bad.sh
# Marker mutant runner against a comment-only mutant
#==============================================================================

# A mutant that changes one comment of bank_sched must pass every run it
# gets, so the runner must list it as surviving and exit non-zero. Any other
# outcome, a run without result or a failure of the unchanged copy fails
# this test. The run sets are "unit stalls" unless a second argument names
# others.
set -u
dir=$(realpath -m "${1:-build/fast/marker_mutants_bad}")
sets=${2:-unit stalls}
name=m0_comment_only

# Comment-only patch
rm -rf "$dir"
mkdir -p "$dir/a/rtl" "$dir/b/rtl"
cp rtl/bank_sched.sv "$dir/a/rtl/"
sed 's|^  // Addresses shadow the pointers, so they hold the value used by this edge.s grant\.$|  // Addresses shadow the pointers|' \
  rtl/bank_sched.sv > "$dir/b/rtl/bank_sched.sv"
( cd "$dir" && diff -u a/rtl/bank_sched.sv b/rtl/bank_sched.sv ) > "$dir/$name.patch"
if [ "$(grep -c '^[-+] ' "$dir/$name.patch")" != 2 ] || ! grep -q '^+  // Addresses shadow the pointers$' "$dir/$name.patch"; then
  echo "marker_mutants_bad: the comment of bank_sched.sv was not found"
  exit 1
fi

# Runner
MARKER_RUN_SETS="$sets" bash tests/marker_mutants.sh "$dir/run" "$dir/$name.patch" > "$dir/runner.out" 2>&1
runner_status=$?
cat "$dir/runner.out"

status=0
if [ $runner_status -eq 0 ]; then
  echo "marker_mutants_bad: the runner passed with a comment-only mutant"
  status=1
fi
if ! grep -q "^SURVIVED $name: " "$dir/runner.out"; then
  echo "marker_mutants_bad: $name is not listed as surviving"
  status=1
fi
if grep -q -e '^NO RESULT' -e '^NOT JUDGED' -e '^KILLED' -e '^DESIGN .* fails' "$dir/runner.out"; then
  echo "marker_mutants_bad: the runner failed for another reason"
  status=1
fi
[ $status -eq 0 ] || exit 1
echo "marker_mutants_bad: the comment-only mutant survived and the runner failed, as expected"
