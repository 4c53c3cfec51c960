#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Builds and runs the sram unit testbenches
# ===========================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/sram/unit
mkdir -p "$out"

verilator --binary --timing -j 2 -O2 \
  -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --Mdir "$out/obj" --top-module tb_sram \
  rtl/common/wfd_pkg.sv rtl/common/sync_bit.sv rtl/common/pulse_sync.sv \
  rtl/common/word_handshake.sv \
  rtl/sram/sram_subsystem.sv rtl/sram/sram_reset_control.sv rtl/sram/sram_pixel_input.sv \
  rtl/sram/sram_fifo_control.sv rtl/sram/sram_row_fifo.sv rtl/sram/sram_sum_fifo.sv rtl/sram/sram_cdc_pulse.sv rtl/sram/sram_bank.sv rtl/sram/sram_pins.sv \
  rtl/sram/sram_frame_reader.sv rtl/sram/sram_frame_output.sv \
  rtl/sram/sram_peak.sv rtl/sram/sram_peak_banks.sv rtl/sram/sram_peak_packets.sv rtl/sram/sram_peak_merge.sv \
  rtl/sram/sram_snapshot.sv rtl/sram/sram_snapshot_banks.sv rtl/sram/sram_snapshot_packets.sv \
  rtl/sram/sram_snapshot_port.sv rtl/sram/sram_copy_fifo.sv rtl/sram/sram_copy_lane.sv \
  rtl/sram/sram_copy_writes.sv \
  tests/unit/sram/ecp5_cells.sv tests/unit/sram/zbt_model.sv tb/sram_spacing_check.sv \
  tests/unit/sram/tb_sram.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

verilator --binary --timing -j 2 -O2 \
  -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --Mdir "$out/obj_bank" --top-module tb_sram_bank \
  rtl/common/wfd_pkg.sv rtl/sram/sram_bank.sv rtl/sram/sram_pins.sv \
  tests/unit/sram/ecp5_cells.sv tests/unit/sram/zbt_model.sv tests/unit/sram/tb_sram_bank.sv \
  > "$out/build_bank.log" 2>&1 || { tail -30 "$out/build_bank.log"; exit 1; }

status=0
if "$out/obj_bank/Vtb_sram_bank" > "$out/bank.log" 2>&1 &&
   grep -Eq "^[0-9]+ passed, 0 failed$" "$out/bank.log"; then
  echo "bank collisions: $(grep -E "^[0-9]+ passed" "$out/bank.log")"
else
  echo "bank collisions: FAIL"
  grep -E "FAIL|passed" "$out/bank.log" | head -20
  status=1
fi

for seed in ${SEEDS:-1 2 3}; do
  if "$out/obj/Vtb_sram" +seed=$seed > "$out/seed_$seed.log" 2>&1 &&
     grep -Eq "^[0-9]+ passed, 0 failed$" "$out/seed_$seed.log"; then
    echo "seed $seed: $(grep -E "^[0-9]+ passed" "$out/seed_$seed.log")"
  else
    echo "seed $seed: FAIL"
    grep -E "FAIL|passed" "$out/seed_$seed.log" | head -20
    status=1
  fi
done
exit $status
