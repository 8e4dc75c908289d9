#!/usr/bin/env bash
# Runs the landing checks in lanes side by side and ends with a pass and fail count.
set -uo pipefail
cd "$(dirname "$0")/.."
function_threads=${FUNCTION_THREADS:-4}
flow_threads=${FLOW_THREADS:-8}
results=build/ci
rm -rf "$results"
mkdir -p "$results"

# Each step appends its verdict to its lane's file, so the count survives the lane's subshell.
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "pass $name" >> "$results/$lane"
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    echo "FAIL $name" >> "$results/$lane"
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# Each lane runs in the background with its lines prefixed by its name, and an end mark shows that it finished.
run_lanes() {
  local lane
  for lane in "$@"; do
    (
      "${lane//-/_}_lane"
      echo "end" >> "$results/$lane"
    ) 2>&1 | sed -u "s/^/[$lane] /" &
  done
  wait
}

# FUNCTION
function_lane() {
  step function make function THREADS="$function_threads"
  step bench-assert make bench-assert THREADS="$function_threads"
  step bench-assert-catches make bench-assert-bad THREADS="$function_threads"
  step xcheck make xcheck
  step xcheck-catches make xcheck-bad
}

# FLOW THROUGH PLACEMENT
# The checks of the placed database run in three lanes of their own once placement has finished.
flow_lane() {
  step place make place THREADS="$flow_threads"
  run_lanes checks scan scan-catches
}

checks_lane() {
  step early make early THREADS="$flow_threads"
  step floorplan make check-floorplan THREADS="$flow_threads"
  step floorplan-catches make check-floorplan-bad THREADS="$flow_threads"
  step layout-catches make check-layout-bad DB=build/flow/3_place.odb THREADS="$flow_threads"
  step eco-early make eco-early THREADS="$flow_threads"
  step banned make check-banned BANNED_DB=build/flow/3_place.odb
  step banned-catches make check-banned-bad BANNED_DB=build/flow/3_place.odb
}

scan_lane() {
  step scan-shift make scan-shift DB=build/flow/3_place.odb
  step xcheck-netlist make xcheck-netlist
}

scan_catches_lane() {
  step scan-shift-catches make scan-shift-bad DB=build/flow/3_place.odb
}

# LANES
start=$SECONDS
run_lanes function flow

passed=0
failed=0
failures=()
# A lane without its results file could not run, and fails; so does a run in which no step passed.
for lane in function flow checks scan scan-catches; do
  if [ ! -f "$results/$lane" ]; then
    failed=$((failed + 1))
    failures+=("$lane lane (no results)")
    continue
  fi
  passed=$((passed + $(grep -c '^pass ' "$results/$lane" || true)))
  while read -r name; do
    failed=$((failed + 1))
    failures+=("$name")
  done < <(sed -n 's/^FAIL //p' "$results/$lane")
  if ! grep -qx "end" "$results/$lane"; then
    failed=$((failed + 1))
    failures+=("$lane lane (stopped early)")
  fi
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
