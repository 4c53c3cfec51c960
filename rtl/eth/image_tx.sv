// ===========================================================================
// image_tx.sv
// Image stream to image, gate and readout UDP packets
// ===========================================================================

module image_tx
  import eth_pkg::*;
#(
  parameter int ADDR_WIDTH   = 11,
  parameter int ROOM_WORDS   = 168,      // a column, five header words, three spare
  parameter int DROP_CYCLES  = 12_500    // 100 us at 125 MHz
) (
  // img side
  input  logic         clk_img,
  input  logic         rst_img,
  input  logic         image_valid,
  output logic         image_ready,
  input  logic [17:0]  image_data,
  output logic         image_room,
  output logic         readout_done,
  input  logic [7:0]   frame_columns,
  input  logic [7:0]   frame_rows,
  input  logic         damage_mark,
  input  logic [31:0]  damage_frame,
  input  logic [1:0]   region_stale,
  output logic         frame_sent,
  output logic         frame_flush,

  // eth side
  input  logic         clk_eth,
  input  logic         rst_eth,
  input  logic [31:0]  dest_ip,

  output logic         tx_request,
  output logic [10:0]  tx_length,
  input  logic         tx_grant,
  input  logic         tx_read,
  output logic [7:0]   tx_byte,
  output logic         tx_abort,
  input  logic         tx_sent,
  input  logic         buffer_sent,

  output logic         packet_sent,
  output logic         packet_dropped
);

  localparam int TIMER_W      = $clog2(DROP_CYCLES + 1);
  localparam int GATE_COLUMNS = 32;      // per gate packet
  localparam int GATES_SENT   = 4;

  // -------------------------------------------------------------------------
  // FIFO resets
  // -------------------------------------------------------------------------
  // Either domain's reset empties the FIFO. The read side stays in reset
  // until the write side has left it, so the two pointers restart together.
  logic eth_reset_at_img;
  logic fifo_wr_rst;
  logic fifo_wr_rst_at_eth;
  logic fifo_rd_rst;

  sync_bit #(.RESET_VALUE(1'b1)) u_eth_reset_sync (
    .clk(clk_img), .rst(rst_img), .d(rst_eth), .q(eth_reset_at_img));

  assign fifo_wr_rst = rst_img || eth_reset_at_img;

  // One img flop feeds the crossing, so the OR of the two resets cannot
  // glitch at the synchronizer
  logic fifo_wr_rst_q;

  always_ff @(posedge clk_img) fifo_wr_rst_q <= fifo_wr_rst;

  assign frame_flush = fifo_wr_rst_q;

  sync_bit #(.RESET_VALUE(1'b1)) u_wr_reset_sync (
    .clk(clk_eth), .rst(rst_eth), .d(fifo_wr_rst_q), .q(fifo_wr_rst_at_eth));

  assign fifo_rd_rst = rst_eth || fifo_wr_rst_at_eth;

  // -------------------------------------------------------------------------
  // img side writer
  // -------------------------------------------------------------------------
  // A size word {1, 0, columns, rows} follows the four header words, which
  // costs one cycle of image_ready per frame. Words before the first header
  // after a reset are dropped, so the FIFO always starts on a frame. Header
  // words are marked 10 in bits 17:16 and gate words 11. A readout packet
  // carries its type in bits 15:8 of its third header word and brings ten
  // header words of its own, the last one its word count.
  typedef enum logic [1:0] {
    W_SYNC,
    W_HEADER,
    W_SIZE,
    W_DATA
  } writer_state_t;

  writer_state_t      writer_state;
  logic [3:0]         header_count;
  logic               writer_raw;
  logic [15:0]        frame_size;
  logic               fifo_wr_valid;
  logic               fifo_wr_ready;
  logic [17:0]        fifo_wr_data;
  logic [ADDR_WIDTH:0] fifo_wr_level;
  logic               take;
  logic               header_word;

  assign header_word = image_data[17:16] == 2'b10;
  assign take        = image_valid && image_ready;
  assign image_ready = fifo_wr_rst || (writer_state != W_SIZE && fifo_wr_ready);

  always_comb begin
    fifo_wr_valid = 1'b0;
    fifo_wr_data  = image_data;
    case (writer_state)
      W_SYNC:   fifo_wr_valid = take && header_word;
      W_HEADER: fifo_wr_valid = take && header_word;
      W_SIZE: begin
        fifo_wr_valid = 1'b1;
        fifo_wr_data  = {2'b10, frame_size};
      end
      default:  fifo_wr_valid = take;
    endcase
    if (fifo_wr_rst) fifo_wr_valid = 1'b0;
  end

  always_ff @(posedge clk_img) begin
    if (fifo_wr_rst) begin
      writer_state <= W_SYNC;
      header_count <= '0;
      writer_raw   <= 1'b0;
      frame_size   <= '0;
      image_room   <= 1'b0;
    end else begin
      image_room <= fifo_wr_level <= (ADDR_WIDTH + 1)'(2**ADDR_WIDTH - ROOM_WORDS);

      case (writer_state)
        W_SYNC, W_DATA: begin
          if (take && header_word) begin
            header_count <= 4'd1;
            writer_raw   <= 1'b0;
            frame_size   <= {frame_columns, frame_rows};
            writer_state <= W_HEADER;
          end
        end

        W_HEADER: begin
          if (take) begin
            if (!header_word) begin
              writer_state <= W_SYNC;
            end else begin
              header_count <= header_count + 1'b1;
              if (header_count == 4'd2) writer_raw <= image_data[15:8] != '0;
              if (!writer_raw && header_count == 4'd3) writer_state <= W_SIZE;
              if (writer_raw && header_count == 4'd9)  writer_state <= W_DATA;
            end
          end
        end

        default: if (fifo_wr_ready) writer_state <= W_DATA;
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Damage mark crossing
  // -------------------------------------------------------------------------
  // A mark waits while the previous one is still being acknowledged. The
  // envelope keeps damage_frame until its next frame starts, far later.
  logic        mark_pending;
  logic        mark_busy;
  logic        damage_arrived;
  logic [31:0] damage_number;

  always_ff @(posedge clk_img) begin
    if (fifo_wr_rst) mark_pending <= 1'b0;
    else             mark_pending <= (damage_mark || mark_pending) && mark_busy;
  end

  word_handshake #(
    .WIDTH (32)
  ) u_damage_sync (
    .src_clk   (clk_img),
    .src_rst   (fifo_wr_rst),
    .src_send  (damage_mark || mark_pending),
    .src_word  (damage_frame),
    .src_busy  (mark_busy),
    .dst_clk   (clk_eth),
    .dst_rst   (fifo_rd_rst),
    .dst_valid (damage_arrived),
    .dst_word  (damage_number)
  );

  // -------------------------------------------------------------------------
  // Stale region crossing
  // -------------------------------------------------------------------------
  // A frame whose accumulation region is needed again has its waiting image
  // and gate packets dropped at once. Each region bit is a level of its own,
  // so each takes a synchronizer of its own.
  logic [1:0] stale_q;
  logic [1:0] stale_at_eth;

  always_ff @(posedge clk_img) stale_q <= region_stale;

  sync_bit u_stale0_sync (
    .clk(clk_eth), .rst(fifo_rd_rst), .d(stale_q[0]), .q(stale_at_eth[0]));

  sync_bit u_stale1_sync (
    .clk(clk_eth), .rst(fifo_rd_rst), .d(stale_q[1]), .q(stale_at_eth[1]));

  // -------------------------------------------------------------------------
  // FIFO
  // -------------------------------------------------------------------------
  logic                fifo_rd_valid;
  logic                fifo_rd_ready;
  logic [17:0]         fifo_rd_data;
  logic [ADDR_WIDTH:0] fifo_rd_level;

  ram_fifo #(
    .WIDTH      (18),
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_fifo (
    .wr_clk   (clk_img),
    .wr_rst   (fifo_wr_rst),
    .wr_valid (fifo_wr_valid),
    .wr_ready (fifo_wr_ready),
    .wr_data  (fifo_wr_data),
    .wr_level (fifo_wr_level),
    .rd_clk   (clk_eth),
    .rd_rst   (fifo_rd_rst),
    .rd_valid (fifo_rd_valid),
    .rd_ready (fifo_rd_ready),
    .rd_data  (fifo_rd_data),
    .rd_level (fifo_rd_level)
  );

  // -------------------------------------------------------------------------
  // eth side packet engine
  // -------------------------------------------------------------------------
  typedef enum logic [2:0] {
    R_HEADER,
    R_PLAN,
    R_SIZE,
    R_WAIT,
    R_SEND,
    R_SENT,
    R_DISCARD
  } reader_state_t;

  reader_state_t      reader_state;
  logic               gate_phase;
  logic [3:0]         header_index;
  logic [7:0]         raw_type;
  logic [4:0][15:0]   raw_field;
  logic [31:0]        frame_number;
  logic [15:0]        generation;
  logic [15:0]        flags;
  logic [7:0]         columns;
  logic [7:0]         rows;
  logic [7:0]         first_column;
  logic [5:0]         packet_columns;
  logic [7:0]         packet_index;
  logic [7:0]         packet_count;
  logic [10:0]        packet_words;
  logic [10:0]        loads_left;
  logic               loads_more;
  logic [10:0]        words_left;
  logic [4:0]         byte_index;
  logic               in_header;
  logic               low_byte;
  logic [15:0]        word;
  logic               word_valid;
  logic [15:0]        next_word;
  logic               next_valid;
  logic [10:0]        fetch_left;
  logic               fetch_more;
  logic               aborted;
  logic               counted;
  logic               packet_ready;
  logic               loaded;
  logic               dest_set;
  logic               drop_due;
  logic [TIMER_W-1:0] timer;

  logic [7:0] remaining_columns;
  logic [7:0] packet_limit;
  logic [5:0] next_columns;
  logic       plan_wait;
  logic       plan_more;
  logic [5:0] plan_columns;
  logic       head_header;
  logic       bad_word;
  logic       next_bad;
  logic       fifo_bad;
  reader_state_t after_packet;
  logic       raw_packet;

  // A readout packet stands alone, an image packet belongs to a frame plan
  assign after_packet = reader_state_t'(raw_packet ? R_HEADER : R_PLAN);

  assign remaining_columns = columns - first_column;
  assign packet_limit      = gate_phase ? 8'(GATE_COLUMNS) : 8'(IMAGE_COLUMNS);
  assign next_columns      = (remaining_columns < packet_limit) ? remaining_columns[5:0]
                                                                : packet_limit[5:0];
  assign head_header       = fifo_rd_valid && fifo_rd_data[17:16] == 2'b10;
  assign fifo_bad          = (gate_phase && raw_type == '0) ? fifo_rd_data[17:16] != 2'b11
                                                              : fifo_rd_data[17];

  // The packet kind is read from a flop, which settles in the cycle after
  // raw_type and long before the first header byte
  always_ff @(posedge clk_eth) raw_packet <= raw_type != '0;

  // The packet plan is read from flops: R_PLAN spends its first cycle
  // letting them take first_column, columns and gate_phase as set on the
  // way in, so the column compare and subtract have a cycle of their own
  // before the state and the enables that follow them.
  always_ff @(posedge clk_eth) begin
    plan_more    <= first_column < columns;
    plan_columns <= next_columns;
  end

  // Damaged frame
  // The compare is registered and sets the SRAM_RESET bit of flags, which
  // holds it to the end of the frame, so the header bytes still load from
  // flops alone. Frame numbers start again with every run, so the mark is
  // dropped at the first header after the frame that it has hit.
  logic damage_valid;
  logic damage_seen;
  logic damage_hit;
  logic frame_begins;

  assign frame_begins = head_header &&
                        ((reader_state == R_HEADER && header_index == 4'd0) ||
                         reader_state == R_DISCARD);

  // damage_seen is written as one expression, so that it takes no reset or
  // enable of its own: with both, its flop needed a tile with a free LSR
  // and was placed far from its logic.
  always_ff @(posedge clk_eth) begin
    if (fifo_rd_rst) begin
      damage_valid <= 1'b0;
      damage_hit   <= 1'b0;
    end else begin
      if (damage_arrived)                    damage_valid <= 1'b1;
      else if (frame_begins && damage_seen)  damage_valid <= 1'b0;
      damage_hit <= damage_valid && raw_type == '0 && damage_number == frame_number;
    end
    damage_seen <= !fifo_rd_rst && !damage_arrived &&
                   (damage_seen ? !frame_begins : (damage_hit && damage_valid));
  end

  // Packet header
  // The 24 header bytes are loaded in parallel while the packet waits and
  // shifted out a byte per read, so the byte select stays out of tx_byte.
  localparam int PACKET_HEADER_BYTES = 24;

  logic [8*PACKET_HEADER_BYTES-1:0] header_shift;

  function automatic logic [7:0] header_byte_at(input logic [4:0] position);
    logic [7:0] header_byte;
    case (position)
      5'd0:    header_byte = IMAGE_MAGIC[15:8];
      5'd1:    header_byte = IMAGE_MAGIC[7:0];
      5'd2:    header_byte = PROTO_VERSION;
      5'd3:    header_byte = raw_packet ? raw_type : (gate_phase ? 8'd2 : 8'd1);
      5'd4:    header_byte = frame_number[31:24];
      5'd5:    header_byte = frame_number[23:16];
      5'd6:    header_byte = frame_number[15:8];
      5'd7:    header_byte = frame_number[7:0];
      5'd8:    header_byte = generation[15:8];
      5'd9:    header_byte = generation[7:0];
      5'd10:   header_byte = flags[15:8];
      5'd11:   header_byte = flags[7:0];
      5'd13:   header_byte = first_column;
      5'd15:   header_byte = {2'd0, packet_columns};
      5'd17:   header_byte = gate_phase ? 8'(GATES_SENT) : rows;
      5'd19:   header_byte = packet_index;
      5'd21:   header_byte = packet_count;
      default: header_byte = 8'h00;
    endcase

    // Readout packets take bytes 12 to 21 from their own header words
    if (raw_packet) begin
      case (position)
        5'd12:   header_byte = raw_field[0][15:8];
        5'd13:   header_byte = raw_field[0][7:0];
        5'd14:   header_byte = raw_field[1][15:8];
        5'd15:   header_byte = raw_field[1][7:0];
        5'd16:   header_byte = raw_field[2][15:8];
        5'd17:   header_byte = raw_field[2][7:0];
        5'd18:   header_byte = raw_field[3][15:8];
        5'd19:   header_byte = raw_field[3][7:0];
        5'd20:   header_byte = raw_field[4][15:8];
        5'd21:   header_byte = raw_field[4][7:0];
        default: ;
      endcase
    end
    return header_byte;
  endfunction

  always_ff @(posedge clk_eth) begin
    if (reader_state == R_WAIT) begin
      for (int i = 0; i < PACKET_HEADER_BYTES; i++)
        header_shift[8*(PACKET_HEADER_BYTES-1-i) +: 8] <= header_byte_at(5'(i));
    end else if (reader_state == R_SEND && tx_read && in_header) begin
      header_shift <= header_shift << 8;
    end
  end

  // Amplitudes leave from the word register, refilled from next_word as
  // each word's second byte goes. next_word is refilled from the FIFO on
  // register conditions alone, so transmit timing never reaches the RAM.
  logic load;
  logic preload;
  logic refill;

  assign load       = (reader_state == R_SEND) && tx_read && !in_header && low_byte
                      && loads_more && !tx_abort;
  assign refill     = (reader_state == R_SEND) && !next_valid && fetch_more;
  assign preload    = (reader_state == R_WAIT) && packet_ready && !loaded && fifo_rd_valid
                      && !head_header;
  assign tx_byte    = in_header ? header_shift[8*PACKET_HEADER_BYTES-1 -: 8]
                                  : (low_byte ? word[7:0] : word[15:8]);
  assign tx_request = (reader_state == R_WAIT) && loaded && dest_set && !drop_due;

  // A header word inside a packet, or a word of the wrong kind, means the
  // stream lost words, so the frame is cut with an error symbol and the
  // engine restarts on the next header. Outside R_SEND the engine was reset
  // under a frame, which is cut too. The kind is checked as a word leaves
  // the FIFO, and bad_word travels with it to the word register.
  assign tx_abort   = (reader_state != R_SEND)
                      || (!in_header && (!word_valid || bad_word));

  always_comb begin
    case (reader_state)
      R_HEADER:  fifo_rd_ready = 1'b1;
      R_WAIT:    fifo_rd_ready = preload;
      R_SEND:    fifo_rd_ready = refill;
      R_DISCARD: fifo_rd_ready = 1'b1;
      default:   fifo_rd_ready = 1'b0;
    endcase
  end

  // The length is registered, since the request follows R_SIZE by at least
  // two cycles and the arbiter adds the header bytes to it.
  always_ff @(posedge clk_eth) tx_length <= 11'd24 + {packet_words[9:0], 1'b0};

  always_ff @(posedge clk_eth) begin
    if (fifo_rd_rst) begin
      reader_state   <= R_HEADER;
      gate_phase     <= 1'b0;
      plan_wait      <= 1'b0;
      header_index   <= '0;
      raw_type       <= '0;
      raw_field      <= '0;
      frame_number   <= '0;
      generation     <= '0;
      flags          <= '0;
      columns        <= '0;
      rows           <= '0;
      first_column   <= '0;
      packet_columns <= '0;
      packet_index   <= '0;
      packet_count   <= '0;
      packet_words   <= '0;
      loads_left     <= '0;
      loads_more     <= 1'b0;
      words_left     <= '0;
      byte_index     <= '0;
      in_header      <= 1'b1;
      low_byte       <= 1'b0;
      word           <= '0;
      word_valid     <= 1'b0;
      bad_word       <= 1'b0;
      next_bad       <= 1'b0;
      next_word      <= '0;
      next_valid     <= 1'b0;
      fetch_left     <= '0;
      fetch_more     <= 1'b0;
      aborted        <= 1'b0;
      counted        <= 1'b0;
      packet_ready   <= 1'b0;
      loaded         <= 1'b0;
      dest_set       <= 1'b0;
      drop_due       <= 1'b0;
      timer          <= '0;
      packet_sent    <= 1'b0;
      packet_dropped <= 1'b0;
    end else begin
      packet_sent    <= 1'b0;
      packet_dropped <= 1'b0;
      packet_ready   <= (reader_state == R_WAIT) && packet_words != '0
                        && fifo_rd_level >= 12'(packet_words);
      dest_set       <= dest_ip != '0;
      drop_due       <= !raw_packet && (timer >= TIMER_W'(DROP_CYCLES) ||
                                        stale_at_eth[frame_number[0]]);

      // damage_hit lags the header words by a cycle and may still set the
      // bit in the last frame's flags, so flags word 3 below must win
      if (damage_hit) flags[wfd_pkg::FLAG_SRAM_RESET] <= 1'b1;

      case (reader_state)
        // Four header words and the size word
        R_HEADER: begin
          if (fifo_rd_valid) begin
            if (!head_header) begin
              header_index <= '0;
            end else begin
              header_index <= header_index + 1'b1;
              case (header_index)
                4'd0: frame_number[31:16] <= fifo_rd_data[15:0];
                4'd1: frame_number[15:0]  <= fifo_rd_data[15:0];
                4'd2: begin
                  generation <= {8'h00, fifo_rd_data[7:0]};
                  raw_type   <= fifo_rd_data[15:8];
                end
                4'd3: flags               <= fifo_rd_data[15:0];
                // raw_packet follows raw_type by a cycle and is settled
                // here, two words after the type word at the earliest
                default: if (raw_packet) begin
                  if (header_index == 4'd9) begin
                    packet_words <= fifo_rd_data[10:0];
                    header_index <= '0;
                    reader_state <= R_SIZE;
                  end else begin
                    raw_field[header_index - 4'd4] <= fifo_rd_data[15:0];
                  end
                end else begin
                  columns      <= fifo_rd_data[15:8];
                  rows         <= fifo_rd_data[7:0];
                  gate_phase   <= 1'b0;
                  first_column <= '0;
                  packet_index <= '0;
                  packet_count <= 8'((9'(fifo_rd_data[15:8]) + 9'd3) >> 2);
                  header_index <= '0;
                  reader_state <= R_PLAN;
                end
              endcase
            end
          end
        end

        // Gate packets follow the last image packet of the frame
        R_PLAN: begin
          plan_wait      <= !plan_wait;
          packet_columns <= plan_columns;
          if (!plan_wait) begin
            // settle cycle for plan_more and plan_columns
          end else if (plan_more) begin
            reader_state <= R_SIZE;
          end else if (gate_phase) begin
            reader_state <= R_HEADER;
          end else begin
            gate_phase   <= 1'b1;
            first_column <= '0;
            packet_index <= '0;
            packet_count <= 8'((9'(columns) + 9'(GATE_COLUMNS - 1)) >> $clog2(GATE_COLUMNS));
          end
        end

        R_SIZE: begin
          if (raw_packet)
            packet_words <= packet_words;
          else if (gate_phase)
            packet_words <= {2'b00, packet_columns, 3'b000};
          else
            packet_words <= (packet_columns[2] ? {1'b0, rows, 2'b00} : 11'd0)
                          + (packet_columns[1] ? {2'b00, rows, 1'b0} : 11'd0)
                          + (packet_columns[0] ? {3'b000, rows} : 11'd0);
          byte_index     <= '0;
          in_header      <= 1'b1;
          low_byte       <= 1'b0;
          aborted        <= 1'b0;
          loaded         <= 1'b0;
          timer          <= '0;
          reader_state   <= R_WAIT;
        end

        // Whole packet in the FIFO, first word in the word register, then
        // the transmitter or a drop. A header in place of the first word
        // means the frame is short, and its remaining packets are skipped.
        // An image or gate packet is dropped after DROP_CYCLES, or at once
        // while its region is stale. Readout packets wait for the link however
        // long it takes, and are dropped only without a destination.
        R_WAIT: begin
          next_valid <= 1'b0;
          if (!loaded && head_header) reader_state <= R_HEADER;
          if (preload) begin
            word       <= fifo_rd_data[15:0];
            word_valid <= 1'b1;
            bad_word   <= fifo_bad;
            loaded     <= 1'b1;
            loads_left <= packet_words - 1'b1;
            loads_more <= packet_words != 11'd1;
            fetch_left <= packet_words - 1'b1;
            fetch_more <= packet_words != 11'd1;
            words_left <= packet_words;
          end
          if (tx_grant) begin
            reader_state <= R_SEND;
          end else if (loaded) begin
            if (!dest_set || drop_due) begin
              words_left <= words_left - 1'b1;
              counted    <= dest_set;
              if (words_left == 11'd1) begin
                packet_dropped <= dest_set;
                first_column   <= first_column + 8'(packet_columns);
                packet_index   <= packet_index + 1'b1;
                reader_state   <= after_packet;
              end else begin
                reader_state   <= R_DISCARD;
              end
            end else begin
              timer <= timer + 1'b1;
            end
          end
        end

        R_SEND: begin
          if (refill && fifo_rd_valid) begin
            next_word  <= fifo_rd_data[15:0];
            next_bad   <= fifo_bad;
            next_valid <= 1'b1;
            fetch_left <= fetch_left - 1'b1;
            fetch_more <= fetch_left != 11'd1;
          end

          if (tx_abort) begin
            aborted      <= 1'b1;
            reader_state <= R_SENT;
          end else if (tx_read) begin
            if (in_header) begin
              byte_index <= byte_index + 1'b1;
              if (byte_index == 5'd23) in_header <= 1'b0;
            end else begin
              low_byte <= !low_byte;
              if (low_byte) words_left <= words_left - 1'b1;
              if (low_byte && words_left == 11'd1) reader_state <= R_SENT;
              if (load) begin
                word       <= next_word;
                word_valid <= next_valid;
                bad_word   <= next_bad;
                next_valid <= 1'b0;
                loads_left <= loads_left - 1'b1;
                loads_more <= loads_left != 11'd1;
              end
            end
          end
        end

        // An aborted packet restarts on the next header
        R_SENT: begin
          if (tx_sent) begin
            packet_sent  <= !aborted;
            first_column <= first_column + 8'(packet_columns);
            packet_index <= packet_index + 1'b1;
            header_index <= '0;
            reader_state <= reader_state_t'(aborted ? R_HEADER : after_packet);
          end
        end

        // Words of a dropped packet leave without a transmit slot
        default: begin
          if (head_header) begin
            frame_number[31:16] <= fifo_rd_data[15:0];
            header_index        <= 4'd1;
            reader_state        <= R_HEADER;
          end else if (fifo_rd_valid) begin
            words_left <= words_left - 1'b1;
            if (words_left == 11'd1) begin
              packet_dropped <= counted;
              first_column   <= first_column + 8'(packet_columns);
              packet_index   <= packet_index + 1'b1;
              reader_state   <= after_packet;
            end
          end
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Readout pacing
  // -------------------------------------------------------------------------
  // A readout packet is done once it has left the packet buffer, or when it
  // is discarded for want of a destination or aborted. The packet buffer
  // sends in order, so the kind of each packet that it holds is kept here
  // beside it, under its reset. The img side lets a readout packet into the
  // stream only while fewer than two are not yet done, so the engines follow
  // the link, and readout_done stays high while the FIFO is in reset, which
  // loses every packet in it.
  logic       buffer_push;
  logic       buffer_pop;
  logic       pop_raw;
  logic       reader_done;
  logic [1:0] held_count;
  logic [1:0] held_raw;

  assign buffer_push = (reader_state == R_SENT) && tx_sent && !aborted;
  assign buffer_pop  = buffer_sent && (held_count != '0 || buffer_push);
  assign pop_raw     = (held_count == '0) ? raw_packet : held_raw[0];
  assign reader_done = raw_packet && (((reader_state == R_WAIT) && loaded && !tx_grant && !dest_set) ||
                                      ((reader_state == R_SENT) && tx_sent && aborted));

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      held_count <= '0;
      held_raw   <= '0;
    end else if (buffer_push && !buffer_pop) begin
      held_raw[held_count[0]] <= raw_packet;
      held_count              <= held_count + 1'b1;
    end else if (buffer_pop && !buffer_push) begin
      held_raw[0] <= held_raw[1];
      held_count  <= held_count - 1'b1;
    end else if (buffer_pop && held_count != '0) begin
      held_raw[0] <= (held_count == 2'd1) ? raw_packet : held_raw[1];
      held_raw[1] <= raw_packet;
    end
  end

  // Done strobes are spaced eight eth cycles apart, so that none merges in
  // the crossing
  logic [2:0] done_due;
  logic [2:0] done_gap;
  logic       done_strobe;
  logic       done_at_img;

  always_ff @(posedge clk_eth) begin
    done_strobe <= 1'b0;
    if (fifo_rd_rst) begin
      done_due <= '0;
      done_gap <= '0;
    end else begin
      done_due <= done_due + 3'(reader_done) + 3'(buffer_pop && pop_raw)
                           - 3'(done_due != '0 && done_gap == '0);
      if (done_gap != '0) begin
        done_gap <= done_gap - 1'b1;
      end else if (done_due != '0) begin
        done_strobe <= 1'b1;
        done_gap    <= 3'd7;
      end
    end
  end

  pulse_sync u_readout_done_sync (
    .src_clk   (clk_eth),
    .src_rst   (fifo_rd_rst),
    .src_pulse (done_strobe),
    .dst_clk   (clk_img),
    .dst_rst   (fifo_wr_rst),
    .dst_pulse (done_at_img)
  );

  always_ff @(posedge clk_img) readout_done <= done_at_img || fifo_wr_rst;

  // -------------------------------------------------------------------------
  // Frame end
  // -------------------------------------------------------------------------
  // The reader returns to R_HEADER from an image frame however the frame
  // ends, whether sent, dropped, discarded or cut short.
  logic frame_busy;
  logic frame_end;

  always_ff @(posedge clk_eth) begin
    if (fifo_rd_rst) begin
      frame_busy <= 1'b0;
      frame_end  <= 1'b0;
    end else begin
      frame_busy <= reader_state != R_HEADER && !raw_packet;
      frame_end  <= frame_busy && reader_state == R_HEADER;
    end
  end

  pulse_sync u_frame_end_sync (
    .src_clk   (clk_eth),
    .src_rst   (fifo_rd_rst),
    .src_pulse (frame_end),
    .dst_clk   (clk_img),
    .dst_rst   (fifo_wr_rst),
    .dst_pulse (frame_sent)
  );

endmodule
