#!/bin/sh
# usage: scripts/cell_models.sh OUT
# Writes the kit's cell models for simulation. The kit models only the RVT
# cells, so the LVT and SLVT twins are renamed copies. Flip-flop and latch
# outputs get 20 ps so that a zero-delay clock tree cannot race the data
# behind it.
set -eu
out=${1:?usage: cell_models.sh OUT}
dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models="$dir/asap7sc7p5t_AO_RVT_TT_201020.v $dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v $dir/asap7sc7p5t_OA_RVT_TT_201020.v
  $dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $dir/empty.v"
for model in $models; do
  [ -f "$model" ] || { echo "cell models: $model not found"; exit 1; }
done
mkdir -p "$(dirname "$out")"
for flavour in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.02) (\2, /' $models
done > "$out.new"
mv "$out.new" "$out"
