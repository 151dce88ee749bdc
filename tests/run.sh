#!/usr/bin/env bash
# runs every check that CI holds the project to and prints one verdict line per step
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.verdict

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "build/ci/$name.verdict"
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -n 25 "$log" | sed 's/^/    /'
    } > "build/ci/$name.verdict"
  fi
}

# three lanes side by side: the steps of a lane share build folders and run in turn, while the
# lanes share none (the sign-off command's function checks, the model and the RTL benches, and
# the four-state simulation with the layout from synthesis on)
(
  step function make function
) &
(
  step model python3 -m pytest -q model
  step unit-benches bash tb/unit/run.sh
  step replay-benches bash tests/replay/run.sh
) &
(
  step power-up-unknowns make xcheck
  step flow make flow-ci
  step equivalence make equiv
  step early-signoff make early
  step scan-shift make scan-sim
  step own-checks-selftest make checks-selftest
  step engineering-change make eco-ci
  step cut-window-drc-selftest make drc-cut-bad DRC_CUT_GDS=build/eco/flow/final/prospero_chip.gds
) &
wait

passed=0
failed=0
for name in function model unit-benches replay-benches power-up-unknowns flow equivalence early-signoff \
    scan-shift own-checks-selftest engineering-change cut-window-drc-selftest; do
  if [ ! -f "build/ci/$name.verdict" ]; then
    echo "FAIL $name (no verdict written)"
    failed=$((failed + 1))
  elif grep -q "^PASS" "build/ci/$name.verdict"; then
    cat "build/ci/$name.verdict"
    passed=$((passed + 1))
  else
    cat "build/ci/$name.verdict"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
