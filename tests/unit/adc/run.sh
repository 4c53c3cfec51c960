#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Lint, simulate and fault-plant the ADC capture unit test
# ===========================================================================
# Usage: run.sh [--no-mutants] [simulator plusargs such as +trace]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/adc
out=$root/build/adc/unit
mutants=1
if [[ ${1:-} == --no-mutants ]]; then
  mutants=0
  shift
fi
mkdir -p "$out"

rtl_files() {
  local rtl=$1
  echo "$rtl/common/wfd_pkg.sv $rtl/adc/adc_pkg.sv"
  echo "$rtl/common/sync_bit.sv $rtl/common/reset_sync.sv $rtl/common/pulse_sync.sv"
  echo "$rtl/common/word_handshake.sv $rtl/common/async_fifo.sv"
  ls "$rtl"/adc/*.sv | grep -v adc_pkg.sv
  echo "$rtl/seq/fire_sequencer.sv"
}

tb_files() {
  case $1 in
    tb_adc_capture)    echo "$here/ecp5_models.sv $here/adc_model.sv $here/tb_adc_capture.sv" ;;
    tb_fire_sequencer) echo "$here/tb_fire_sequencer.sv" ;;
  esac
}

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------
# Open outputs of shared blocks and unused package constants are waived.
lint_flags="--lint-only --timing --timescale 1ps/1ps -Wall -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM"
verilator $lint_flags "$here/lint.vlt" $(rtl_files "$root/rtl") "$here/ecp5_models.sv" \
  --top-module adc_capture
verilator $lint_flags $(rtl_files "$root/rtl") --top-module fire_sequencer
echo "lint: clean"

# ---------------------------------------------------------------------------
# Simulation of one copy of the design
# ---------------------------------------------------------------------------
# C++ at -O1 runs tb_adc_capture in 193 s against 237 s at Verilator's -Os
simulate() {
  local rtl=$1 dir=$2 top=$3
  shift 3
  rm -rf "$dir"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    -O2 -CFLAGS -O1 --Mdir "$dir" -o sim $(rtl_files "$rtl") $(tb_files "$top") \
    --top-module "$top" > "$dir.build.log" 2>&1
  "$dir/sim" "$@" > "$dir.log" 2>&1
}

# The benches and the copies below run JOBS at a time, four unless set, the
# longest bench first
jobs_limit=${JOBS:-4}
wait_for_slot() {
  while (( $(jobs -rp | wc -l) >= jobs_limit )); do sleep 2; done
}

for top in tb_adc_capture tb_fire_sequencer; do
  rm -f "$out/$top.result"
  ( if simulate "$root/rtl" "$out/$top" "$top" "$@"; then echo pass; else echo fail; fi > "$out/$top.result" ) &
done

# ---------------------------------------------------------------------------
# Planted faults, each of which a check must catch
# ---------------------------------------------------------------------------
# name|test|file|original text|faulty text
faults=(
  "labels|tb_adc_capture|adc/adc_capture.sv|out_index   <= label;|out_index   <= label + 32'(adc_ready[n]);"
  "word_count|tb_adc_capture|adc/adc_monitor.sv|if (!first_sample && word_count != expected) begin|if (1'b0 && word_count != expected) begin"
  "fco|tb_adc_capture|adc/adc_align.sv|fco_fault       <= aligned && word_phase == 2'd1 && !fco_match[bit_offset];|fco_fault       <= 1'b0;"
  "loss_time|tb_adc_capture|adc/adc_capture.sv|parameter int LOSS_CYCLES         = 90,|parameter int LOSS_CYCLES         = 120,"
  "retrain|tb_adc_capture|adc/adc_trainer.sv|assign upset = lost_q \| link_rst_q \| fault_q \| (retrain_q & ~need);|assign upset = lost_q \| link_rst_q \| (retrain_q & ~need);"
  "retrain_reset|tb_adc_capture|adc/adc_trainer.sv|restart[n]    <= 1'b1;|restart[n]    <= 1'b0;"
  "request_gate|tb_adc_capture|adc/adc_trainer.sv|if (fault_q[n] \|\| (retrain_q[n] && !need[n])) begin|if (fault_q[n] \|\| retrain_q[n]) begin"
  "loss_shown|tb_adc_capture|adc/adc_monitor.sv|      lost    <= 1'b0;|      lost    <= 1'b1;"
  "rejoin|tb_adc_capture|adc/adc_trainer.sv|if (joining[n] && (!running_q \|\| boundary)) begin|if (joining[n]) begin"
  "reference_loss|tb_adc_capture|adc/adc_monitor.sv|      if (reference_lost) begin|      if (1'b0) begin"
  "late|tb_fire_sequencer|seq/fire_sequencer.sv|assign started = active_run &&|assign started = 1'b0 &&"
  "width|tb_fire_sequencer|seq/fire_sequencer.sv|trigger_left <= next_settings.trigger_width - 1'b1;|trigger_left <= next_settings.trigger_width;"
  "sync_edge|tb_fire_sequencer|seq/fire_sequencer.sv|sample_index + INDEX_W'(2) == sync_target|sample_index + INDEX_W'(1) == sync_target"
  "repeat|tb_fire_sequencer|seq/fire_sequencer.sv|answer_late <= started && !commit_repeat;|answer_late <= started;"
  "interlock_event|tb_fire_sequencer|seq/fire_sequencer.sv|event_send <= fire_now;|event_send <= fire_now && interlock_ok;"
  "run_cut|tb_fire_sequencer|seq/fire_sequencer.sv|assign fire_now    = slot_now && (next_firing != '0 \|\| run_ref);|assign fire_now    = slot_now && run_ref;"
  "frames_ignored|tb_fire_sequencer|seq/fire_sequencer.sv|if (frames_valid_ref && frames_tag_ref) frames_ref <= frames_word_ref;|if (1'b0) frames_ref <= frames_word_ref;"
)

names=()
if (( mutants )); then
  for entry in "${faults[@]}"; do
    wait_for_slot
    IFS='|' read -r name top file original faulty <<< "${entry//\\|/$'\x01'}"
    original=${original//$'\x01'/|}
    faulty=${faulty//$'\x01'/|}
    copy=$out/fault_$name
    rm -rf "$copy.rtl"
    cp -r "$root/rtl" "$copy.rtl"
    python3 - "$copy.rtl/$file" "$original" "$faulty" <<'PY'
import sys
path, original, faulty = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"fault site not found once in {path}: {original}")
open(path, "w").write(text.replace(original, faulty))
PY
    rm -f "$copy.result"
    ( if simulate "$copy.rtl" "$copy" "$top"; then echo missed; else echo caught; fi > "$copy.result" ) &
    names+=("$name")
  done
fi
wait

status=0
for top in tb_fire_sequencer tb_adc_capture; do
  if [[ $(cat "$out/$top.result" 2> /dev/null) != pass ]]; then
    grep -a FAIL "$out/$top.log" 2> /dev/null || tail -n 20 "$out/$top.log" 2> /dev/null || echo "$top: no log"
    status=1
  fi
  echo "$top: $(grep -a -E '^[0-9]+ passed, [0-9]+ failed' "$out/$top.log" 2> /dev/null | tail -n 1 || echo 'no result')"
done

if (( mutants )); then
  for name in "${names[@]}"; do
    # A copy that fails to build or run without a failed check is not caught
    if [[ $(cat "$out/fault_$name.result" 2> /dev/null) == caught ]] &&
       grep -a -q FAIL "$out/fault_$name.log" 2> /dev/null; then
      echo "fault $name: caught by $(grep -a -m1 FAIL "$out/fault_$name.log" | sed 's/^\[[0-9]* ns\] FAIL //')"
    else
      echo "fault $name: NOT caught"
      status=1
    fi
  done
fi

exit "$status"
