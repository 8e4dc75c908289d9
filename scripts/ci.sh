#!/usr/bin/env bash
# Runs the landing checks one after another and ends with a pass and fail count.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# FUNCTION
step function signoff run signoff/rac.toml -j "$threads" --out build/signoff/ci-function --only lock,design,bench,mutants

# FLOW THROUGH PLACEMENT
step flow make place THREADS="$threads"
step early signoff run signoff/rac.toml -j "$threads" --out build/signoff/ci-early --early build/flow/3_place.odb
step floorplan make check-floorplan
step floorplan-check-fails bash scripts/expect_fail.sh make check-floorplan-bad

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
