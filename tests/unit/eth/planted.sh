#!/usr/bin/env bash
# ===========================================================================
# planted.sh
# Run the host port test on copies with planted bugs
# ===========================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/eth/planted
rm -rf "$out"
mkdir -p "$out"

# name @ file under rtl @ text to find @ replacement
faults=(
  "fcs_not_inverted@eth/mac_tx.sv@tx_data <= ~crc_next[8*step[1:0] +: 8];@tx_data <= crc_next[8*step[1:0] +: 8];"
  "no_padding@eth/mac_tx.sv@state <= state_t'((length + 1'b1 < 11'(MIN_FRAME_BYTES)) ? PAD : FCS);@state <= state_t'(FCS);"
  "short_preamble@eth/mac_tx.sv@tx_data <= (step == 4'(PREAMBLE_BYTES)) ? SFD_BYTE : PREAMBLE_BYTE;@tx_data <= (step == 4'(PREAMBLE_BYTES - 1)) ? SFD_BYTE : PREAMBLE_BYTE;"
  "checksum_without_ident@eth/udp_tx.sv@20'(ip_total) + 20'(ident) + 20'h4500@20'(ip_total) + 20'h4500"
  "crc_ignored@eth/mac_rx.sv@&& length_ok && crc == CRC_RESIDUE@&& length_ok"
  "ip_ignored@eth/udp_rx.sv@&& !ip_fragment && ip_protocol == IP_PROTO_UDP && ip_match@&& !ip_fragment && ip_protocol == IP_PROTO_UDP"
  "no_replay@eth/reg_protocol.sv@assign repeated  = stored_valid && session == stored_session && seq == stored_seq;@assign repeated  = 1'b0;"
  "version_unchecked@eth/reg_protocol.sv@assign malformed = version != PROTO_VERSION@assign malformed = version > 8'd2"
  "write_opens_session@eth/reg_protocol.sv@&& seq == '0 && op == OP_READ;@&& seq == '0;"
  "eth_reset_at_once@eth/reg_protocol.sv@host_reset_request <= write_word[7:0] & 8'hFB;@host_reset_request <= write_word[7:0];"
  "eth_reset_clears_replay@eth/reg_protocol.sv@    if (rst_power_up) begin\n      stored_valid@    if (rst_power_up || rst) begin\n      stored_valid"
  "image_bytes_swapped@eth/image_tx.sv@(low_byte ? word[7:0] : word[15:8])@(low_byte ? word[15:8] : word[7:0])"
  "packet_index_wrong@eth/image_tx.sv@5'd19:   header_byte = packet_index;@5'd19:   header_byte = first_column;"
  "commit_never_applies@regs/reg_bank.sv@commit_control.apply_strobe <= 1'b1;@commit_control.apply_strobe <= 1'b0;"
  "elem_x_default_wrong@regs/reg_bank.sv@- 32'd12400;@- 32'd12000;"
  "img_reset_keeps_commit@regs/reg_bank.sv@      if (rst_img) begin\n        case (commit_state)@      if (1'b0) begin\n        case (commit_state)"
  "gate_packets_typed_as_image@eth/image_tx.sv@header_byte = raw_packet ? raw_type : (gate_phase ? 8'd2 : 8'd1);@header_byte = raw_packet ? raw_type : 8'd1;"
  "gate_packets_skipped@eth/image_tx.sv@end else if (gate_phase) begin\n            reader_state <= R_HEADER;@end else if (1'b1) begin\n            reader_state <= R_HEADER;"
  "gate_packets_of_16_columns@eth/image_tx.sv@localparam int GATE_COLUMNS = 32;@localparam int GATE_COLUMNS = 16;"
  "arp_any_target@eth/arp_responder.sv@if (data != ip_rest[31:24]) request_ok <= 1'b0;@if (data != ip_rest[31:24] && 1'b0) request_ok <= 1'b0;"
  "arp_reply_as_request@eth/arp_responder.sv@6'd21:   ahead_byte = 8'h02;@6'd21:   ahead_byte = 8'h01;"
  "echo_checksum_kept@eth/icmp_echo.sv@buffer_write_data    = ~reply_sum[15:8];@buffer_write_data    = reply_sum[15:8];"
  "echo_addresses_kept@eth/icmp_echo.sv@return at + 11'd4;@return at;"
  "echo_sum_unchecked@eth/icmp_echo.sv@(check_sum == 16'hFFFF)@(check_sum != 16'h0000)"
  "echo_ip_sum_unchecked@eth/udp_rx.sv@&& ip_match && ip_sum == 16'hFFFF\n@&& ip_match\n"
  "echo_below_images@eth/eth_core.sv@({packet_request, echo_request, arp_request@({packet_request, echo_request && !packet_request, arp_request"
  "request_changes_early@eth/reg_master.sv@        E_WAIT_ACK: begin\n          timer <= timer + 1'b1;@        E_WAIT_ACK: begin\n          timer <= timer + 1'b1;\n          if (timer == 1) held_request.address <= held_request.address + 1'b1;"
  "answer_changes_early@eth/reg_master.sv@          if (!request_at_img) begin\n            ack_level <= 1'b0;@          held_answer.data <= ~held_answer.data;\n          if (!request_at_img) begin\n            ack_level <= 1'b0;"
  "mdio_read_sampled_late@eth/mdio_master.sv@        shift_in <= {shift_in[14:0], mdio_at_eth};@        shift_in <= {shift_in[13:0], mdio_at_eth, 1'b0};"
  "mdio_turnaround_driven@eth/mdio_master.sv@localparam int READ_DRIVEN_BITS = 46;@localparam int READ_DRIVEN_BITS = 47;"
  "udp_payload_sum_bit_flipped@eth/udp_tx.sv@udp_sum_payload  <= ip_sum_addresses + 20'(payload_sum[select]);@udp_sum_payload  <= ip_sum_addresses + 20'(payload_sum[select] ^ 16'h0001);"
  "udp_sum_unchecked@eth/udp_rx.sv@assign udp_ok = udp_unchecked || udp_sum == 16'hFFFF;@assign udp_ok = udp_unchecked || udp_sum == 16'hFFFF || 1'b1;"
  "udp_length_counted_once@eth/udp_rx.sv@udp_addend <= {7'd0, data, 1'b0};@udp_addend <= {8'd0, data};"
  "packet_sum_bytes_swapped@eth/packet_buffer.sv@addend        <= taken_address[0] ? {8'h00, taken_byte} : {taken_byte, 8'h00};@addend        <= taken_address[0] ? {taken_byte, 8'h00} : {8'h00, taken_byte};"
  "response_sum_not_stored@eth/reg_protocol.sv@        stored_sum     <= response_sum;\n@"
  "receive_cut_not_counted@eth/eth_core.sv@rx_cut        <= rx_reset_at_eth && !rx_reset_seen && rx_receiving_at_eth;@rx_cut        <= 1'b0;"
  "addresses_at_once@eth/reg_protocol.sv@assign addresses_apply = rst || (state == S_ACT);@assign addresses_apply = 1'b1;"
  "image_never_expires@eth/image_tx.sv@if (!dest_set || drop_due) begin@if (!dest_set) begin"
  "discard_counted@eth/image_tx.sv@counted    <= dest_set;@counted    <= 1'b1;"
  "addresses_never_move@eth/reg_protocol.sv@assign addresses_apply = rst || (state == S_ACT);@assign addresses_apply = rst;"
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
  if ETH_RTL="$dir/rtl" ETH_OUT="$dir/unit" "$root/tests/unit/eth/run.sh" > "$dir/run.txt" 2>&1; then
    echo "$name: NOT caught"
    return 1
  fi
  local first
  first=$(grep -m1 -E "FAIL|%Error" "$dir/run.txt" | sed 's/^\[[0-9]*\] //')
  echo "$name: caught ($first)"
  return 0
}

# ONLY=name runs one fault
status=0
pids=()
for spec in "${faults[@]}"; do
  name=${spec%%@*}
  if [ -n "${ONLY:-}" ] && [ "$name" != "$ONLY" ]; then continue; fi
  plant "$spec" > "$out/$name.result" &
  pids+=($!)
  # PLANTED_JOBS at a time, each building on two threads
  if [ ${#pids[@]} -ge "${PLANTED_JOBS:-1}" ]; then
    for pid in "${pids[@]}"; do wait "$pid" || status=1; done
    pids=()
  fi
done
for pid in "${pids[@]}"; do wait "$pid" || status=1; done

for spec in "${faults[@]}"; do
  [ -f "$out/${spec%%@*}.result" ] && cat "$out/${spec%%@*}.result"
done
exit $status
