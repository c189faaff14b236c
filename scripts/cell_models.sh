#!/bin/bash
# cell models for simulating a layout's netlist: the platform's models in each threshold voltage
set -euo pipefail
kit=$1
out=$2
mkdir -p "$out"

files=(asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
for file in "${files[@]}"; do
  test -s "$kit/$file" || { echo "cell models: $kit/$file is missing"; exit 1; }
done

for vt in R L SL; do
  for file in "${files[@]}"; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/$file" > "$out/${file%.v}_$vt.v"
  done
done
# Flop and latch outputs get 10 ps, so that no shift rests on the order of zero-delay events. A flop
# behind a clock gate or buffer sees its edge a few such steps late and could take the new value of the
# flop before it.
sed -i 's/^\(\s*\)buf (\(QN\?\),/\1buf #(0.01) (\2,/' "$out"/asap7sc7p5t_SEQ_*.v
ls "$out"/*.v > "$out/models.f"
echo "cell models: $(grep -c . "$out/models.f") files in $out"
