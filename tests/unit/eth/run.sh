#!/usr/bin/env bash
# ===========================================================================
# run.sh
# Lint and simulate the host port unit test
# ===========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${ETH_RTL:-$root/rtl}
out=${ETH_OUT:-$root/build/eth/unit}
mkdir -p "$out"

rtl_files="$rtl/common/wfd_pkg.sv $rtl/eth/eth_pkg.sv
  $rtl/common/sync_bit.sv $rtl/common/word_handshake.sv $rtl/common/pulse_sync.sv $rtl/common/reset_sync.sv $rtl/common/async_fifo.sv
  $(ls "$rtl"/eth/*.sv | grep -v eth_pkg.sv)
  $rtl/regs/reg_bank.sv"
models="$root/tb/ecp5/IDDRX1F.sv $root/tb/ecp5/ODDRX1F.sv"

# Lint
# Package constants of other units and the open FIFO levels are waived.
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD --quiet \
  $rtl_files $models "$root/tests/unit/eth/lint.vlt" --top-module eth_port
verilator --lint-only -Wall -Wno-UNUSEDPARAM --quiet \
  "$rtl/common/wfd_pkg.sv" "$rtl/regs/reg_bank.sv" --top-module reg_bank

# Build and run
# The bench stays in one C++ function, because Verilator 5.046 declares a
# fork's sync variable in one part of a split function and uses it in
# another. That function is compiled without optimization: -Os took six
# minutes of the unit's six and a quarter, and the run takes 12 s instead of 2.
verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs --output-split-cfuncs 0 \
  -CFLAGS -O0 \
  --Mdir "$out/obj" -o sim $rtl_files $models \
  "$root/tb/models/tb_pkg.sv" "$root/tb/models/rgmii_phy.sv" \
  "$root/tests/unit/eth/bus_crossing_check.sv" "$root/tests/unit/eth/tb_eth.sv" \
  --top-module tb_eth > "$out/build.log" 2>&1

verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/commit" -o sim "$rtl/common/wfd_pkg.sv" "$rtl/regs/reg_bank.sv" \
  "$root/tests/unit/eth/tb_commit.sv" --top-module tb_commit > "$out/commit.build.log" 2>&1

"$out/obj/sim" > "$out/run.log" 2>&1 || true
"$out/commit/sim" > "$out/commit.log" 2>&1 || true
status=0
for log in "$out/run.log" "$out/commit.log"; do
  grep -E "FAIL|passed, " "$log" || tail -n 20 "$log"
  grep -qE "^[0-9]+ passed, 0 failed$" "$log" || status=1
done
exit $status
