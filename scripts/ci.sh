#!/usr/bin/env bash
# CI sequence: sign-off of the testbench at both levels runs beside the flow,
# each step is logged under build/ci, and every step runs even after a failure
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -30 build/ci/$name.log
  fi
}

# testbench, coverage of the groups that CI runs, mutants
( step signoff-bench make signoff-bench; echo "$passed $failed $failures" > build/ci/signoff.result ) &
bench_job=$!

# the bench's runs in the four-state simulator and the port switch bench,
# then the flow at full size at every level, its gates, equivalence and early
# sign-off
for target in check-bench check-assert check-assert-bad slice-build slice-gate slice-eq slice-early top-build top-gate top-eq top-early \
    handoff check-views-bad check-floorplan check-floorplan-bad; do
  step $target make $target
done

wait $bench_job
read bench_passed bench_failed bench_failures < build/ci/signoff.result
passed=$((passed + bench_passed))
failed=$((failed + bench_failed))
failures="$failures ${bench_failures:-}"

[ $failed -eq 0 ] || echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
