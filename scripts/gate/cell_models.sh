#!/usr/bin/env bash
# Icarus cell library from the platform's models

set -euo pipefail

output=${1:?usage: cell_models.sh OUTPUT.v}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Collect the regular-threshold models of every group
sources=()
for group in AO INVBUF OA SEQ SIMPLE; do
  found=$(ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
  if [ -z "$found" ]; then
    echo "cell_models: no $group model in $models" >&2
    exit 1
  fi
  sources+=("$found")
done

# Write one copy of every cell for each threshold flavour. The kit ships models for the
# regular flavour alone, and the others differ from it only in timing.
mkdir -p "$(dirname "$output")"
: > "$output"
for flavour in R L SL; do
  # Flop outputs get 10 ps of delay, so that a flop behind a deeper branch of a zero-delay
  # clock tree still samples the value from before the edge.
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
      -e 's/^\(\s*buf\) (\(QN\?\), \(int_fwire_IQN\?\));/\1 #(0.01) (\2, \3);/' \
      "${sources[@]}" >> "$output"
done

# Add empty physical cells (taps, fillers, decaps) of every flavour
for flavour in R L SL; do
  for cell in TAPCELL_ASAP7_75t FILLERxp5_ASAP7_75t FILLER_ASAP7_75t DECAPx1_ASAP7_75t \
              DECAPx2_ASAP7_75t DECAPx4_ASAP7_75t DECAPx6_ASAP7_75t DECAPx10_ASAP7_75t; do
    printf 'module %s_%s;\nendmodule\n' "$cell" "$flavour" >> "$output"
  done
done

echo "cell_models: $(grep -c '^module' "$output") cells in $output"
