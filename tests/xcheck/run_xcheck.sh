#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
patch_file=${2:-}
rtl_dir=${XCHECK_RTL:-rtl}
timeout_s=${XCHECK_TIMEOUT:-300}

cd "$root"
rm -rf "$out"
mkdir -p "$out"

cannot_run() {
  echo "XCHECK FAIL: $1"
  exit 2
}

# TOOLS
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
iverilog -V 2>&1 | head -n 1 | sed 's/^/XCHECK /'
netlist=${XCHECK_NETLIST:-}
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || cannot_run "no netlist $netlist"
else
  compgen -G "$rtl_dir/*.sv" > /dev/null || cannot_run "no RTL in $rtl_dir"
fi

# BAD INPUT
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || cannot_run "$patch_file not found"
  mkdir -p "$out/design/rtl"
  cp "$rtl_dir"/*.sv "$out/design/rtl/"
  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d "$out/design" < "$patch_file" \
    > "$out/patch.log" 2>&1 || cannot_run "$patch_file does not apply to $rtl_dir (see $out/patch.log)"
  rtl_dir=$out/design/rtl
fi

# COMPILE
# Concurrent assertions are dropped because Icarus cannot evaluate them, and
# the sensitivity notices for constant selects in always_comb are filtered.
# The testbench goes first so that its timescale covers the design.
# A netlist takes the kit's cell models, its clock gates among them, in place of the RTL and the bench's model
# of the RTL's gate.
if [ -n "$netlist" ]; then
  bash scripts/cell_models.sh "$out/models" || cannot_run "no cell models"
  design=("$netlist" "$out"/models/*.v tb/models/fake*.v)
else
  design=("$rtl_dir"/*.sv tb/models/*.v)
fi
iverilog -g2012 -gsupported-assertions -Wall -Wno-timescale -Wno-sensitivity-entire-array \
  -s rac_xcheck_tb -o "$out/rac_xcheck.vvp" \
  tests/xcheck/rac_xcheck_tb.sv "${design[@]}" > "$out/compile.log" 2>&1
compile_status=$?
grep -v "constant selects in always_\* processes" "$out/compile.log"
[ $compile_status -eq 0 ] || cannot_run "iverilog exit $compile_status on $rtl_dir (see $out/compile.log)"

# SIMULATE
start=$(date +%s%N)
timeout "$timeout_s" vvp -n "$out/rac_xcheck.vvp" > "$out/sim.log" 2>&1
sim_status=$?
elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))
grep "^XCHECK" "$out/sim.log"
echo "XCHECK simulation took $elapsed_ms ms"

[ $sim_status -ne 124 ] || cannot_run "vvp time-out after $timeout_s s"
if grep -q "^XCHECK PASS" "$out/sim.log" && [ $sim_status -eq 0 ]; then
  verdict=0
elif grep -q "^XCHECK FAIL" "$out/sim.log"; then
  verdict=1
  grep -q "^XCHECK ERROR at .* is unknown" "$out/sim.log" || cannot_run "failed without an unknown output (see $out/sim.log)"
else
  cannot_run "vvp exit $sim_status without a verdict line (see $out/sim.log)"
fi

# VERDICT
# Exit 0 on a pass, 1 when an unknown was seen and 2 when the check could not
# run. A patched design must give an unknown, so there the exit is inverted.
if [ -z "$patch_file" ]; then
  exit $verdict
fi
if [ $verdict -eq 1 ]; then
  echo "XCHECK BAD PASS: $patch_file was caught"
  exit 0
fi
echo "XCHECK BAD FAIL: $patch_file was not caught"
exit 1
