#!/bin/bash
# Runs the landing checks in order and prints one closing count.
set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED after $((SECONDS - start)) s"
  fi
}

step "sign-off: lock, design, bench, mutants" make bench
step "MBIST description against the interface and testbench" make check-mbist-description
step "16 KB part sign-off: lock, design, bench, coverage, mutants" make bench PART=16k
step "16 KB part MBIST description" make check-mbist-description PART=16k
step "flow through global placement" make ci-flow
step "equivalence of the placed netlist" make equivalence
step "early sign-off of the placed design" make early
step "floorplan and scan plan" make check-floorplan
step "drop sources at the bumps" make check-bump-sources

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
((failed == 0))
