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
# The kit ships Verilog models for its RVT cells only, and the LVT and SLVT cells have the same function, so each
# file is copied once per threshold voltage with the cell names changed. The models have no delays: the flops and
# latches get 20 ps on their outputs, so that a flop behind a deeper clock branch samples its neighbour's old
# state in whatever order the simulator evaluates the two. The sequential cells lose their timing checks and the gates that only feed them, which takes 40%
# off the run, and their delayed inputs become the inputs themselves.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
for group in AO INVBUF OA SEQ SIMPLE; do
  source_file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v)
  for vt in R L SL; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' \
        "$source_file" |
      if [ $group = SEQ ]; then sed -E -e '/^\s*\/\/ Timing/,/^\s*endspecify/d' -e 's/\bdelayed_([A-Za-z0-9]+)/\1/g'; else cat; fi \
      > "$out/models/${group}_$vt.v"
  done
done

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
