#!/usr/bin/env bash
# ===========================================================================
# planted.sh
# Run the peak-hold unit test on copies with planted bugs
# ===========================================================================
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/peak/planted
[ -z "${ONLY:-}" ] && rm -rf "$out"
mkdir -p "$out"

# name @ file under rtl @ text to find @ replacement
faults=(
  "first_fold_compares@sram/sram_peak_banks.sv@return last || !first;@return last || !first || 1'b1;"
  "flagged_not_counted@sram/sram_peak.sv@if (fold_counted && flagged_count != '1) flagged_count <= flagged_count + 1'b1;@;"
  "scan_start_mid_fold_ignored@sram/sram_peak.sv@if (scan_start && fold_busy) scan_since_start <= 1'b1;@;"
  "readout_ignores_fold@sram/sram_peak.sv@(fold_state == F_IDLE || fold_state == F_SKIP) && !fold_start;@1'b1;"
  "no_zero_fill@sram/sram_peak_packets.sv@packet_zero       <= zero_fill;@packet_zero       <= 1'b0;"
  "valid_flag_ignored@sram/sram_peak_packets.sv@packet_flags      <= peak_valid ? '0 : frame_flags_t'(1 << FLAG_SRAM_RESET);@packet_flags      <= '0;"
  "no_settle_after_end@sram/sram_peak_banks.sv@localparam int SETTLE_CYCLES = 8;@localparam int SETTLE_CYCLES = 1;"
  "raw_fields_swapped@eth/image_tx.sv@raw_field[header_index - 4'd4] <= fifo_rd_data[15:0];@raw_field[4'd8 - header_index] <= fifo_rd_data[15:0];"
  "img_reset_not_counted@sram/sram_peak.sv@assign cut_by_reset = rst_img && fold_busy;@assign cut_by_reset = 1'b0;"
)

# no_settle_after_end is equivalent and is expected to pass: the fold done
# strobe and a readout request take longer to cross than the six cycles in
# which the last write reaches the SRAM, and so does the next frame's first
# pixel.
equivalent="no_settle_after_end"

# ONLY=name runs one fault
status=0
for spec in "${faults[@]}"; do
  IFS='@' read -r name file find replace <<< "$spec"
  if [ -n "${ONLY:-}" ] && [ "$name" != "$ONLY" ]; then continue; fi
  dir=$out/$name
  mkdir -p "$dir"
  rm -rf "$dir/rtl"
  cp -r "$root/rtl" "$dir/rtl"
  if ! FIND="$find" REPLACE="$replace" python3 - "$dir/rtl/$file" <<'PY'
import os, sys
path = sys.argv[1]
text = open(path).read()
if text.count(os.environ["FIND"]) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(os.environ["FIND"], os.environ["REPLACE"]))
PY
  then
    echo "$name: the text to replace was not found once"
    status=1
    continue
  fi
  if PEAK_LINT=0 PEAK_RTL="$dir/rtl" PEAK_OUT="$dir/unit" SEEDS=1 BENCHES=peak "$here/run.sh" > "$dir/run.txt" 2>&1; then
    if [ "$name" = "$equivalent" ]; then
      echo "$name: not caught, equivalent"
    else
      echo "$name: NOT caught"
      status=1
    fi
  elif [ "$name" = "$equivalent" ]; then
    echo "$name: caught, but listed as equivalent"
    status=1
  else
    echo "$name: caught ($(grep -m1 -h -E "FAIL [0-9]|%Error" "$dir/unit/peak_seed_1.log" "$dir/run.txt" 2>/dev/null | head -1))"
  fi
done
exit $status
