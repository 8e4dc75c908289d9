#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
patch_file=${2:-}
threads=${THREADS:-4}
run_limit=${BENCH_RUN_TIMEOUT:-120}
build_limit=${BENCH_BUILD_TIMEOUT:-900}

cd "$root"
rm -rf "$out"
mkdir -p "$out"

cannot_run() {
  echo "BENCH-ASSERT FAIL: $1"
  exit 2
}

# TOOLS
for tool in verilator python3 timeout make; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
verilator --version | sed 's/^/BENCH-ASSERT /'

# FILES AND RUNS FROM design.json
# BENCH_RUNS, one plusargs line a run, replaces the runs of design.json.
python3 - "$out" > "$out/design.log" 2>&1 <<'PYTHON' || cannot_run "design.json has no usable bench (see $out/design.log)"
import json
import os
import sys

out = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
with open(f"{out}/files.txt", "w") as listing:
    for name in design["files"] + bench["files"]:
        listing.write(name + "\n")
with open(f"{out}/options.txt", "w") as listing:
    listing.write(f"--top-module {bench['top']}\n")
    listing.write(f"--timescale {bench.get('timescale') or '1ns/1ps'}\n")
    for folder in design.get("inc") or []:
        listing.write(f"-I{folder}\n")
    for folder in bench.get("inc") or []:
        listing.write(f"-I{folder}\n")
    for defines in (design.get("defines"), bench.get("defines")):
        if isinstance(defines, dict):
            defines = [f"{name}={value}" for name, value in defines.items()]
        for define in defines or []:
            listing.write(f"-D{define}\n")
period = design["clocks"][0]["period_ns"]
runs = [line.strip() for line in os.environ.get("BENCH_RUNS", "").splitlines() if line.strip()]
with open(f"{out}/runs.txt", "w") as listing:
    for plusargs in runs or bench["plusargs"]:
        listing.write(f"{plusargs} +period_ns={period}\n")
PYTHON

# BAD INPUT
# The patch is applied to a copy of the RTL, and the copy's files replace the originals in the list.
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || cannot_run "$patch_file not found"
  mkdir -p "$out/design/rtl"
  cp rtl/*.sv "$out/design/rtl/"
  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d "$out/design" < "$patch_file" \
    > "$out/patch.log" 2>&1 || cannot_run "$patch_file does not apply to rtl (see $out/patch.log)"
  sed -i "s|^rtl/|$out/design/rtl/|" "$out/files.txt"
fi
while read -r name; do
  [ -f "$name" ] || cannot_run "$name not found"
done < "$out/files.txt"

# BUILD
start=$SECONDS
timeout "$build_limit" verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -Itb/models -Irtl -Itb -Imodel \
  --x-initial unique --x-assign unique -j "$threads" --Mdir "$out/obj" -o bench \
  $(cat "$out/options.txt") $(cat "$out/files.txt") > "$out/build.log" 2>&1
build_status=$?
[ $build_status -eq 0 ] || { tail -n 20 "$out/build.log"; cannot_run "verilator exit $build_status (see $out/build.log)"; }
echo "BENCH-ASSERT built in $((SECONDS - start)) s"

# RUNS
# A run passes when it exits 0 with BENCH PASS as its last line and prints no failure, error or assertion.
failed=0
number=0
while read -r plusargs; do
  number=$((number + 1))
  name=$(echo "$plusargs" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g')
  log="$out/run$number.log"
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout "$run_limit" "$out/obj/bench" +verilator+seed+1 $plusargs > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "BENCH-ASSERT $name: pass in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    [ $status -eq 124 ] && echo "BENCH-ASSERT $name: time-out after $run_limit s"
    grep -E "Assertion failed|%Error|BENCH FAIL" "$log" | head -n 5 | sed "s/^/BENCH-ASSERT $name: /"
    echo "BENCH-ASSERT $name: FAIL (exit $status, see $log)"
  fi
done < "$out/runs.txt"
[ $number -gt 0 ] || cannot_run "design.json lists no bench runs"

echo "BENCH-ASSERT $((number - failed)) of $number runs passed"
[ $failed -eq 0 ]
