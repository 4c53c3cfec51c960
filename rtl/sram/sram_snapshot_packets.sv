// ===========================================================================
// sram_snapshot_packets.sv
// Snapshot blocks into type 4 readout packets
// ===========================================================================

module sram_snapshot_packets
  import wfd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               link_rst,

  input  logic               launch,
  input  logic               cancel,
  input  logic [4:0]         firing,
  input  logic [4:0]         channel,
  input  logic [1:0]         part,
  input  logic [15:0]        number,
  input  logic [15:0]        total,
  input  logic [11:0]        record_length,
  input  logic [31:0]        frame,
  input  logic [GEN_W-1:0]   generation,
  input  frame_flags_t       flags,
  output logic               busy,
  output logic               dropped,

  // block read request towards sram
  output logic               request_send,
  output logic [20:0]        request_block,
  input  logic               request_busy,

  // sample pairs of the block in order
  input  logic               word_valid,
  output logic               word_ready,
  input  logic [31:0]        word_data,

  // packets towards the image stream
  output logic               out_valid,
  input  logic               out_ready,
  output logic [17:0]        out_data,
  output logic               out_last
);

  localparam int         HEADER_WORDS  = 10;
  localparam logic [7:0] SNAPSHOT_TYPE = 8'd4;
  localparam int         BLOCK_SAMPLES = 512;

  typedef enum logic [2:0] {
    P_IDLE,
    P_REQUEST,
    P_FILL,
    P_HEADER,
    P_DATA
  } state_t;

  state_t       state;
  logic [15:0]  header_field [HEADER_WORDS];
  logic [9:0]   last_sample;
  logic [8:0]   last_pair;
  logic [8:0]   fill_index;
  logic [9:0]   data_index;
  logic [3:0]   header_index;
  logic         take;
  logic [11:0]  remaining;
  logic         send_valid;
  logic         send_ready;
  logic [17:0]  send_data;
  logic         send_last;
  logic         started;
  logic         cancelled;
  logic         drop_held;

  assign busy      = (state != P_IDLE) || out_valid;
  assign take      = send_valid && send_ready;
  assign remaining = record_length - {part, 9'd0};

  // A block that has not started into the stream when the readout stops is
  // dropped. Its header may already wait in the output registers, because
  // the stream takes a readout packet only while the link has room for it.
  assign drop_held = cancel && (state == P_HEADER) && !started && !(out_valid && out_ready);

  // -------------------------------------------------------------------------
  // Block buffer, one sample pair per word
  // -------------------------------------------------------------------------
  (* no_rw_check *) logic [31:0] buffer [256];
  logic [7:0]  read_pair;
  logic [7:0]  read_next;
  logic [31:0] buffer_q;

  assign word_ready = (state == P_FILL) && !link_rst;
  assign read_next  = (state == P_DATA && take && data_index[0]) ? read_pair + 1'b1 : read_pair;

  always_ff @(posedge clk) begin
    if (word_valid && word_ready) buffer[fill_index[7:0]] <= word_data;
    buffer_q <= buffer[read_next];
  end

  // -------------------------------------------------------------------------
  // Output words
  // -------------------------------------------------------------------------
  // The header shifts out of field 0. The upper half of a pair is kept in a
  // register for its turn, so the block RAM output passes one multiplexer
  // level only, against a word picked from registers.
  logic [15:0] high_half;
  logic [15:0] buffer_half;
  logic [18:0] held_word;
  logic        use_held;
  logic        spare_valid;
  logic [18:0] spare_word;

  assign send_valid  = (state == P_HEADER) || (state == P_DATA);
  assign send_last   = (state == P_DATA) && (data_index == last_sample);
  assign buffer_half = data_index[0] ? high_half : buffer_q[15:0];
  assign send_data   = (state == P_HEADER) ? {2'b10, header_field[0]} : {2'b00, buffer_half};
  assign held_word   = spare_valid        ? spare_word :
                       (state == P_HEADER) ? {send_last, 2'b10, header_field[0]} :
                                             {send_last, 2'b00, high_half};
  assign use_held    = spare_valid || (state == P_HEADER) || data_index[0];

  always_ff @(posedge clk) begin
    if (!data_index[0]) high_half <= buffer_q[31:16];
  end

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
      {out_last, out_data} <= use_held ? held_word : {send_last, 2'b00, buffer_q[15:0]};
    end else if (!spare_valid) begin
      spare_word <= {send_last, send_data};
    end
  end

  // -------------------------------------------------------------------------
  // Header fields
  // -------------------------------------------------------------------------
  // The fields load and shift without the reset and the drop of a held
  // header, which both end in P_IDLE, where the next launch loads every
  // field again. Their enable then stays clear of the stream's ready.
  always_ff @(posedge clk) begin
    if (state == P_IDLE && launch) begin
      logic [9:0] count;
      count = (remaining > 12'(BLOCK_SAMPLES)) ? 10'(BLOCK_SAMPLES) : remaining[9:0];
      header_field[0] <= frame[31:16];
      header_field[1] <= frame[15:0];
      header_field[2] <= {SNAPSHOT_TYPE, generation};
      header_field[3] <= flags;
      header_field[4] <= {11'd0, firing};
      header_field[5] <= {11'd0, channel};
      header_field[6] <= {5'd0, part, 9'd0};
      header_field[7] <= number;
      header_field[8] <= total;
      header_field[9] <= {6'd0, count};
    end else if (state == P_HEADER && take) begin
      for (int k = 0; k < HEADER_WORDS - 1; k++) header_field[k] <= header_field[k + 1];
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || state == P_IDLE)  started <= 1'b0;
    else if (out_valid && out_ready) started <= 1'b1;
  end

  // A block cancelled while its words are read still takes them all, so
  // that none is left for the next block.
  always_ff @(posedge clk) begin
    request_send <= 1'b0;
    dropped      <= 1'b0;

    if (rst) begin
      state     <= P_IDLE;
      read_pair <= '0;
      cancelled <= 1'b0;
    end else if (drop_held) begin
      state <= P_IDLE;
    end else begin
      if (cancel && state == P_FILL) cancelled <= 1'b1;

      case (state)
        P_IDLE: begin
          cancelled <= 1'b0;
          if (launch) begin
            logic [9:0] count;
            count = (remaining > 12'(BLOCK_SAMPLES)) ? 10'(BLOCK_SAMPLES) : remaining[9:0];
            last_sample   <= count - 1'b1;
            last_pair     <= count[9:1] - 1'b1;
            request_block <= {firing, channel, part, count[9:1]};
            state         <= P_REQUEST;
          end
        end

        P_REQUEST: begin
          if (link_rst) begin
            dropped <= 1'b1;
            state   <= P_IDLE;
          end else if (cancel) begin
            state <= P_IDLE;
          end else if (!request_busy && !request_send) begin
            request_send <= 1'b1;
            fill_index   <= '0;
            state        <= P_FILL;
          end
        end

        P_FILL: begin
          if (link_rst) begin
            dropped <= 1'b1;
            state   <= P_IDLE;
          end else if (word_valid) begin
            fill_index <= fill_index + 1'b1;
            if (fill_index == last_pair) begin
              header_index <= '0;
              read_pair    <= '0;
              state        <= state_t'((cancel || cancelled) ? P_IDLE : P_HEADER);
            end
          end
        end

        P_HEADER: begin
          if (take) begin
            header_index <= header_index + 1'b1;
            if (header_index == 4'(HEADER_WORDS - 1)) begin
              data_index <= '0;
              state      <= P_DATA;
            end
          end
        end

        default: begin
          read_pair <= read_next;
          if (take) begin
            data_index <= data_index + 1'b1;
            if (send_last) state <= P_IDLE;
          end
        end
      endcase
    end
  end

endmodule
