#!/usr/bin/env bash
set -euo pipefail
out=$1
: "${FLOW_HOME:=/opt/orfs/flow}"

# CELL MODELS
# The kit ships Verilog models
# for its RVT cells only, and the LVT and SLVT cells have the same function, so each file is copied once per
# threshold voltage with the cell names changed. The models have no delays: the flops and latches get 20 ps on
# their outputs, so that a flop behind a deeper clock branch samples its neighbour's old state in whatever order
# the simulator evaluates the two. The sequential cells lose their timing checks and the gates that only feed
# them, which takes 40% off a run, and their delayed inputs become the inputs themselves.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
for group in AO INVBUF OA SEQ SIMPLE; do
  source_file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v)
  for vt in R L SL; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' \
        "$source_file" |
      if [ $group = SEQ ]; then sed -E -e '/^\s*\/\/ Timing/,/^\s*endspecify/d' -e 's/\bdelayed_([A-Za-z0-9]+)/\1/g'; else cat; fi \
      > "$out/${group}_$vt.v"
  done
done
