// ===========================================================================
// gates.sv
// Per-column gate peaks, appended to the image stream
// ===========================================================================

module gates
  import wfd_pkg::*;
(
  input  logic                clk_img,
  input  logic                rst_img,
  input  logic                rst_settings,

  input  commit_word_t        commit_word,
  input  commit_control_t     commit_control,
  output logic [GEN_W-1:0]    active_generation,

  // frame start from pass control, held back during a peak-hold readout
  input  logic                start_hold,
  input  logic                env_start_valid,
  output logic                env_start_ready,
  input  logic [GEN_W-1:0]    env_generation,

  // frame start towards the envelope
  output logic                envelope_start_valid,
  input  logic                envelope_start_ready,

  input  logic                amp_valid,
  input  logic [COL_W-1:0]    amp_column,
  input  logic [ROW_W-1:0]    amp_row,
  input  logic                amp_column_last,
  input  logic                amp_last,
  input  logic [AMP_W-1:0]    amp_value,

  // image stream from the envelope
  input  logic                envelope_valid,
  output logic                envelope_ready,
  input  logic [17:0]         envelope_data,

  // readout packets, each ending with readout_last
  input  logic                readout_valid,
  output logic                readout_ready,
  input  logic [17:0]         readout_data,
  input  logic                readout_last,

  // image stream with gate words and readout packets, towards eth
  output logic                image_valid,
  input  logic                image_ready,
  output logic [17:0]         image_data
);

  localparam int          GATES     = 4;
  localparam int          RESULTS   = MAX_COLUMNS * GATES * 2;
  localparam int          RESULT_AW = $clog2(RESULTS);
  localparam logic [15:0] NO_ROW    = 16'hFFFF;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------
  logic [ROW_W-1:0]  pending_start  [GATES];
  logic [ROW_W-1:0]  pending_length [GATES];
  logic              pending_valid;
  logic [GEN_W-1:0]  pending_generation;
  logic [ROW_W-1:0]  active_start [GATES];
  logic [ROW_W:0]    active_end   [GATES];
  logic              busy;
  logic              frame_start;
  logic              start_taken;
  logic              start_match;
  logic              switch_settings;

  // Start and length of slots 0 to 3
  always_ff @(posedge clk_img) begin
    if (commit_word.valid && (commit_word.address[15:4] == REG_GATE[15:4])) begin
      if (commit_word.address[1:0] == 2'd0)
        pending_start[commit_word.address[3:2]]  <= commit_word.data[ROW_W-1:0];
      if (commit_word.address[1:0] == 2'd1)
        pending_length[commit_word.address[3:2]] <= commit_word.data[ROW_W-1:0];
    end
  end

  // A frame reaches the envelope only once the previous frame's gate words
  // have left, so one result memory serves.
  // The handshakes are held off while img is in reset by a flop of the
  // unit's own, set with rst_img and released a cycle after it, so that no
  // ready or valid path begins at the reset copy from the clock and reset
  // unit. The start towards the envelope is held with the ready, so that
  // both sides of the gates see the same handshakes.
  logic img_live;

  always_ff @(posedge clk_img or posedge rst_img) begin
    if (rst_img) img_live <= 1'b0;
    else         img_live <= 1'b1;
  end

  assign envelope_start_valid = img_live && env_start_valid && !busy && !start_hold;
  assign env_start_ready      = img_live && envelope_start_ready && !busy && !start_hold;
  assign frame_start          = envelope_start_valid && env_start_ready;

  // The settings switch a cycle after the frame start, from the generation
  // test made then, to keep the start handshake out of their enables.
  always_ff @(posedge clk_img) begin
    start_taken <= frame_start;
    start_match <= pending_valid && (env_generation == pending_generation);
  end

  assign switch_settings = start_taken && start_match;

  // Settings and generations are cleared only at power-up, so imaging
  // resumes with them after a reset of img.
  always_ff @(posedge clk_img) begin
    if (rst_settings) begin
      pending_valid      <= 1'b0;
      pending_generation <= '0;
      active_generation  <= '0;
      for (int g = 0; g < GATES; g++) begin
        active_start[g] <= '0;
        active_end[g]   <= '0;
      end
    end else begin
      if (commit_control.apply_strobe) begin
        pending_valid      <= 1'b1;
        pending_generation <= commit_control.generation;
      end
      if (commit_control.abort_strobe) pending_valid <= 1'b0;

      if (switch_settings) begin
        pending_valid     <= 1'b0;
        active_generation <= pending_generation;
        for (int g = 0; g < GATES; g++) begin
          active_start[g] <= pending_start[g];
          active_end[g]   <= {1'b0, pending_start[g]} + {1'b0, pending_length[g]};
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Window test
  // -------------------------------------------------------------------------
  logic              sample_valid;
  logic [COL_W-1:0]  sample_column;
  logic [ROW_W-1:0]  sample_row;
  logic              sample_column_last;
  logic              sample_last;
  logic [AMP_W-1:0]  sample_value;
  logic [GATES-1:0]  sample_inside;

  always_ff @(posedge clk_img) begin
    sample_valid       <= amp_valid && !rst_img;
    sample_column      <= amp_column;
    sample_row         <= amp_row;
    sample_column_last <= amp_column_last;
    sample_last        <= amp_last;
    sample_value       <= amp_value;
    for (int g = 0; g < GATES; g++)
      sample_inside[g] <= (amp_row >= active_start[g]) && ({1'b0, amp_row} < active_end[g]);
  end

  // -------------------------------------------------------------------------
  // Running peaks
  // -------------------------------------------------------------------------
  // A later row replaces the peak only when strictly larger, so the first
  // row of a tied maximum is kept.
  logic [AMP_W-1:0]  peak_value [GATES];
  logic [ROW_W-1:0]  peak_row   [GATES];
  logic [GATES-1:0]  found;
  logic [GATES-1:0]  take;
  logic              column_done;

  assign column_done = sample_valid && sample_column_last;

  always_comb begin
    for (int g = 0; g < GATES; g++)
      take[g] = sample_valid && sample_inside[g] && (!found[g] || (sample_value > peak_value[g]));
  end

  always_ff @(posedge clk_img) begin
    for (int g = 0; g < GATES; g++) begin
      if (take[g]) begin
        peak_value[g] <= sample_value;
        peak_row[g]   <= sample_row;
      end
    end

    if (rst_img || column_done) found <= '0;
    else                        found <= found | take;
  end

  // -------------------------------------------------------------------------
  // Column results
  // -------------------------------------------------------------------------
  // A column holds at least eight rows, so its eight result words are
  // written before the next column closes.
  logic [AMP_W-1:0]      result_value [GATES];
  logic [15:0]           result_row   [GATES];
  logic [COL_W-1:0]      result_column;
  logic                  writing;
  logic [2:0]            write_step;
  logic                  result_write;
  logic [RESULT_AW-1:0]  result_write_address;
  logic [15:0]           result_write_data;

  always_ff @(posedge clk_img) begin
    if (column_done) begin
      result_column <= sample_column;
      for (int g = 0; g < GATES; g++) begin
        if (take[g]) begin
          result_value[g] <= sample_value;
          result_row[g]   <= 16'(sample_row);
        end else if (found[g]) begin
          result_value[g] <= peak_value[g];
          result_row[g]   <= 16'(peak_row[g]);
        end else begin
          result_value[g] <= '0;
          result_row[g]   <= 16'(NO_ROW);
        end
      end
    end

    if (rst_img) begin
      writing    <= 1'b0;
      write_step <= '0;
    end else if (column_done) begin
      writing    <= 1'b1;
      write_step <= '0;
    end else if (writing) begin
      write_step <= write_step + 1'b1;
      if (write_step == 3'd7) writing <= 1'b0;
    end
  end

  assign result_write         = writing;
  assign result_write_address = {result_column, write_step};
  assign result_write_data    = write_step[0] ? result_row[write_step[2:1]]
                                              : result_value[write_step[2:1]];

  // -------------------------------------------------------------------------
  // Result memory
  // -------------------------------------------------------------------------
  logic [15:0]           result_ram [RESULTS];
  logic [RESULT_AW-1:0]  read_address;
  logic [15:0]           ram_q;
  logic                  fetch;

  always_ff @(posedge clk_img) begin
    if (result_write) result_ram[result_write_address] <= result_write_data;
    if (fetch)        ram_q <= result_ram[read_address];
  end

  // -------------------------------------------------------------------------
  // Frame sequencing
  // -------------------------------------------------------------------------
  typedef enum logic [1:0] {
    GATHER,
    SETTLE,
    EMIT
  } state_t;

  state_t                state;
  logic [RESULT_AW-1:0]  last_address;
  logic                  fetch_left;
  logic                  ram_full;
  logic                  out_full;
  logic [15:0]           out_word;
  logic                  move;
  logic                  send;
  logic                  emitting;

  assign emitting = (state == EMIT);
  assign send     = emitting && out_full && image_ready;
  assign move     = ram_full && (!out_full || send);
  assign fetch    = emitting && fetch_left && (!ram_full || move);

  always_ff @(posedge clk_img) begin
    if (move) out_word <= ram_q;
  end

  // The frame's last image word has left once the envelope stream runs dry
  // after its last pixel, because no further frame can start until the
  // gate words are out.
  always_ff @(posedge clk_img) begin
    if (rst_img) begin
      state        <= GATHER;
      busy         <= 1'b0;
      last_address <= '0;
      read_address <= '0;
      fetch_left   <= 1'b0;
      ram_full     <= 1'b0;
      out_full     <= 1'b0;
    end else begin
      if (frame_start) busy <= 1'b1;

      case (state)
        GATHER: begin
          if (sample_valid && sample_last) begin
            last_address <= {sample_column, 3'b111};
            state        <= SETTLE;
          end
        end

        SETTLE: begin
          if (!writing && !envelope_valid) begin
            read_address <= '0;
            fetch_left   <= 1'b1;
            state        <= EMIT;
          end
        end

        default: begin
          if (fetch) begin
            read_address <= read_address + 1'b1;
            if (read_address == last_address) fetch_left <= 1'b0;
          end

          if (fetch)     ram_full <= 1'b1;
          else if (move) ram_full <= 1'b0;

          if (move)      out_full <= 1'b1;
          else if (send) out_full <= 1'b0;

          if (send && !ram_full && !fetch_left) begin
            busy  <= 1'b0;
            state <= GATHER;
          end
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Readout packets between frames
  // -------------------------------------------------------------------------
  // A packet goes in whole, and only while no frame is under way, so a frame
  // that starts meanwhile waits for at most one packet.
  logic inserting;
  logic insert_start;

  assign insert_start = !inserting && !busy && !envelope_valid && readout_valid;

  always_ff @(posedge clk_img) begin
    if (rst_img)                                          inserting <= 1'b0;
    else if (inserting && readout_valid && image_ready && readout_last) inserting <= 1'b0;
    else if (insert_start)                                inserting <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Output stream
  // -------------------------------------------------------------------------
  // Gate words are marked 11 in bits 17:16, after the 10 of header words
  // and the 0 of pixel words.
  always_comb begin
    if (inserting) begin
      image_valid = img_live && readout_valid;
      image_data  = readout_data;
    end else begin
      image_valid = img_live && (emitting ? out_full : envelope_valid);
      image_data  = emitting ? {2'b11, out_word} : envelope_data;
    end
  end

  assign envelope_ready = img_live && !emitting && !inserting && image_ready;
  assign readout_ready  = img_live && inserting && image_ready;

endmodule
