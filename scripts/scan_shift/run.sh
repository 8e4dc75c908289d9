#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
database=$1
out=$2
case_file=${3:-}
: "${FLOW_HOME:=/opt/orfs/flow}"
[ -f "$database" ] || { echo "no database $database"; exit 1; }
mkdir -p "$out" "$out/models"

# CELL MODELS
bash scripts/cell_models.sh "$out/models"

# NETLIST AND EXPECTED CHAINS
SCAN_DB=$database SCAN_OUT=$out SCAN_SETTINGS=flow/settings.tcl SCAN_CASE=$case_file \
  openroad -no_init -no_splash -exit scripts/scan_shift/netlist.tcl > "$out/netlist.log" 2>&1 ||
  { tail -20 "$out/netlist.log"; exit 1; }
grep '^chain\|^case\|^netlist' "$out/netlist.log"
plusargs=()
while read -r chain length inversions; do
  plusargs+=("+length$chain=$length" "+inversions$chain=$inversions")
done < "$out/chains.txt"

# SIMULATION
start=$SECONDS
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb scripts/scan_shift/scan_shift_tb.sv "$out/netlist.v" \
  "$out"/models/*.v tb/models/fake*.v > "$out/compile.log" 2>&1 || { grep -v 'sorry: ifnone' "$out/compile.log" | head -20; exit 1; }
compiled=$SECONDS
vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" +seed=7 > "$out/simulation.log" 2>&1 || true
grep '^chain\|^SCAN SHIFT' "$out/simulation.log" || tail -20 "$out/simulation.log"
echo "compile $((compiled - start)) s, simulation $((SECONDS - compiled)) s"
grep -q '^SCAN SHIFT PASS' "$out/simulation.log"
