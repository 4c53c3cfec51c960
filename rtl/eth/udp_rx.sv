// ===========================================================================
// udp_rx.sv
// Ethernet, IPv4 and UDP receive filter
// ===========================================================================

// Only unfragmented IPv4 datagrams without options, addressed to the device
// MAC and IP and to the register port, yield payload. A datagram for the
// register port with a bad IPv4 header checksum or a bad UDP checksum is
// dropped and reported in rx_bad. A UDP checksum of zero is not checked.
module udp_rx
  import eth_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [47:0]  device_mac,
  input  logic [31:0]  device_ip,

  // from the receive FIFO, {start, end, good, data}
  input  logic         in_valid,
  input  logic [10:0]  in_word,

  // register payload
  output logic         payload_valid,
  output logic [7:0]   payload_data,
  output logic [10:0]  payload_index,

  output logic         frame_end,
  output logic         frame_accept,
  output logic [10:0]  payload_length,
  output logic [47:0]  source_mac,
  output logic [31:0]  source_ip,
  output logic [15:0]  source_port,

  // counters
  output logic         rx_good,
  output logic         rx_bad,

  // hook for ARP and ICMP, class valid with frame_end
  output frame_class_t frame_class,
  output logic         tap_valid,
  output logic [10:0]  tap_word
);

  // The FIFO word is registered together with its byte position, so the
  // position decodes below start from registers.
  logic        word_valid;
  logic [10:0] word;
  logic [10:0] at;
  logic        head;
  logic [10:0] at_next;
  logic        word_start;
  logic        word_end;
  logic        word_good;
  logic [7:0]  data;
  logic        in_frame;

  // head marks the first 64 bytes, where the header decodes need only the
  // low six bits of the position.
  assign at_next = in_word[10] ? 11'd0 : (at == '1) ? at : at + 1'b1;

  // A byte of a frame is flagged as the word is registered, from the frame
  // state that the current word leaves behind, so the field enables below
  // start at a flop. The all-ones test of the broadcast match is taken there
  // too.
  logic byte_take;
  logic data_ones;
  logic in_frame_next;

  assign in_frame_next = (word_valid && word_end) ? 1'b0
                       : (word_valid && word_start) ? 1'b1 : in_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word       <= '0;
      at         <= '0;
      head       <= 1'b1;
      byte_take  <= 1'b0;
      data_ones  <= 1'b0;
    end else begin
      word_valid <= in_valid;
      word       <= in_word;
      byte_take  <= in_valid && !in_word[9] && (in_word[10] || in_frame_next);
      data_ones  <= in_word[7:0] == 8'hFF;
      if (in_valid) begin
        at   <= at_next;
        head <= at_next[10:6] == '0;
      end
    end
  end

  assign word_start = word[10];
  assign word_end   = word[9];
  assign word_good  = word[8];
  assign data       = word[7:0];

  assign tap_valid  = in_valid;
  assign tap_word   = in_word;

  // Header fields
  logic        mac_unicast;
  logic        mac_broadcast;
  logic [15:0] ethertype;
  logic        ip_form_ok;
  logic [15:0] ip_length;
  logic        ip_fragment;
  logic [7:0]  ip_protocol;
  logic [7:0]  high_byte;
  logic [15:0] ip_sum;
  logic        ip_match;
  logic [15:0] destination_port;
  logic [15:0] udp_length;
  logic [47:0] mac_rest;
  logic [31:0] ip_rest;

  // UDP checksum over the pseudo-header, header and payload, from the
  // source address at byte 26 to the last byte that the UDP length covers
  logic [11:0] udp_last;
  logic        in_udp;
  logic        udp_addend_valid;
  logic [15:0] udp_addend;
  logic [15:0] udp_sum;
  logic        udp_unchecked;
  logic        udp_ok;

  // Verdict stage
  logic        closing;
  logic        closing_frame;
  logic        closing_good;

  assign udp_ok = udp_unchecked || udp_sum == 16'hFFFF;

  logic [10:0] payload_offset;
  logic [10:0] payload_end;
  logic        in_payload;

  // header_match is registered. Its last field, the destination port, is
  // complete at byte 37, ahead of the first payload byte at 42.
  logic        header_match;
  logic        header_fields_match;
  assign header_fields_match = mac_unicast && ethertype == ETHERTYPE_IPV4 && ip_form_ok
                               && !ip_fragment && ip_protocol == IP_PROTO_UDP && ip_match
                               && destination_port == REG_PORT;

  always_ff @(posedge clk) begin
    if (rst) header_match <= 1'b0;
    else     header_match <= header_fields_match;
  end

  // Length checks, registered as the fields arrive. whole is set at the
  // last byte that the IPv4 length covers.
  logic [11:0] ip_last;
  logic        ip_length_ok;
  logic        udp_length_ok;
  logic        whole;

  // Frame verdict
  logic lengths_ok;
  assign lengths_ok = ip_length_ok && udp_length_ok && whole;

  // ICMP for the device, with a good header and the whole datagram present
  logic icmp_ok;
  assign icmp_ok = mac_unicast && ethertype == ETHERTYPE_IPV4 && ip_form_ok && !ip_fragment
                   && ip_protocol == IP_PROTO_ICMP && ip_match && ip_sum == 16'hFFFF
                   && ip_length_ok && whole;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame         <= 1'b0;
      mac_unicast      <= 1'b0;
      mac_broadcast    <= 1'b0;
      ethertype        <= '0;
      ip_form_ok       <= 1'b0;
      ip_length        <= '0;
      ip_last          <= '0;
      ip_length_ok     <= 1'b0;
      udp_length_ok    <= 1'b0;
      whole            <= 1'b0;
      ip_fragment      <= 1'b0;
      ip_protocol      <= '0;
      high_byte        <= '0;
      ip_sum           <= '0;
      ip_match         <= 1'b0;
      destination_port <= '0;
      udp_length       <= '0;
      mac_rest         <= '0;
      ip_rest          <= '0;
      udp_last         <= '0;
      in_udp           <= 1'b0;
      udp_addend_valid <= 1'b0;
      udp_addend       <= '0;
      udp_sum          <= '0;
      udp_unchecked    <= 1'b0;
      closing          <= 1'b0;
      closing_frame    <= 1'b0;
      closing_good     <= 1'b0;
      payload_offset   <= '0;
      payload_end      <= '0;
      in_payload       <= 1'b0;
      source_mac       <= '0;
      source_ip        <= '0;
      source_port      <= '0;
      payload_valid    <= 1'b0;
      payload_data     <= '0;
      payload_index    <= '0;
      frame_end        <= 1'b0;
      frame_accept     <= 1'b0;
      payload_length   <= '0;
      rx_good          <= 1'b0;
      rx_bad           <= 1'b0;
      frame_class      <= CLASS_OTHER;
    end else begin
      payload_valid <= 1'b0;
      frame_end     <= 1'b0;
      frame_accept  <= 1'b0;
      rx_good       <= 1'b0;
      rx_bad        <= 1'b0;
      closing       <= 1'b0;
      udp_addend_valid <= 1'b0;

      // The verdict follows the end word by a cycle, when the UDP sum has
      // taken the last byte
      if (closing) begin
        rx_good <= closing_good
                   && !(closing_frame && header_match && (ip_sum != 16'hFFFF || !udp_ok));
        rx_bad  <= !closing_good
                   || (closing_frame && header_match && (ip_sum != 16'hFFFF || !udp_ok));
        if (closing_frame) begin
          frame_end      <= 1'b1;
          frame_accept   <= closing_good && header_match && ip_sum == 16'hFFFF && udp_ok
                            && lengths_ok;
          payload_length <= udp_length[10:0] - 11'd8;
          if (!closing_good)
            frame_class <= CLASS_OTHER;
          else if ((mac_broadcast || mac_unicast) && ethertype == ETHERTYPE_ARP)
            frame_class <= CLASS_ARP;
          else if (icmp_ok)
            frame_class <= CLASS_ICMP;
          else if (header_match)
            frame_class <= CLASS_REGISTER;
          else
            frame_class <= CLASS_OTHER;
        end
      end

      if (udp_addend_valid) udp_sum <= ones_add(udp_sum, udp_addend);

      // Destination address, one byte a cycle against the top of mac_rest,
      // which is reloaded on every cycle outside the address bytes. The end
      // word of a frame always gives that cycle before the next frame.
      if (byte_take && head && at[5:0] < 6'd6) begin
        mac_unicast   <= (at[5:0] == 6'd0 || mac_unicast) && data == mac_rest[47:40];
        mac_broadcast <= (at[5:0] == 6'd0 || mac_broadcast) && data_ones;
        mac_rest      <= {mac_rest[39:0], 8'h00};
      end else begin
        mac_rest      <= device_mac;
      end

      if (word_valid && word_end) begin
        closing       <= 1'b1;
        closing_frame <= in_frame;
        closing_good  <= word_good;
        in_frame      <= 1'b0;

      end else if (byte_take) begin
        // Header and payload bytes
        in_frame <= 1'b1;

        // Address bytes are compared against shifted copies, to keep a
        // byte select on the position out of the compare.
        if (head && at[5:0] == 6'd0) begin
          in_payload    <= 1'b0;
          ip_rest       <= device_ip;
          ip_sum        <= '0;
          ip_match      <= 1'b1;
          whole         <= 1'b0;
          in_udp        <= 1'b0;
          udp_sum       <= 16'(IP_PROTO_UDP);
        end else if (head && at[5:0] >= 6'd6 && at[5:0] < 6'd12) begin
          source_mac <= {source_mac[39:0], data};
        end

        if (head) case (at[5:0])
          6'd12: ethertype[15:8]        <= data;
          6'd13: ethertype[7:0]         <= data;
          6'd14: ip_form_ok             <= data == 8'h45;
          6'd16: ip_length[15:8]        <= data;
          6'd17: ip_length[7:0]         <= data;
          6'd18: begin
            ip_last      <= ip_length[11:0] + 12'd13;
            ip_length_ok <= ip_length >= 16'd28 && ip_length[15:11] == '0;
          end
          6'd20: ip_fragment            <= data[5:0] != '0;
          6'd21: if (data != '0) ip_fragment <= 1'b1;
          6'd23: ip_protocol            <= data;
          6'd34: source_port[15:8]      <= data;
          6'd35: source_port[7:0]       <= data;
          6'd36: destination_port[15:8] <= data;
          6'd37: destination_port[7:0]  <= data;
          6'd38: udp_length[15:8]       <= data;
          6'd39: udp_length[7:0]        <= data;
          6'd40: begin
            payload_end   <= udp_length[10:0] - 11'd8;
            udp_length_ok <= udp_length >= 16'd8 && udp_length == ip_length - 16'd20;
            udp_last      <= udp_length[11:0] + 12'd33;
          end
          6'd41: begin
            in_payload     <= 1'b1;
            payload_offset <= '0;
          end
          default: ;
        endcase

        if (head && at[5:0] >= 6'd26 && at[5:0] < 6'd30) source_ip <= {source_ip[23:0], data};
        if (head && at[5:0] >= 6'd30 && at[5:0] < 6'd34) begin
          ip_rest <= {ip_rest[23:0], 8'h00};
          if (data != ip_rest[31:24]) ip_match <= 1'b0;
        end

        if ({1'b0, at} == ip_last && (!head || at[5:0] > 6'd18)) whole <= 1'b1;

        // One byte a cycle, in its half of the word, summed a cycle later.
        // The UDP length bytes count twice, once for the pseudo-header, and
        // a ones' complement doubling is a rotation.
        if (head && at[5:0] == 6'd26) in_udp <= 1'b1;
        if ({1'b0, at} == udp_last && (!head || at[5:0] > 6'd40)) in_udp <= 1'b0;
        if (head && at[5:0] == 6'd41) udp_unchecked <= udp_addend[15:8] == 8'h00 && data == 8'h00;
        udp_addend_valid <= (in_udp && !(head && at[5:0] == 6'd0)) || (head && at[5:0] == 6'd26);
        if (head && at[5:0] == 6'd38)      udp_addend <= {data[6:0], 8'h00, data[7]};
        else if (head && at[5:0] == 6'd39) udp_addend <= {7'd0, data, 1'b0};
        else                               udp_addend <= at[0] ? {8'h00, data} : {data, 8'h00};

        // Header checksum over bytes 14 to 33
        if (head && at[5:0] >= 6'd14 && at[5:0] < 6'd34) begin
          if (!at[0]) high_byte <= data;
          else        ip_sum    <= ones_add(ip_sum, {high_byte, data});
        end

        // Payload bytes, with the Ethernet padding left out
        if (in_payload) begin
          payload_offset <= payload_offset + 1'b1;
          if (header_match && payload_offset < payload_end && udp_length[15:11] == '0) begin
            payload_valid <= 1'b1;
            payload_data  <= data;
            payload_index <= payload_offset;
          end
        end
      end
    end
  end

endmodule
