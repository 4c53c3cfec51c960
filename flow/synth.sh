#!/usr/bin/env bash
# ===========================================================================
# synth.sh
# Whole-design synthesis with synth_ecp5
# ===========================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/synth}
mkdir -p "$out"
cells_bb=$(yosys-config --datdir)/ecp5/cells_bb.v

# Each module is mapped by its own ABC run and flattened afterwards. ABC
# relaxes every cone of a run up to the deepest one, so on the flat design a
# 160 MHz cone could take the depth of the slowest 40 MHz one, and logic
# was shared between units placed far apart. The clean keeps the net
# aliases, by which the crossing check finds each synchronizer's flops.
yosys -q -l "$out/yosys.log" -p "
  read_slang --empty-blackboxes $cells_bb -f rtl/files.f --top wfd_top;
  synth_ecp5 -top wfd_top -nowidelut -noflatten;
  flatten;
  opt_clean;
  write_json $out/wfd_top.json;
  tee -q -o $out/stat.txt stat"

grep -A60 "=== design hierarchy ===" "$out/stat.txt" | tail -40 > "$out/utilization.txt" || true

# Carry ends that nextpnr would otherwise feed with cells of their own
python3 scripts/trim_carry.py "$out/wfd_top.json" | tee "$out/trim_carry.txt"
echo "synth: $out/wfd_top.json"
