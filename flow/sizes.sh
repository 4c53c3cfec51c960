#!/usr/bin/env bash
# ===========================================================================
# sizes.sh
# Per-unit utilization from a hierarchical synthesis
# ===========================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/sizes}
mkdir -p "$out"
cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v

# Hierarchy is kept, so figures are a little above those of the flattened
# synthesis of flow/synth.sh, where logic is shared across module borders.
yosys -q -l "$out/yosys.log" -p "
  read_slang --keep-hierarchy --empty-blackboxes $cells_bb -f rtl/files.f --top wfd_top;
  synth_ecp5 -top wfd_top -nowidelut -noflatten;
  tee -q -o $out/stat.txt stat"

python3 scripts/unit_sizes.py "$out/stat.txt" --depth 3 --min-cells 300 | tee "$out/sizes.txt"
