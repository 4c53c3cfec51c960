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

yosys -q -l "$out/yosys.log" -p "
  read_slang --empty-blackboxes $cells_bb -f rtl/files.f --top wfd_top;
  hierarchy -top wfd_top;
  script flow/ecp5_map.ys;
  write_json $out/wfd_top.json;
  tee -q -o $out/stat.txt stat"

grep -A60 "=== design hierarchy ===" "$out/stat.txt" | tail -40 > "$out/utilization.txt" || true

# Carry ends that nextpnr would otherwise feed with cells of their own
python3 scripts/trim_carry.py "$out/wfd_top.json" | tee "$out/trim_carry.txt"
echo "synth: $out/wfd_top.json"
