#!/usr/bin/env bash
# cell models of every threshold flavour for gate-level simulation: the kit's combinational cells,
# without the primitive tables that each file repeats and only its flops use, and our own flops
set -euo pipefail
kit=$1
output=$2
mkdir -p "$output"

for flavour in R L SL; do
  for group in AO INVBUF OA SIMPLE; do
    source_file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v)
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source_file" \
      | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' > "$output/${group}_$flavour.v"
  done
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" tests/scan/cell_models.v > "$output/sequential_$flavour.v"
done
