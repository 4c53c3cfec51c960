#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Peak hold and snapshot against the model, out to type 3 and 4 packets
# ===========================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${PEAK_RTL:-$root/rtl}
out=${PEAK_OUT:-$root/build/peak/unit}
mkdir -p "$out"

peak="$rtl/sram/sram_peak.sv $rtl/sram/sram_peak_banks.sv $rtl/sram/sram_peak_packets.sv
  $rtl/sram/sram_peak_merge.sv"
snapshot="$rtl/sram/sram_snapshot.sv $rtl/sram/sram_snapshot_banks.sv $rtl/sram/sram_snapshot_packets.sv
  $rtl/sram/sram_snapshot_port.sv $rtl/sram/sram_copy_fifo.sv $rtl/sram/sram_copy_lane.sv
  $rtl/sram/sram_copy_writes.sv"

# Lint, left out by planted.sh so that the simulation must catch each bug
if [ "${PEAK_LINT:-1}" = 1 ]; then
  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --quiet "$here/lint.vlt" \
    "$rtl/common/wfd_pkg.sv" "$rtl/common/sync_bit.sv" "$rtl/common/word_handshake.sv" \
    "$rtl/sram/sram_cdc_pulse.sv" "$rtl/sram/sram_fifo_control.sv" "$rtl/sram/sram_sum_fifo.sv" \
    "$rtl/sram/sram_frame_reader.sv" $peak "$root/tb/ecp5/PDPW16KD.sv" --top-module sram_peak
fi

# Builds, side by side
build_bench() {
  local bench=$1
  shift
  verilator --binary --timing -j 2 -O2 -CFLAGS -O1 --threads 1 -Wno-fatal -Wno-TIMESCALEMOD \
    --Mdir "$out/$bench" --top-module tb_$bench "$@" > "$out/$bench.build.log" 2>&1
}

pids=()
for bench in peak snapshot; do
  build_bench $bench -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
    "$rtl/common/wfd_pkg.sv" "$rtl/eth/eth_pkg.sv" "$rtl/common/sync_bit.sv" \
    "$rtl/common/pulse_sync.sv" "$rtl/common/word_handshake.sv" \
    "$rtl/sram/sram_subsystem.sv" "$rtl/sram/sram_reset_control.sv" "$rtl/sram/sram_pixel_input.sv" \
    "$rtl/sram/sram_fifo_control.sv" "$rtl/sram/sram_row_fifo.sv" "$rtl/sram/sram_sum_fifo.sv" \
    "$rtl/sram/sram_cdc_pulse.sv" "$rtl/sram/sram_bank.sv" "$rtl/sram/sram_pins.sv" \
    "$rtl/sram/sram_frame_reader.sv" "$rtl/sram/sram_frame_output.sv" $peak $snapshot \
    "$rtl/eth/image_tx.sv" "$rtl/eth/ram_fifo.sv" \
    "$root/tests/unit/sram/ecp5_cells.sv" "$root/tests/unit/sram/zbt_model.sv" \
    "$root/tb/sram_spacing_check.sv" "$here/tb_$bench.sv" &
  pids+=($!)
done
build_bench registers "$rtl/common/wfd_pkg.sv" "$rtl/regs/reg_bank.sv" "$here/tb_registers.sv" &
pids+=($!)

built=1
names=(peak snapshot registers)
for index in 0 1 2; do
  wait "${pids[$index]}" || { tail -30 "$out/${names[$index]}.build.log"; built=0; }
done
(( built )) || exit 1

status=0
log=$out/registers.log
if "$out/registers/Vtb_registers" > "$log" 2>&1 && grep -Eq "^[0-9]+ passed, 0 failed$" "$log"; then
  echo "tb_registers: $(grep -E "^[0-9]+ passed" "$log")"
else
  echo "tb_registers: FAIL"
  grep -E "FAIL|passed" "$log" | head -20
  status=1
fi

# Vectors of every seed, then every bench and seed side by side
seeds=${SEEDS:-1 2}
benches=${BENCHES:-peak snapshot}
for seed in $seeds; do
  python3 "$here/vectors.py" "$out/vectors_$seed" --seed "$seed"
  # SNAPSHOT_FULL=1 takes 2,048-sample records, about 40 ms of device time
  python3 "$here/vectors_snapshot.py" "$out/vectors_$seed" --seed "$seed" \
    ${SNAPSHOT_FULL:+--full}
done

declare -A runs
for seed in $seeds; do
  for bench in $benches; do
    # The second seed runs the snapshot with passes going on
    load=""
    [ "$bench" = snapshot ] && [ "$seed" = 2 ] && load=+load
    "$out/$bench/Vtb_$bench" +seed=$seed +vectors="$out/vectors_$seed" $load \
      ${SNAPSHOT_FULL:++limit_us=80000} > "$out/${bench}_seed_$seed.log" 2>&1 &
    runs[$bench.$seed]=$!
  done
done

for seed in $seeds; do
  for bench in $benches; do
    log=$out/${bench}_seed_$seed.log
    if wait "${runs[$bench.$seed]}" && grep -Eq "^[0-9]+ passed, 0 failed$" "$log"; then
      echo "tb_$bench seed $seed: $(grep -E "^[0-9]+ passed" "$log")"
    else
      echo "tb_$bench seed $seed: FAIL"
      grep -E "FAIL|passed|difference" "$log" | head -20
      status=1
    fi
  done
done
exit $status
