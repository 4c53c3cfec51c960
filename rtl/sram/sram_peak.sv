// ===========================================================================
// sram_peak.sv
// Peak-hold fold, counts and readout control
// ===========================================================================

module sram_peak
  import wfd_pkg::*;
#(
  parameter int FOLD_ADDR_W = 8,
  parameter int ROOM_WORDS  = 96
) (
  // img
  input  logic                clk_img,
  input  logic                rst_img,
  input  logic                rst_counts,
  input  logic                link_rst_img,

  input  logic                fold_start,
  input  logic                fold_enable,
  input  logic                fold_flagged,
  input  logic [GEN_W-1:0]    fold_generation,
  input  logic                frame_read_start,
  input  logic [7:0]          frame_read_columns,
  input  logic [7:0]          frame_read_rows,

  input  logic                amp_valid,
  input  logic                amp_last,
  input  logic [AMP_W-1:0]    amp_value,
  output logic                amp_room,

  input  logic                scan_start,
  input  logic                send_request,
  input  logic                peak_valid,
  output logic                sending,
  output logic                start_hold,
  output logic [31:0]         peak_counts,

  output logic                readout_valid,
  input  logic                readout_ready,
  output logic [17:0]         readout_data,
  output logic                readout_last,
  output logic                peak_error,

  // sram
  input  logic                clk_sram,
  input  logic                link_rst_sram,

  output logic [2:0]          bank_peak_valid,
  input  logic [2:0]          bank_peak_ready,
  output logic [2:0]          bank_peak_last,
  output logic [2:0][12:0]    bank_peak_word,
  output logic [2:0][15:0]    bank_peak_amplitude,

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
  // Fold of one frame
  // -------------------------------------------------------------------------
  // Pixels arrive in pixel order, so bank and word follow from a count. A
  // frame whose fold cannot finish, because a link reset clears the
  // crossing, is skipped to its last pixel and counted as abandoned.
  typedef enum logic [2:0] {
    F_IDLE,
    F_FOLD,
    F_END,
    F_WAIT,
    F_SKIP
  } fold_state_t;

  fold_state_t        fold_state;
  logic [1:0]         fold_bank;
  logic [12:0]        fold_word;
  logic               fold_first;
  logic               fold_counted;
  logic [GEN_W-1:0]   fold_gen;
  logic [7:0]         fold_columns;
  logic [7:0]         fold_rows;
  logic               scan_since_start;
  logic               first_pending;
  logic               fold_done;
  logic               fold_finished;
  logic               fold_abandoned;
  logic               fold_busy;

  logic               entry_valid;
  logic               entry_ready;
  logic [32:0]        entry_data;
  logic [FOLD_ADDR_W:0] entry_free;

  assign fold_busy = (fold_state == F_FOLD) || (fold_state == F_END) || (fold_state == F_WAIT);

  // Entry: END marker, first fold, bank, word, amplitude
  always_comb begin
    entry_valid = 1'b0;
    entry_data  = {1'b0, fold_first, fold_bank, fold_word, amp_value};
    if (fold_state == F_FOLD && amp_valid && !link_rst_img) entry_valid = 1'b1;
    if (fold_state == F_END && !link_rst_img) begin
      entry_valid = 1'b1;
      entry_data  = {1'b1, fold_first, 2'd0, 13'd0, 16'd0};
    end
  end

  // Bank and word are used in F_FOLD only, which is always entered from
  // F_IDLE, so they are cleared in every other state. Their enables then
  // take the pixel's valid, the link reset and the bank alone.
  always_ff @(posedge clk_img) begin
    if (fold_state != F_FOLD) begin
      fold_bank <= '0;
      fold_word <= '0;
    end else if (amp_valid && !link_rst_img) begin
      fold_bank <= (fold_bank == 2'd2) ? 2'd0 : fold_bank + 1'b1;
      if (fold_bank == 2'd2) fold_word <= fold_word + 1'b1;
    end
  end

  always_ff @(posedge clk_img) begin
    fold_finished  <= 1'b0;
    fold_abandoned <= 1'b0;
    amp_room       <= (fold_state != F_FOLD) || (entry_free >= (FOLD_ADDR_W + 1)'(ROOM_WORDS));

    if (rst_img) begin
      fold_state       <= F_IDLE;
      fold_first       <= 1'b0;
      fold_counted     <= 1'b0;
      fold_gen         <= '0;
      fold_columns     <= '0;
      fold_rows        <= '0;
      scan_since_start <= 1'b0;
      peak_error       <= 1'b0;
      amp_room         <= 1'b1;
    end else begin
      if (scan_start && fold_busy) scan_since_start <= 1'b1;

      case (fold_state)
        F_IDLE: begin
          if (fold_start && fold_enable) begin
            fold_first       <= first_pending || scan_start;
            fold_counted     <= fold_flagged;
            fold_gen         <= fold_generation;
            scan_since_start <= 1'b0;
            fold_state       <= F_FOLD;
          end
        end

        F_FOLD: begin
          if (frame_read_start) begin
            fold_columns <= frame_read_columns;
            fold_rows    <= frame_read_rows;
          end
          if (link_rst_img) begin
            fold_abandoned <= 1'b1;
            fold_state     <= fold_state_t'(amp_valid && amp_last ? F_IDLE : F_SKIP);
          end else if (amp_valid) begin
            if (!entry_ready) peak_error <= 1'b1;
            if (amp_last) fold_state <= F_END;
          end
        end

        F_END: begin
          if (link_rst_img) begin
            fold_abandoned <= 1'b1;
            fold_state     <= F_IDLE;
          end else if (entry_ready) begin
            fold_state <= F_WAIT;
          end
        end

        F_WAIT: begin
          if (link_rst_img) begin
            fold_abandoned <= 1'b1;
            fold_state     <= F_IDLE;
          end else if (fold_done) begin
            fold_finished <= 1'b1;
            fold_state    <= F_IDLE;
          end
        end

        default: begin
          if (amp_valid && amp_last) fold_state <= F_IDLE;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Scan state and counts
  // -------------------------------------------------------------------------
  // These survive an img reset, as PEAK_COUNTS must. A fold cut by the img
  // reset itself is seen here in the reset's first cycle.
  logic [15:0]       flagged_count;
  logic [15:0]       abandoned_count;
  logic [GEN_W-1:0]  held_generation;
  logic [7:0]        held_columns;
  logic [7:0]        held_rows;
  logic              cut_by_reset;

  assign cut_by_reset = rst_img && fold_busy;

  always_ff @(posedge clk_img) begin
    if (rst_counts) begin
      first_pending   <= 1'b1;
      flagged_count   <= '0;
      abandoned_count <= '0;
      held_generation <= '0;
      held_columns    <= 8'd128;
      held_rows       <= 8'd160;
    end else begin
      if ((fold_abandoned || cut_by_reset) && abandoned_count != '1)
        abandoned_count <= abandoned_count + 1'b1;

      // A fold that a scan start overtook completes under the old scan
      if (fold_finished && !scan_since_start) begin
        first_pending <= 1'b0;
        if (fold_counted && flagged_count != '1) flagged_count <= flagged_count + 1'b1;
      end

      if (fold_finished) begin
        held_generation <= fold_gen;
        held_columns    <= fold_columns;
        held_rows       <= fold_rows;
      end

      if (scan_start) begin
        first_pending   <= 1'b1;
        flagged_count   <= '0;
        abandoned_count <= '0;
      end
    end
  end

  assign peak_counts = {flagged_count, abandoned_count};

  // -------------------------------------------------------------------------
  // Fold entries, img to sram
  // -------------------------------------------------------------------------
  logic        entry_at_sram_valid;
  logic        entry_at_sram_ready;
  logic [32:0] entry_at_sram;

  sram_sum_fifo #(
    .WIDTH      (33),
    .ADDR_WIDTH (FOLD_ADDR_W)
  ) u_entries (
    .wr_clk   (clk_img),
    .wr_rst   (link_rst_img),
    .wr_valid (entry_valid),
    .wr_ready (entry_ready),
    .wr_data  (entry_data),
    .wr_free  (entry_free),
    .rd_clk   (clk_sram),
    .rd_rst   (link_rst_sram),
    .rd_valid (entry_at_sram_valid),
    .rd_ready (entry_at_sram_ready),
    .rd_data  (entry_at_sram)
  );

  // -------------------------------------------------------------------------
  // Readout control
  // -------------------------------------------------------------------------
  // A readout waits for the fold in progress, and no fold starts while a
  // readout is pending or under way, so a readout never mixes two folds. A
  // frame also waits for the previous fold's last writes.
  logic              send_pending;
  logic              launch;
  logic              readout_busy;

  logic              launch_q;
  logic              readout_busy_q;

  // The counts, the held grid and the first-fold state take a finished or
  // abandoned fold a cycle after the fold state has left it, so neither a
  // readout nor the next fold starts in that cycle.
  assign launch     = send_pending && (fold_state == F_IDLE || fold_state == F_SKIP) && !fold_start &&
                      !fold_finished && !fold_abandoned;
  assign sending    = send_pending || readout_busy;

  // The frame hold takes the readout's busy flag a cycle late, and the
  // launch bridges its first cycle, so the hold is never shorter than
  // before and only lasts one cycle longer. The busy cone then stays out
  // of the frame start handshake.
  always_ff @(posedge clk_img) begin
    launch_q       <= launch;
    readout_busy_q <= readout_busy;
  end

  assign start_hold = send_pending || launch_q || readout_busy_q || fold_finished ||
                      (fold_state == F_END) || (fold_state == F_WAIT);

  always_ff @(posedge clk_img) begin
    if (rst_img)           send_pending <= 1'b0;
    else if (send_request) send_pending <= 1'b1;
    else if (launch)       send_pending <= 1'b0;
  end

  logic        request_send;
  logic [14:0] request_pixels;
  logic        request_busy;
  logic        request_valid;
  logic [14:0] request_at_sram;
  logic        word_valid;
  logic        word_ready;
  logic [15:0] word_data;

  sram_peak_packets u_packets (
    .clk            (clk_img),
    .rst            (rst_img),
    .link_rst       (link_rst_img),
    .launch         (launch),
    .columns        (held_columns),
    .rows           (held_rows),
    .counts         (peak_counts),
    .generation     (held_generation),
    .peak_valid     (peak_valid),
    .zero_fill      (first_pending),
    .busy           (readout_busy),
    .request_send   (request_send),
    .request_pixels (request_pixels),
    .request_busy   (request_busy),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .out_valid      (readout_valid),
    .out_ready      (readout_ready),
    .out_data       (readout_data),
    .out_last       (readout_last)
  );

  word_handshake #(
    .WIDTH (15)
  ) u_request (
    .src_clk   (clk_img),
    .src_rst   (link_rst_img),
    .src_send  (request_send),
    .src_word  (request_pixels),
    .src_busy  (request_busy),
    .dst_clk   (clk_sram),
    .dst_rst   (link_rst_sram),
    .dst_valid (request_valid),
    .dst_word  (request_at_sram)
  );

  // -------------------------------------------------------------------------
  // sram side
  // -------------------------------------------------------------------------
  logic        done_at_sram;
  logic        merged_valid;
  logic        merged_ready;
  logic [15:0] merged_data;
  logic [4:0]  unused_words_free;

  sram_peak_banks u_banks (
    .clk                 (clk_sram),
    .rst                 (link_rst_sram),
    .entry_valid         (entry_at_sram_valid),
    .entry_ready         (entry_at_sram_ready),
    .entry_data          (entry_at_sram),
    .fold_done           (done_at_sram),
    .read_start          (request_valid),
    .read_pixels         (request_at_sram),
    .word_valid          (merged_valid),
    .word_ready          (merged_ready),
    .word_data           (merged_data),
    .bank_peak_valid     (bank_peak_valid),
    .bank_peak_ready     (bank_peak_ready),
    .bank_peak_last      (bank_peak_last),
    .bank_peak_word      (bank_peak_word),
    .bank_peak_amplitude (bank_peak_amplitude),
    .port_valid          (port_valid),
    .port_ready          (port_ready),
    .port_write          (port_write),
    .port_address        (port_address),
    .port_write_data     (port_write_data),
    .port_data_valid     (port_data_valid),
    .port_data           (port_data),
    .port_idle           (port_idle),
    .readout_enable      (readout_enable),
    .reader_error        (reader_error)
  );

  sram_cdc_pulse u_done (
    .src_clk   (clk_sram),
    .src_rst   (link_rst_sram),
    .src_pulse (done_at_sram),
    .dst_clk   (clk_img),
    .dst_rst   (link_rst_img),
    .dst_pulse (fold_done)
  );

  sram_sum_fifo #(
    .WIDTH      (16),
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

endmodule
