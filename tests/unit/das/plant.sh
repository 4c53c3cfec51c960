#!/usr/bin/env bash
# ===========================================================================
# plant.sh
# Planted faults that the datapath testbenches must catch
# ===========================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${PLANT_OUT:-$root/build/das/plant}

# Test, file, original text, faulty text
faults=(
  "lane#das/das_side.sv#+ 21'sd4) >>> 3#+ 21'sd3) >>> 3"
  "lane#das/das_side.sv#(sample <= limit_local[j / 4])#(sample < limit_local[j / 4])"
  "records#das/record_channel.sv#read_index[lane][10:1] + 10'(read_index[lane][0])#read_index[lane][10:1]"
  "records#das/record_adc.sv#+ 30'sd2048) >>> 12#+ 30'sd2047) >>> 12"
  "envelope#env/envelope.sv#(window_tag[HALF_TAPS-2*t-1].column == window_tag[HALF_TAPS].column)#1'b1"
  "envelope#env/envelope_root.sv#assign trial   = {2'b00, root[step], 2'b01};#assign trial   = {2'b00, root[step], 2'b00};"
  "pass#das/pass_control.sv#end else if (!(first_pending && (frame_loaded || region_held))) begin#end else if (1'b1) begin"
  "pass#das/pass_control.sv#read    = (2'(slot) == queue_read) && read_done;#read    = (2'(slot) == queue_read) && (state != IDLE);"
  "records#das/record_adc.sv#delay_output                 <= delay_storage[delay_pointer];#delay_output <= {adc_ready, adc_lost, adc_fault, adc_reset, word_valid, word_index, word_samples};"
  "lane#das/das_side.sv#& {4{position[j][4]}};#& {4{1'b0}};"
  "records#das/record_channel.sv#.a_hold    (hold_local[buffer] && !writing),#.a_hold    (hold_local[buffer]),"
  "records#das/record_channel.sv#hold_local[buffer] <= !read_enable || (read_buffer != 1'(buffer));#hold_local[buffer] <= read_buffer != 1'(buffer);"
)

missed=0
number=0
for fault in "${faults[@]}"; do
  IFS='#' read -r test file original faulty <<< "$fault"
  number=$((number + 1))
  copy=$out/$number
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"

  python3 - "$copy/rtl/$file" "$original" "$faulty" <<'PYTHON'
import sys
path, original, faulty = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"fault text not found exactly once in {path}: {original}")
open(path, "w").write(text.replace(original, faulty))
PYTHON

  if RTL_DIR=$copy/rtl UNIT_OUT=$copy/unit "$here/run.sh" "$test" > "$copy/result.log" 2>&1; then
    echo "MISSED $number $test $file: $original"
    missed=1
  else
    echo "caught $number $test $file: $(grep -m 1 '^FAIL' "$copy/result.log")"
  fi
done

exit $missed
