// ===========================================================================
// sram_peak_packets.sv
// Held image into peak-hold readout packets
// ===========================================================================

module sram_peak_packets
  import wfd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               link_rst,

  input  logic               launch,
  input  logic [7:0]         columns,
  input  logic [7:0]         rows,
  input  logic [31:0]        counts,
  input  logic [GEN_W-1:0]   generation,
  input  logic               peak_valid,
  input  logic               zero_fill,
  output logic               busy,

  // read request towards sram
  output logic               request_send,
  output logic [14:0]        request_pixels,
  input  logic               request_busy,

  // held amplitudes in pixel order
  input  logic               word_valid,
  output logic               word_ready,
  input  logic [15:0]        word_data,

  // packets towards the image stream
  output logic               out_valid,
  input  logic               out_ready,
  output logic [17:0]        out_data,
  output logic               out_last
);

  localparam int          HEADER_WORDS = 10;
  localparam logic [7:0]  PEAK_TYPE    = 8'd3;

  typedef enum logic [2:0] {
    P_IDLE,
    P_REQUEST,
    P_FILL,
    P_HEADER,
    P_DATA
  } state_t;

  state_t            state;
  logic [7:0]        packet_rows;
  logic [7:0]        packet_count;
  logic [7:0]        packet_index;
  logic [31:0]       packet_counts;
  logic [GEN_W-1:0]  packet_generation;
  frame_flags_t      packet_flags;
  logic              packet_zero;
  logic [9:0]        packet_words;
  logic [9:0]        last_word;
  logic [9:0]        fill_index;
  logic [9:0]        data_index;
  logic [3:0]        header_index;
  logic              cut;
  logic              take;
  logic              send_valid;
  logic              send_ready;
  logic [17:0]       send_data;
  logic              send_last;
  logic              started;
  logic              drop_held;

  assign busy = (state != P_IDLE) || out_valid;
  assign take = send_valid && send_ready;

  // A packet gathered before a link reset, whose header still waits for room
  // on the link, is dropped with the rest. The
  // output registers may still hold the last words of the packet before, and
  // the drop then waits for them, since header words alone are marked 10.
  assign drop_held = (cut || link_rst) && (state == P_HEADER) && !started &&
                     (!out_valid || (out_data[17] && !out_ready));

  // -------------------------------------------------------------------------
  // Packet buffer
  // -------------------------------------------------------------------------
  // One packet is gathered whole before its header goes out, so a reset of
  // sram never leaves a packet half sent.
  (* no_rw_check *) logic [15:0] buffer [1024];
  logic [9:0]  read_address;
  logic [9:0]  read_next;
  logic [15:0] buffer_q;

  assign word_ready = (state == P_FILL) && !link_rst;
  assign read_next  = (state == P_DATA && take) ? read_address + 1'b1 : read_address;

  always_ff @(posedge clk) begin
    if (word_valid && word_ready) buffer[fill_index] <= word_data;
    buffer_q <= buffer[read_next];
  end

  // -------------------------------------------------------------------------
  // Output words
  // -------------------------------------------------------------------------
  logic [15:0] header_value;

  always_comb begin
    case (header_index)
      4'd0:    header_value = packet_counts[31:16];
      4'd1:    header_value = packet_counts[15:0];
      4'd2:    header_value = {PEAK_TYPE, packet_generation};
      4'd3:    header_value = packet_flags;
      4'd4:    header_value = {6'd0, packet_index, 2'd0};
      4'd5:    header_value = 16'd4;
      4'd6:    header_value = {8'd0, packet_rows};
      4'd7:    header_value = {8'd0, packet_index};
      4'd8:    header_value = {8'd0, packet_count};
      default: header_value = {6'd0, packet_words};
    endcase
  end

  // The block RAM output passes one multiplexer level only, against a word
  // picked from registers.
  logic [18:0] held_word;
  logic        use_held;
  logic        spare_valid;
  logic [18:0] spare_word;

  assign send_valid = (state == P_HEADER) || (state == P_DATA);
  assign send_data  = (state == P_HEADER) ? {2'b10, header_value}
                                          : {2'b00, packet_zero ? 16'd0 : buffer_q};
  assign send_last  = (state == P_DATA) && (data_index == last_word);
  assign held_word  = spare_valid ? spare_word :
                      {send_last, (state == P_HEADER) ? {2'b10, header_value} : 18'd0};
  assign use_held   = spare_valid || (state == P_HEADER) || packet_zero;

  // Output register and its spare, so that the buffer's block RAM output
  // ends in a flop
  assign send_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (rst || drop_held) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid   <= spare_valid || send_valid;
      spare_valid <= 1'b0;
    end else if (send_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end

    if (!out_valid || out_ready) begin
      {out_last, out_data} <= use_held ? held_word : {send_last, 2'b00, buffer_q};
    end else if (!spare_valid) begin
      spare_word <= {send_last, send_data};
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || state == P_IDLE || state == P_REQUEST || state == P_FILL) started <= 1'b0;
    else if (out_valid && out_ready && out_data[17])                     started <= 1'b1;
  end

  always_ff @(posedge clk) begin
    request_send <= 1'b0;

    if (rst) begin
      state        <= P_IDLE;
      cut          <= 1'b0;
      read_address <= '0;
    end else begin
      if (link_rst && state != P_IDLE) cut <= 1'b1;

      case (state)
        P_IDLE: begin
          cut <= 1'b0;
          if (launch) begin
            packet_rows       <= rows;
            packet_count      <= {2'd0, columns[7:2]};
            packet_index      <= '0;
            packet_counts     <= counts;
            packet_generation <= generation;
            packet_flags      <= peak_valid ? '0 : frame_flags_t'(1 << FLAG_SRAM_RESET);
            packet_zero       <= zero_fill;
            packet_words      <= {rows, 2'b00};
            last_word         <= {rows, 2'b00} - 1'b1;
            request_pixels    <= 15'(columns * rows);
            state             <= state_t'((columns[7:2] == '0) ? P_IDLE : P_REQUEST);
          end
        end

        P_REQUEST: begin
          if (cut || link_rst) begin
            state <= P_IDLE;
          end else if (!request_busy && !request_send) begin
            request_send <= 1'b1;
            fill_index   <= '0;
            state        <= P_FILL;
          end
        end

        P_FILL: begin
          if (cut || link_rst) begin
            state <= P_IDLE;
          end else if (word_valid) begin
            fill_index <= fill_index + 1'b1;
            if (fill_index == last_word) begin
              header_index <= '0;
              read_address <= '0;
              state        <= P_HEADER;
            end
          end
        end

        P_HEADER: begin
          if (drop_held) begin
            state <= P_IDLE;
          end else if (take) begin
            header_index <= header_index + 1'b1;
            if (header_index == 4'(HEADER_WORDS - 1)) begin
              data_index <= '0;
              state      <= P_DATA;
            end
          end
        end

        default: begin
          read_address <= read_next;
          if (take) begin
            data_index <= data_index + 1'b1;
            if (send_last) begin
              packet_index <= packet_index + 1'b1;
              fill_index   <= '0;
              if (packet_index + 1'b1 == packet_count || cut) state <= P_IDLE;
              else                                             state <= P_FILL;
            end
          end
        end
      endcase
    end
  end

endmodule
