#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Lint and simulate the flash port unit test
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${FLASH_RTL:-$root/rtl}
out=${FLASH_OUT:-$root/build/flash/unit}
mkdir -p "$out"

rtl_files="$rtl/common/wfd_pkg.sv $rtl/eth/eth_pkg.sv
  $rtl/common/sync_bit.sv $rtl/common/word_handshake.sv $rtl/common/pulse_sync.sv $rtl/common/reset_sync.sv $rtl/common/async_fifo.sv
  $(ls "$rtl"/eth/*.sv | grep -v eth_pkg.sv)
  $rtl/flash/flash_spi.sv $rtl/flash/flash_port.sv"
models="$root/tb/ecp5/USRMCLK.sv $root/tb/ecp5/PDPW16KD.sv $root/tb/ecp5/IDDRX1F.sv $root/tb/ecp5/ODDRX1F.sv"

# Lint
verilator --lint-only -Wall -Wno-TIMESCALEMOD --quiet "$rtl/flash/flash_spi.sv" "$rtl/flash/flash_port.sv" \
  "$root/tb/ecp5/USRMCLK.sv" "$root/tb/ecp5/PDPW16KD.sv" "$root/tests/unit/flash/lint.vlt" --top-module flash_port

# Build and run
verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --Mdir "$out/obj" -o sim $rtl_files $models "$root/tb/models/spi_flash.sv" \
  "$root/tests/unit/flash/tb_flash.sv" --top-module tb_flash > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; echo "flash unit: build failed"; exit 1; }

"$out/obj/sim" > "$out/run.log" 2>&1 || true
grep -E "FAIL|passed, " "$out/run.log" | tail -n 40 || tail -n 20 "$out/run.log"
grep -qE "^[0-9]+ passed, 0 failed$" "$out/run.log"
