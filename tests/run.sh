#!/usr/bin/env bash
# runs every check that CI holds the project to and prints one verdict line per step
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}


step function make function
step model python3 -m pytest -q model
step unit-benches bash tb/unit/run.sh
step replay-benches bash tests/replay/run.sh
step power-up-unknowns make xcheck
step flow make flow-ci
step equivalence make equiv
step early-signoff make early
step scan-shift make scan-sim
step own-checks-selftest make checks-selftest
step engineering-change make eco-ci

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
