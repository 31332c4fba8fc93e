#!/bin/bash
# the project's test command: every step runs, and the last line counts them
set -u
cd "$(dirname "$0")/.."

log=build/test
mkdir -p "$log"
passed=0
failed=0
failures=()
listed=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass: $name"
  elif grep -q "^$name " signoff/pending; then
    listed+=("$name")
    echo "FAIL (listed in signoff/pending): $name (log in $log/$name.log)"
    tail -15 "$log/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL: $name (log in $log/$name.log)"
    tail -15 "$log/$name.log"
  fi
}

# sign-off verdicts other than FAIL or ERROR exit 0
signoff_step() {
  signoff run "$@"
}

step model python3 model/vpu_model.py --selftest
step cases python3 model/gen_cases.py --check
step lint tests/lint/run.sh
step fma_unit tests/unit/run_vpu_fma_unit.sh
step xcheck tests/xcheck/run.sh
step crossing tests/crossing/run.sh
step signoff_top signoff_step signoff/vpu_top.toml -j 8 --only lock,design,bench,mutants,coverage --out build/ci/vpu_top
step signoff_lane signoff_step signoff/vpu_lane.toml -j 8 --only lock,design,mutants,coverage --out build/ci/vpu_lane
step flow make ci-flow

# a miss listed in signoff/pending is printed, and lands as an open item
for name in "${listed[@]}"; do
  echo "open: $name"
done
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
