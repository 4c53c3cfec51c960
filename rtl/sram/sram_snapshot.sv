// ===========================================================================
// sram_snapshot.sv
// Snapshot capture, copy and block readout
// ===========================================================================

module sram_snapshot
  import wfd_pkg::*;
#(
  parameter int READ_LATENCY = 6,
  parameter int QUEUE_DEPTH  = 16
) (
  // img
  input  logic                clk_img,
  input  logic                rst_img,
  input  logic                rst_state,
  input  logic                link_rst_img,

  input  logic                control_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         control_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]         status,
  output logic                snapshot_request,

  // copy of one record, from pass control
  input  logic                copy_start,
  input  logic [4:0]          copy_firing,
  input  logic [11:0]         copy_length,
  input  logic                copy_abort,
  output logic                copy_done,

  // records done, from the record buffers
  input  logic                record_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  record_tag_t         record_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // snapshot frame closed, from pass control
  input  logic                frame_closed,
  input  logic [FRAME_W-1:0]  frame_number,
  input  logic [GEN_W-1:0]    frame_generation,
  input  frame_flags_t        frame_flags,

  // frame lost whole on the full record queue, from pass control
  input  logic                frame_lost,
  input  logic [FRAME_W-1:0]  lost_number,

  // record buffer reads, data READ_LATENCY cycles after the index
  output logic                record_read,
  output logic [10:0]         record_index,
  output logic [3:0]          record_group,
  input  logic [2:0][31:0]    record_words,

  output logic                readout_valid,
  input  logic                readout_ready,
  output logic [17:0]         readout_data,
  output logic                readout_last,

  // sram
  input  logic                clk_sram,
  input  logic                link_rst_sram,

  output logic [2:0]          port_valid,
  input  logic [2:0]          port_ready,
  output logic [2:0]          port_write,
  output logic [2:0][20:0]    port_address,
  output logic [2:0][35:0]    port_write_data,
  input  logic [2:0]          port_data_valid,
  input  logic [2:0][35:0]    port_data,
  input  logic [2:0]          port_idle,
  output logic [2:0]          readout_enable,
  output logic                reader_error
);

  // -------------------------------------------------------------------------
  // SNAP_CONTROL writes
  // -------------------------------------------------------------------------
  // A write takes effect a cycle after it arrives. Its decode is part of
  // the readout launch and of the queue, which are deep enough as they are.
  logic        write_q;
  logic [3:0]  write_bits_q;
  logic [15:0] write_block_q;

  always_ff @(posedge clk_img) begin
    write_q       <= !rst_img && control_write;
    write_bits_q  <= control_data[3:0];
    write_block_q <= control_data[31:16];
  end

  typedef enum logic [1:0] {
    S_IDLE,
    S_REQUESTED,
    S_CAPTURING,
    S_HELD
  } snap_state_t;

  snap_state_t        state;
  logic [11:0]        held_length;
  logic [2:0]         blocks_per_record;
  logic [15:0]        blocks_total;
  logic [15:0]        last_number;
  logic [2:0]         last_part;
  logic [FRAME_W-1:0] held_frame;
  logic [GEN_W-1:0]   held_generation;
  frame_flags_t       held_flags;
  logic               damaged;
  logic               end_pending;
  logic               end_sent;
  logic               drained;

  // -------------------------------------------------------------------------
  // Copy engine
  // -------------------------------------------------------------------------
  // Every channel's lane 0 port reads the same pair, and three channels are
  // taken per cycle, 3g to 3g+2 in group g and channels 30 and 31 in group
  // 10, so a record of 2,048 samples takes 11,264 cycles.
  localparam int LAST_GROUP = 10;

  logic                     copying;
  logic [9:0]               copy_pair;
  logic [3:0]               copy_group;
  logic [9:0]               copy_last_pair;
  logic                     issue;
  logic [READ_LATENCY-1:0]  pipe_valid;
  logic [2:0]               in_flight;
  logic                     copy_pending;

  logic                     entry_valid;
  logic                     entry_ready;
  logic [120:0]             entry_data;
  logic [9:0]               entry_free;

  always_comb begin
    in_flight = '0;
    for (int k = 0; k < READ_LATENCY; k++) in_flight = in_flight + 3'(pipe_valid[k]);
  end

  // The room for the next cycle's read is registered. A read issued in this
  // cycle and the two writes that the free count has not yet seen can take
  // places meanwhile, and the FIFO takes a word only with three places
  // free, so seven places more are asked for than in flight.
  logic copy_room;

  always_ff @(posedge clk_img) copy_room <= (entry_free > 10'(in_flight) + 10'd7);

  assign issue        = copying && !copy_abort && (copy_room || link_rst_img);
  assign record_read  = copying;
  assign record_index = {copy_pair, 1'b0};
  assign record_group = copy_group;

  // The reads still in flight at an abort are dropped, so that the words of
  // the next copy meet its own slot counters below.
  always_ff @(posedge clk_img) begin
    copy_done <= 1'b0;
    if (rst_img) begin
      copying    <= 1'b0;
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[READ_LATENCY-2:0], issue};
      if (copy_start) begin
        copying        <= 1'b1;
        copy_pair      <= '0;
        copy_group     <= '0;
        copy_last_pair <= 10'(copy_length[11:1] - 1'b1);
      end else if (copy_abort) begin
        copying    <= 1'b0;
        pipe_valid <= '0;
      end else if (issue) begin
        copy_group <= copy_group + 1'b1;
        if (copy_group == 4'(LAST_GROUP)) begin
          copy_group <= '0;
          copy_pair  <= copy_pair + 1'b1;
          if (copy_pair == copy_last_pair) copying <= 1'b0;
        end
      end
      if (!copying && pipe_valid == '0 && copy_pending) copy_done <= 1'b1;
    end
  end

  // copy_done follows the last read out of the buffer
  always_ff @(posedge clk_img) begin
    if (rst_img)                                 copy_pending <= 1'b0;
    else if (copy_start)                         copy_pending <= 1'b1;
    else if (copy_abort || copy_done)            copy_pending <= 1'b0;
  end

  // -------------------------------------------------------------------------
  // Slot of the returning words
  // -------------------------------------------------------------------------
  // The slot word of channel 3g is 11,008·i + 1,032·g + 86·k + q div 3 for
  // pair q of block k. It steps by one from each pair whose q is 2 mod 3,
  // and from pair 255 of a block into the next block.
  logic [3:0]  slot_group;
  logic [7:0]  slot_pair;
  logic [1:0]  slot_residue;
  logic [18:0] slot_pair_word;
  logic [18:0] slot_word;
  logic        slot_step;

  assign slot_step = (slot_residue == 2'd2) || (slot_pair == 8'd255);

  always_ff @(posedge clk_img) begin
    if (copy_start) begin
      logic [18:0] firing;
      firing         = 19'(copy_firing);
      slot_group     <= '0;
      slot_pair      <= '0;
      slot_residue   <= '0;
      slot_pair_word <= (firing << 13) + (firing << 11) + (firing << 9) + (firing << 8);
      slot_word      <= (firing << 13) + (firing << 11) + (firing << 9) + (firing << 8);
    end else if (pipe_valid[READ_LATENCY-1]) begin
      slot_group <= slot_group + 1'b1;
      slot_word  <= slot_word + 19'd1032;
      if (slot_group == 4'(LAST_GROUP)) begin
        slot_group     <= '0;
        slot_pair      <= slot_pair + 1'b1;
        slot_residue   <= slot_step ? 2'd0 : slot_residue + 1'b1;
        slot_pair_word <= slot_pair_word + 19'(slot_step);
        slot_word      <= slot_pair_word + 19'(slot_step);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Copy entries
  // -------------------------------------------------------------------------
  // Channel 3g+c goes to bank (c + q) mod 3, so the words are turned by
  // q mod 3 here and field b of the entry belongs to bank b. Group 10 has
  // no third channel, and its bank is masked.
  logic [2:0][31:0] turned;
  logic [2:0]       mask;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      case (slot_residue)
        2'd1:    begin turned[b] = record_words[(b + 2) % 3]; mask[b] = ((b + 2) % 3 != 2); end
        2'd2:    begin turned[b] = record_words[(b + 1) % 3]; mask[b] = ((b + 1) % 3 != 2); end
        default: begin turned[b] = record_words[b];           mask[b] = (b != 2);           end
      endcase
      if (slot_group != 4'(LAST_GROUP)) mask[b] = 1'b1;
    end
  end

  // Copies of a frame that an img reset has cut go on without a capture,
  // and their words are dropped so that the held snapshot stays as it was.
  always_comb begin
    entry_valid = pipe_valid[READ_LATENCY-1] && !link_rst_img && (state == S_CAPTURING);
    entry_data  = {1'b0, mask, slot_residue, slot_word, turned};
    if (end_pending && !end_sent && pipe_valid == '0 && !copying) begin
      entry_valid = !link_rst_img;
      entry_data  = {1'b1, 120'd0};
    end
  end

  // -------------------------------------------------------------------------
  // Capture state
  // -------------------------------------------------------------------------
  logic       block_launch;
  logic       packets_busy;
  logic       packets_dropped;
  logic       send_all;
  logic [4:0] all_firing;
  logic [4:0] all_channel;
  logic [1:0] all_part;
  logic [15:0] all_number;

  logic [15:0] queue [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_write;
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_read;
  logic [$clog2(QUEUE_DEPTH):0]   queue_count;
  logic        queue_full;
  logic        sending;

  assign queue_full = (queue_count == ($clog2(QUEUE_DEPTH) + 1)'(QUEUE_DEPTH));
  assign sending    = send_all || (queue_count != '0) || packets_busy;
  assign status     = {blocks_total, 10'd0, queue_full, sending, 2'd0, state};

  // Frame of the records being captured
  // The snapshot frame's number, generation and record flags are kept as its
  // records complete, for a capture that an img reset ends before the frame
  // closes.
  logic               record_done_q;
  logic [FRAME_W-1:0] record_frame_q;
  logic [GEN_W-1:0]   record_generation_q;
  frame_flags_t       record_flags_q;
  logic [11:0]        record_length_q;
  logic [FRAME_W-1:0] capture_frame;
  logic [GEN_W-1:0]   capture_generation;
  frame_flags_t       capture_flags;
  logic [11:0]        capture_length;
  logic               capture_seen;
  logic               capture_lost;

  always_ff @(posedge clk_img) begin
    record_done_q       <= record_done && record_tag.snapshot;
    record_frame_q      <= record_tag.frame;
    record_generation_q <= record_tag.generation;
    record_flags_q      <= record_tag.flags;
    record_length_q     <= copy_length;

    if (state == S_IDLE) begin
      capture_flags <= '0;
      capture_seen  <= 1'b0;
    end else if (record_done_q) begin
      capture_seen       <= 1'b1;
      capture_frame      <= record_frame_q;
      capture_generation <= record_generation_q;
      capture_flags      <= capture_flags | record_flags_q;
      capture_length     <= record_length_q;
    end
  end

  // Pass control reports the loss two cycles after the frame's last record,
  // when capture_frame already holds that record's frame.
  always_ff @(posedge clk_img)
    capture_lost <= frame_lost && capture_seen && (lost_number == capture_frame);

  // Block count of a capture
  logic [11:0] start_length;
  logic [2:0]  start_blocks;

  assign start_length = copy_start ? copy_length : capture_length;
  assign start_blocks = 3'((13'(start_length) + 13'd511) >> 9);

  // The snapshot state is kept through an img reset, since a request cannot
  // be withdrawn and the SRAM keeps what was copied. A capture that the
  // reset cuts is held at once, because the rest of its frame is not copied,
  // and so is a requested snapshot whose frame has a record done, since the
  // reset drops that record before its copy.
  //
  // A snapshot frame that pass control closes or loses with no record
  // copied is held as it stands, so that the request always ends.
  always_ff @(posedge clk_img) begin
    snapshot_request <= 1'b0;
    if (rst_state) begin
      state             <= S_IDLE;
      held_length       <= '0;
      blocks_per_record <= '0;
      blocks_total      <= '0;
      last_number       <= '1;
      last_part         <= '1;
      held_frame        <= '0;
      held_generation   <= '0;
      held_flags        <= '0;
      damaged           <= 1'b0;
      end_pending       <= 1'b0;
      end_sent          <= 1'b0;
    end else if (rst_img) begin
      end_pending <= 1'b0;
      end_sent    <= 1'b0;
      if (state == S_REQUESTED && capture_seen) begin
        state             <= S_HELD;
        held_length       <= start_length;
        blocks_per_record <= start_blocks;
        blocks_total      <= {3'd0, start_blocks, 10'd0};
        last_number       <= {3'd0, start_blocks, 10'd0} - 1'b1;
        last_part         <= start_blocks - 1'b1;
        held_frame        <= capture_frame;
        held_generation   <= capture_generation;
        held_flags        <= capture_flags | frame_flags_t'((1 << FLAG_SNAPSHOT) |
                                                            (1 << FLAG_IMG_RESET) |
                                                            (1 << FLAG_SRAM_RESET));
      end
      if (state == S_CAPTURING) begin
        state <= S_HELD;
        if (end_pending) begin
          held_flags[FLAG_SRAM_RESET] <= 1'b1;
        end else begin
          held_frame      <= capture_frame;
          held_generation <= capture_generation;
          held_flags      <= capture_flags | frame_flags_t'((1 << FLAG_SNAPSHOT) |
                                                           (1 << FLAG_IMG_RESET) |
                                                           (1 << FLAG_SRAM_RESET));
        end
      end
    end else begin
      if (end_pending && entry_valid && entry_ready && entry_data[120]) end_sent <= 1'b1;
      if (link_rst_img && state == S_CAPTURING) damaged <= 1'b1;

      if (write_q && write_bits_q[1] && state == S_HELD) begin
        state <= S_IDLE;
      end else begin
        case (state)
          S_IDLE: begin
            if (write_q && write_bits_q[0]) begin
              snapshot_request <= 1'b1;
              damaged          <= 1'b0;
              state            <= S_REQUESTED;
            end
          end

          S_REQUESTED: begin
            if (copy_start || capture_lost || frame_closed) begin
              held_length       <= start_length;
              blocks_per_record <= start_blocks;
              blocks_total      <= {3'd0, start_blocks, 10'd0};
              last_number       <= {3'd0, start_blocks, 10'd0} - 1'b1;
              last_part         <= start_blocks - 1'b1;
            end

            if (copy_start) begin
              state <= S_CAPTURING;
            end else if (capture_lost) begin
              held_frame      <= capture_frame;
              held_generation <= capture_generation;
              held_flags      <= capture_flags | frame_flags_t'((1 << FLAG_SNAPSHOT) |
                                                               (1 << FLAG_PASS_CUT));
              state           <= S_HELD;
            end else if (frame_closed) begin
              held_frame      <= frame_number;
              held_generation <= frame_generation;
              held_flags      <= frame_flags;
              state           <= S_HELD;
            end
          end

          S_CAPTURING: begin
            if (frame_closed && !end_pending) begin
              held_frame      <= frame_number;
              held_generation <= frame_generation;
              held_flags      <= frame_flags;
              end_pending     <= 1'b1;
              end_sent        <= 1'b0;
            end
            // A link reset loses the copy words in flight, and the copy
            // is held as it stands, marked
            if (end_pending && (drained || link_rst_img)) begin
              end_pending <= 1'b0;
              if (link_rst_img || damaged) held_flags[FLAG_SRAM_RESET] <= 1'b1;
              state <= S_HELD;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // -------------------------------------------------------------------------
  // Block requests
  // -------------------------------------------------------------------------
  // Requested blocks go first, then the send-all sweep. Block number
  // b = (i·32 + j)·B + k, so the record is b div B and the block b mod B.
  // The head of the queue is divided by B one bit a cycle, which takes 13
  // cycles, and no sweep block overtakes it meanwhile.
  logic [15:0] head_number;
  logic [9:0]  head_record;
  logic [1:0]  head_part;
  logic        head_ready;
  logic [3:0]  divide_step;
  logic [11:0] divide_bits;
  logic [2:0]  divisor;
  logic        from_queue;
  logic        stop;

  assign head_number = queue[queue_read];

  always_comb begin
    case (blocks_per_record)
      3'd1:    divisor = 3'd1;
      3'd2:    divisor = 3'd2;
      3'd3:    divisor = 3'd3;
      default: divisor = 3'd4;
    endcase
  end

  always_ff @(posedge clk_img) begin
    if (rst_img || stop || !from_queue || block_launch) begin
      divide_step <= '0;
      head_ready  <= 1'b0;
    end else if (divide_step == '0) begin
      divide_bits <= head_number[11:0];
      head_part   <= '0;
      divide_step <= 4'd1;
    end else if (!head_ready) begin
      logic [2:0] trial;
      logic       quotient_bit;
      trial        = {head_part, divide_bits[11]};
      quotient_bit = (trial >= divisor);
      divide_bits  <= divide_bits << 1;
      head_part    <= 2'(quotient_bit ? trial - divisor : trial);
      head_record  <= {head_record[8:0], quotient_bit};
      divide_step  <= divide_step + 1'b1;
      if (divide_step == 4'd12) head_ready <= 1'b1;
    end
  end

  assign stop         = (write_q && write_bits_q[1] && state == S_HELD) || link_rst_img ||
                        packets_dropped;
  assign block_launch = (state == S_HELD) && !packets_busy && !stop &&
                        (from_queue ? head_ready : send_all);

  always_ff @(posedge clk_img) begin
    if (rst_img || stop) begin
      send_all    <= 1'b0;
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      from_queue  <= 1'b0;
    end else begin
      if (write_q && write_bits_q[2] && state == S_HELD) begin
        send_all    <= 1'b1;
        all_firing  <= '0;
        all_channel <= '0;
        all_part    <= '0;
        all_number  <= '0;
      end

      if (write_q && write_bits_q[3] && state == S_HELD && !queue_full) begin
        queue[queue_write] <= write_block_q;
        queue_write        <= queue_write + 1'b1;
      end
      begin
        logic push;
        logic pop;
        push = write_q && write_bits_q[3] && state == S_HELD && !queue_full;
        pop  = block_launch && from_queue;
        queue_count <= queue_count + ($clog2(QUEUE_DEPTH) + 1)'(push)
                                   - ($clog2(QUEUE_DEPTH) + 1)'(pop);
        if (push && !pop)      from_queue <= 1'b1;
        else if (pop && !push) from_queue <= (queue_count != ($clog2(QUEUE_DEPTH) + 1)'(1));
      end
      if (block_launch && from_queue) queue_read <= queue_read + 1'b1;

      if (block_launch && !from_queue) begin
        all_number <= all_number + 1'b1;
        if (all_number == last_number) send_all <= 1'b0;
        if ({1'b0, all_part} == last_part) begin
          all_part    <= '0;
          all_channel <= all_channel + 1'b1;
          if (all_channel == 5'd31) all_firing <= all_firing + 1'b1;
        end else begin
          all_part <= all_part + 1'b1;
        end
      end
    end
  end

  logic        request_send;
  logic [20:0] request_block;
  logic        request_busy;
  logic        request_valid;
  logic [20:0] request_at_sram;
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;

  sram_snapshot_packets u_packets (
    .clk           (clk_img),
    .rst           (rst_img),
    .link_rst      (link_rst_img),
    .launch        (block_launch),
    .cancel        (stop),
    .firing        (from_queue ? head_record[9:5] : all_firing),
    .channel       (from_queue ? head_record[4:0] : all_channel),
    .part          (from_queue ? head_part : all_part),
    .number        (from_queue ? head_number : all_number),
    .total         (blocks_total),
    .record_length (held_length),
    .frame         (held_frame),
    .generation    (held_generation),
    .flags         (held_flags),
    .busy          (packets_busy),
    .dropped       (packets_dropped),
    .request_send  (request_send),
    .request_block (request_block),
    .request_busy  (request_busy),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .out_valid     (readout_valid),
    .out_ready     (readout_ready),
    .out_data      (readout_data),
    .out_last      (readout_last)
  );

  // -------------------------------------------------------------------------
  // Crossings
  // -------------------------------------------------------------------------
  logic         entry_at_sram_valid;
  logic         entry_at_sram_hold;
  logic [120:0] entry_at_sram;
  logic         done_at_sram;
  logic         merged_valid;
  logic         merged_ready;
  logic [31:0]  merged_data;
  logic [4:0]   unused_words_free;

  sram_copy_fifo #(
    .WIDTH (121)
  ) u_copy (
    .wr_clk   (clk_img),
    .wr_rst   (link_rst_img),
    .wr_valid (entry_valid),
    .wr_ready (entry_ready),
    .wr_data  (entry_data),
    .wr_free  (entry_free),
    .rd_clk   (clk_sram),
    .rd_rst   (link_rst_sram),
    .rd_valid (entry_at_sram_valid),
    .rd_hold  (entry_at_sram_hold),
    .rd_data  (entry_at_sram)
  );

  sram_cdc_pulse u_drained (
    .src_clk   (clk_sram),
    .src_rst   (link_rst_sram),
    .src_pulse (done_at_sram),
    .dst_clk   (clk_img),
    .dst_rst   (link_rst_img),
    .dst_pulse (drained)
  );

  word_handshake #(
    .WIDTH (21)
  ) u_request (
    .src_clk   (clk_img),
    .src_rst   (link_rst_img),
    .src_send  (request_send),
    .src_word  (request_block),
    .src_busy  (request_busy),
    .dst_clk   (clk_sram),
    .dst_rst   (link_rst_sram),
    .dst_valid (request_valid),
    .dst_word  (request_at_sram)
  );

  sram_sum_fifo #(
    .WIDTH      (32),
    .ADDR_WIDTH (4)
  ) u_words (
    .wr_clk   (clk_sram),
    .wr_rst   (link_rst_sram),
    .wr_valid (merged_valid),
    .wr_ready (merged_ready),
    .wr_data  (merged_data),
    .wr_free  (unused_words_free),
    .rd_clk   (clk_img),
    .rd_rst   (link_rst_img),
    .rd_valid (word_valid),
    .rd_ready (word_ready),
    .rd_data  (word_data)
  );

  sram_snapshot_banks u_banks (
    .clk             (clk_sram),
    .rst             (link_rst_sram),
    .copy_valid      (entry_at_sram_valid),
    .copy_hold       (entry_at_sram_hold),
    .copy_data       (entry_at_sram),
    .copy_done       (done_at_sram),
    .read_start      (request_valid),
    .read_block      (request_at_sram),
    .word_valid      (merged_valid),
    .word_ready      (merged_ready),
    .word_data       (merged_data),
    .port_valid      (port_valid),
    .port_ready      (port_ready),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .port_data_valid (port_data_valid),
    .port_data       (port_data),
    .port_idle       (port_idle),
    .readout_enable  (readout_enable),
    .reader_error    (reader_error)
  );

endmodule
