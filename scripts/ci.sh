#!/usr/bin/env bash
# CI sequence: sign-off of the testbench at every level runs beside the flows,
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

# testbench, coverage of the groups that CI runs, mutants, at all four levels
( step signoff-bench make signoff-bench; echo "$passed $failed $failures" > build/ci/bench.result ) &
bench_job=$!

# the 8-port variant's flow at full size, its gates, equivalence and early
# sign-off, beside the 24-port block's
variant() {
  for target in check-reset-tests-bad slice-build slice-gate slice-eq slice-early top-build top-gate top-eq top-early check-floorplan; do
    step $target-8 make PRODUCT=8 $target
  done
  echo "$passed $failed $failures" > build/ci/variant.result
}
( variant ) &
variant_job=$!

# the bench's runs in the four-state simulator and the port switch bench,
# then the 24-port flow at full size at every level, its gates, equivalence and
# early sign-off, and the hand-off views of all four levels
for target in model-rates check-bench check-reset-tests-bad check-assert check-assert-bad slice-build check-clock-slew-bad slice-gate slice-eq slice-early top-build top-gate top-eq \
    top-early check-floorplan check-floorplan-bad; do
  step $target make $target
done

for job in bench:$bench_job variant:$variant_job; do
  wait ${job#*:}
  read job_passed job_failed job_failures < build/ci/${job%%:*}.result
  passed=$((passed + job_passed))
  failed=$((failed + job_failed))
  failures="$failures ${job_failures:-}"
done

step handoff make handoff
step check-views-bad make check-views-bad

[ $failed -eq 0 ] || echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
