// ===========================================================================
// udp_tx.sv
// Transmit arbiter and Ethernet, IPv4, UDP headers
// ===========================================================================

// Source 0 has the highest priority. A raw source supplies the whole frame
// from its destination MAC on, and the others supply the UDP payload behind
// a generated header. A source must present the next byte in the cycle after
// each payload_read, and it holds its request until the grant and drops it
// after. The grant follows a request by two cycles, so a source must keep its
// length and addresses for the cycle after any cycle in which it requests,
// and its payload sum until four cycles after the grant. The UDP checksum of
// a source in CHECKSUMS is completed from payload_sum, the ones' complement
// sum of its payload's 16-bit words with an odd last byte padded with zero.
// Other sources send a zero checksum.
module udp_tx
  import eth_pkg::*;
#(
  parameter int                 SOURCES   = 3,
  parameter logic [SOURCES-1:0] CHECKSUMS = '0
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic [47:0]               device_mac,
  input  logic [31:0]               device_ip,

  input  logic [SOURCES-1:0]        request,
  input  logic [SOURCES-1:0]        raw,
  input  logic [SOURCES-1:0][47:0]  dest_mac,
  input  logic [SOURCES-1:0][31:0]  dest_ip,
  input  logic [SOURCES-1:0][15:0]  source_port,
  input  logic [SOURCES-1:0][15:0]  dest_port,
  input  logic [SOURCES-1:0][10:0]  length,
  input  logic [SOURCES-1:0][15:0]  payload_sum,
  output logic [SOURCES-1:0]        grant,

  input  logic [SOURCES-1:0][7:0]   payload_byte,
  input  logic [SOURCES-1:0]        payload_abort,
  output logic [SOURCES-1:0]        payload_read,
  output logic [SOURCES-1:0]        sent,

  // to mac_tx
  output logic                      frame_start,
  output logic [7:0]                frame_byte,
  output logic                      frame_last,
  output logic                      frame_abort,
  input  logic                      frame_read,
  input  logic                      frame_read_next,
  input  logic                      frame_done
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    LOAD,
    SEND,
    FINISH
  } state_t;

  localparam int SELECT_W = (SOURCES > 1) ? $clog2(SOURCES) : 1;

  state_t              state;
  logic [SELECT_W-1:0] select;
  logic [2:0]          prepare_step;
  logic [10:0]         index;
  logic [10:0]         frame_length;
  logic [10:0]         penultimate;
  logic                at_last;
  logic                at_header_end;
  logic                in_payload;
  logic [7:0]          out_byte;
  logic                out_last;
  logic                out_abort;

  // Latched header fields
  logic                is_raw;
  logic [47:0]         header_mac;
  logic [31:0]         header_ip;
  logic [15:0]         header_source_port;
  logic [15:0]         header_dest_port;
  logic [15:0]         ip_total;
  logic [15:0]         udp_total;
  logic [15:0]         ident;

  // -------------------------------------------------------------------------
  // Fixed-priority grant
  // -------------------------------------------------------------------------
  // The requests are registered with no logic in front, and the winner is
  // taken from those flops, so the grant and select see no source logic. A
  // stale winner cannot be granted because no source drops its request
  // before its grant, and the source just sent has dropped its own by the
  // time IDLE is reached. The request flops take no reset, so that no
  // priority logic is folded into a reset net of their own: in reset every
  // source clears its request, and the state stays in IDLE.
  logic [SOURCES-1:0]  request_q;
  logic [SOURCES-1:0]  winner;
  logic [SELECT_W-1:0] winner_index;
  logic                winner_valid;

  always_ff @(posedge clk)
    request_q <= request;

  always_comb begin
    winner       = '0;
    winner_index = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (request_q[i]) begin
        winner       = '0;
        winner[i]    = 1'b1;
        winner_index = SELECT_W'(i);
      end
    end
  end

  assign winner_valid = request_q != '0;

  // The byte in front of mac_tx is a register, loaded one byte ahead from
  // the header or the source, so the source's mux never meets mac_tx logic.
  // fetch and payload_read are registers too, set from the state that the
  // sequencing below will reach, so no source sees mac_tx logic. An abort is
  // taken from out_abort, so the source sees one more payload_read after it
  // asserts payload_abort, and it must ignore that read.
  logic fetch;
  logic fetch_next;
  logic prepared;
  logic send_next;
  logic last_next;
  logic in_payload_next;

  assign last_next       = fetch ? at_last : (state != FINISH && out_last);
  assign send_next       = (state == LOAD)
                           || (state == SEND && !(frame_read && (out_last || out_abort)));
  assign fetch_next      = prepared
                           || (send_next && frame_read_next && !last_next && !out_abort);
  assign in_payload_next = in_payload || (fetch && at_header_end);

  assign frame_start = (state == SEND);
  assign frame_byte  = out_byte;
  assign frame_last  = out_last;
  assign frame_abort = out_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      prepared     <= 1'b0;
      fetch        <= 1'b0;
      payload_read <= '0;
    end else begin
      prepared     <= state == PREPARE && prepare_step == 3'd6;
      fetch        <= fetch_next;
      payload_read <= '0;
      if (fetch_next && in_payload_next) payload_read[select] <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Checksum sums
  // -------------------------------------------------------------------------
  // A free-running pipeline with one adder per register. Its inputs are
  // latched in PREPARE step 0, so the folded sums are settled by step 7.
  // The folded UDP sum is all ones exactly when the sum before the fold is
  // 0x0FFFF, so that flag is taken a step early beside the fold.
  logic [19:0] ip_sum_fields;
  logic [19:0] ip_sum_device;
  logic [19:0] ip_sum_dest;
  logic [19:0] ip_sum_addresses;
  logic [19:0] ip_sum_total;
  logic [16:0] ip_sum_halves;
  logic [15:0] ip_folded;
  logic [19:0] udp_sum_lengths;
  logic [19:0] udp_sum_ports;
  logic [19:0] udp_sum_header;
  logic [19:0] udp_sum_payload;
  logic [19:0] udp_sum_total;
  logic [16:0] udp_sum_halves;
  logic [15:0] udp_folded;
  logic        udp_ones;

  always_ff @(posedge clk) begin
    ip_sum_fields    <= 20'(ip_total) + 20'(ident) + 20'h4500 + 20'h4000 + 20'h4011;
    ip_sum_device    <= 20'(device_ip[31:16]) + 20'(device_ip[15:0]);
    ip_sum_dest      <= 20'(header_ip[31:16]) + 20'(header_ip[15:0]);
    ip_sum_addresses <= ip_sum_device + ip_sum_dest;
    ip_sum_total     <= ip_sum_fields + ip_sum_addresses;
    ip_sum_halves    <= 17'(ip_sum_total[15:0]) + 17'(ip_sum_total[19:16]);
    ip_folded        <= ip_sum_halves[15:0] + 16'(ip_sum_halves[16]);

    udp_sum_lengths  <= {3'd0, udp_total, 1'b0} + 20'(IP_PROTO_UDP);
    udp_sum_ports    <= 20'(header_source_port) + 20'(header_dest_port);
    udp_sum_header   <= udp_sum_lengths + udp_sum_ports;
    udp_sum_payload  <= ip_sum_addresses + 20'(payload_sum[select]);
    udp_sum_total    <= udp_sum_header + udp_sum_payload;
    udp_sum_halves   <= 17'(udp_sum_total[15:0]) + 17'(udp_sum_total[19:16]);
    udp_folded       <= udp_sum_halves[15:0] + 16'(udp_sum_halves[16]);
    udp_ones         <= udp_sum_halves == 17'h0FFFF;
  end

  // -------------------------------------------------------------------------
  // Header shift register
  // -------------------------------------------------------------------------
  // The whole header is loaded at the end of PREPARE and shifted by a byte on
  // each fetch, so the header byte is a flop and not a 42-way multiplexer.
  localparam int HEADER_W = 8 * HEADER_BYTES;

  logic [HEADER_W-1:0] header;
  logic [15:0]         udp_checksum;
  logic [7:0]          header_byte;

  assign header_byte = header[HEADER_W-1 -: 8];

  // A computed UDP checksum of zero is sent as 0xFFFF
  always_comb begin
    if (!CHECKSUMS[select])
      udp_checksum = '0;
    else if (udp_ones)
      udp_checksum = 16'hFFFF;
    else
      udp_checksum = ~udp_folded;
  end

  // -------------------------------------------------------------------------
  // Sequencing
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= IDLE;
      select             <= '0;
      grant              <= '0;
      prepare_step       <= '0;
      index              <= '0;
      frame_length       <= '0;
      penultimate        <= '0;
      at_last            <= 1'b0;
      at_header_end      <= 1'b0;
      in_payload         <= 1'b0;
      out_byte           <= '0;
      out_last           <= 1'b0;
      out_abort          <= 1'b0;
      is_raw             <= 1'b0;
      header_mac         <= '0;
      header_ip          <= '0;
      header_source_port <= '0;
      header_dest_port   <= '0;
      ip_total           <= '0;
      udp_total          <= '0;
      ident              <= '0;
      header             <= '0;
      sent               <= '0;
    end else begin
      sent  <= '0;
      grant <= '0;

      case (state)
        IDLE: begin
          index        <= '0;
          prepare_step <= '0;
          select       <= winner_index;
          if (winner_valid) begin
            grant <= winner;
            state <= PREPARE;
          end
        end

        // Fields of the granted source, then the header with the checksums
        // from the sum pipeline
        PREPARE: begin
          prepare_step  <= prepare_step + 1'b1;
          penultimate   <= frame_length - 11'd2;
          at_last       <= 1'b0;
          at_header_end <= 1'b0;
          in_payload    <= is_raw;
          case (prepare_step)
            3'd0: begin
              is_raw             <= raw[select];
              header_mac         <= dest_mac[select];
              header_ip          <= dest_ip[select];
              header_source_port <= source_port[select];
              header_dest_port   <= dest_port[select];
              ip_total           <= {5'd0, length[select]} + 16'd28;
              udp_total          <= {5'd0, length[select]} + 16'd8;
              frame_length       <= raw[select] ? length[select]
                                                : length[select] + 11'(HEADER_BYTES);
            end
            3'd7: begin
              header <= {header_mac, device_mac, ETHERTYPE_IPV4, 8'h45, 8'h00,
                         ip_total, ident, 8'h40, 8'h00, 8'd64, IP_PROTO_UDP,
                         ~ip_folded, device_ip, header_ip,
                         header_source_port, header_dest_port, udp_total, udp_checksum};
              state <= LOAD;
            end
            default: ;
          endcase
        end

        LOAD, SEND: begin
          if (fetch) begin
            out_byte      <= in_payload ? payload_byte[select] : header_byte;
            out_last      <= at_last;
            out_abort     <= in_payload && payload_abort[select];
            header        <= header << 8;
            index         <= index + 1'b1;
            at_last       <= (index == penultimate);
            at_header_end <= (index == 11'(HEADER_BYTES - 2));
            if (at_header_end) in_payload <= 1'b1;
          end
          if (state == LOAD) state <= SEND;
          else if (frame_read && (out_last || out_abort)) state <= FINISH;
        end

        FINISH: begin
          out_last  <= 1'b0;
          out_abort <= 1'b0;
          if (frame_done) begin
            sent[select] <= 1'b1;
            ident        <= ident + 1'b1;
            state        <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
