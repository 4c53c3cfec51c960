#!/usr/bin/env bash
# ===========================================================================
# planted.sh
# Run the flash port test on copies with planted bugs
# ===========================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/flash/planted
rm -rf "$out"
mkdir -p "$out"

# name @ file under rtl @ text to find @ replacement
faults=(
  "golden_allowed@flash/flash_port.sv@assign address_allowed = flash_address[23:22] == 2'b00 || flash_address[23:16] == USER_SECTOR;@assign address_allowed = 1'b1;"
  "crc_ignored@flash/flash_port.sv@record_valid  <= magic_ok && crc_ok;@record_valid  <= magic_ok;"
  "crc_ignored_at_load@flash/flash_port.sv@startup_valid <= magic_ok && crc_ok;@startup_valid <= magic_ok;"
  "startup_not_loaded@eth/reg_protocol.sv@if (startup_valid) begin@if (1'b0) begin"
  "reload_before_response@eth/reg_protocol.sv@            pending_reboot <= 1'b1;@            reboot_request <= 1'b1;"
  "reload_during_erase@flash/flash_port.sv@end else if (reload_pending && engine == E_IDLE && spi_ready) begin@end else if (reload_pending) begin"
  "busy_command_answered_ok@flash/flash_port.sv@answer_data = {28'd0, command};\n          if (host_write && busy) answer_status = ANSWER_BUSY;@answer_data = {28'd0, command};"
  "address_written_while_busy@flash/flash_port.sv@host_address && !busy)@host_address)"
  "buffer_bytes_rotated@flash/flash_port.sv@assign buffer_wdata   = busy ? {gather, spi_in} : host_data;@assign buffer_wdata   = busy ? {spi_in, gather} : host_data;"
  "program_bytes_reversed@flash/flash_port.sv@spi_out = buffer_rdata[{~data_lane, 3'b000} +: 8];@spi_out = buffer_rdata[{data_lane, 3'b000} +: 8];"
  "miso_taken_early@flash/flash_spi.sv@if (phase == PHASE_W'(HALF_PERIOD))     data_in@if (phase == PHASE_W'(0))               data_in"
  "write_disable_sent@flash/flash_port.sv@FRAME_ENABLE:  spi_out = 8'h06;@FRAME_ENABLE:  spi_out = 8'h04;"
  "no_status_poll@flash/flash_port.sv@FRAME_ERASE, FRAME_PROGRAM: begin\n@FRAME_ERASE, FRAME_PROGRAM: begin\n              engine      <= E_IDLE;\n              code        <= CODE_OK;\n"
  "chip_select_gap_short@flash/flash_spi.sv@          if (phase == PHASE_W'(2 * HALF_PERIOD - 1)) begin\n            phase <= '0;\n            state <= IDLE;@          if (phase == PHASE_W'(0)) begin\n            phase <= '0;\n            state <= IDLE;"
  "clock_too_fast@flash/flash_port.sv@parameter int HALF_PERIOD    = 4@parameter int HALF_PERIOD    = 1"
  "timeout_reported_ok@flash/flash_port.sv@code   <= CODE_TIMEOUT;@code   <= CODE_TIMEOUT - 4'd4;"
)

plant() {
  local spec=$1
  local name file find replace
  IFS='@' read -r name file find replace <<< "$spec"
  local dir=$out/$name
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  if ! FIND="$find" REPLACE="$replace" python3 - "$dir/rtl/$file" <<'PY'
import os, sys
path = sys.argv[1]
find = os.environ["FIND"].replace("\\n", "\n")
replace = os.environ["REPLACE"].replace("\\n", "\n")
text = open(path).read()
if text.count(find) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(find, replace))
PY
  then
    echo "$name: the text to replace was not found once"
    return 2
  fi
  if FLASH_RTL="$dir/rtl" FLASH_OUT="$dir/unit" "$root/tests/unit/flash/run.sh" > "$dir/run.txt" 2>&1; then
    echo "$name: NOT caught"
    return 1
  fi
  local first
  first=$(grep -m1 "FAIL" "$dir/unit/run.log" 2>/dev/null | sed 's/^\[[0-9]*\] //')
  if [ -z "$first" ]; then
    echo "$name: failed without a testbench FAIL, see $dir/run.txt"
    return 1
  fi
  echo "$name: caught ($first)"
  return 0
}

# One fault at a time, ONLY=name runs one
status=0
for spec in "${faults[@]}"; do
  name=${spec%%@*}
  if [ -n "${ONLY:-}" ] && [ "$name" != "$ONLY" ]; then continue; fi
  plant "$spec" || status=1
done
exit $status
