#!/usr/bin/env bash
# Cell models for netlist simulation

set -euo pipefail

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=${1:?usage: cell_models.sh OUTPUT_FOLDER}

# Check the kit's models
for group in AO INVBUF OA SIMPLE SEQ; do
  ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v > /dev/null 2>&1 || { echo "ERROR: no $group cell models in $cells"; exit 1; }
done

# Copy the RVT models for every threshold voltage
# The kit ships models for RVT only. The LVT and SLVT cells behave alike, so their models are renamed copies.
# Flop outputs get 10 ps of delay because the clock tree has none: without it a flop behind more buffers samples its
# neighbour's new value.
mkdir -p "$out"
for vt in R L SL; do
  for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" \
      -e 's/^(\s*)buf \((QN?), int_fwire_(IQN?)\);/\1buf #(0.01) (\2, int_fwire_\3);/' "$file" \
      > "$out/${vt}_$(basename "$file")"
  done
done
grep -q 'buf #(0.01) (QN, int_fwire_IQN)' "$out/R_"asap7sc7p5t_SEQ_RVT_TT_*.v || { echo "ERROR: cannot add the flop output delay"; exit 1; }
ls "$out"/*.v
