// ===========================================================================
// das_lane.sv
// Delay-and-sum lane with linear interpolation
// ===========================================================================

module das_lane
  import wfd_pkg::*;
(
  input  logic                                  clk_img,
  input  logic                                  rst_img,
  input  logic                                  rst_settings,

  input  commit_word_t                          commit_word,
  input  commit_control_t                       commit_control,
  output logic [GEN_W-1:0]                      active_generation,

  input  logic                                  pass_start,
  input  logic [GEN_W-1:0]                      pass_generation,
  input  logic                                  pass_cut,

  input  logic                                  pd_valid,
  input  logic [COL_W-1:0]                      pd_column,
  input  logic [ROW_W-1:0]                      pd_row,
  input  logic                                  pd_last,
  input  logic [NUM_CHANNELS-1:0][DELAY_W-1:0]  pd_rx_delay,
  input  logic [DELAY_W-1:0]                    pd_tx_delay,

  output logic [NUM_CHANNELS-1:0][10:0]         read_index,
  input  logic [NUM_CHANNELS-1:0][31:0]         read_pair,

  output logic                                  das_valid,
  output logic [COL_W-1:0]                      das_column,
  output logic [ROW_W-1:0]                      das_row,
  output logic                                  das_last,
  output logic signed [PSUM_W-1:0]              das_sum
);

  localparam int LATENCY = 16;
  localparam int HALF    = NUM_CHANNELS / 2;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------
  logic signed [15:0]       pending_t0;
  logic [11:0]              pending_start_delay;
  logic [11:0]              pending_record_length;
  logic signed [POS_W-1:0]  pending_base;
  logic signed [13:0]       pending_last;
  logic                     pending_valid;
  logic [GEN_W-1:0]         pending_generation;
  logic                     switch_settings;
  logic signed [POS_W-1:0]  position_base;
  logic signed [13:0]       last_index;

  always_ff @(posedge clk_img) begin
    if (commit_word.valid) begin
      if (commit_word.address == REG_T0)          pending_t0            <= commit_word.data[15:0];
      if (commit_word.address == REG_START_DELAY) pending_start_delay   <= commit_word.data[11:0];
      if (commit_word.address == REG_RECORD_LEN)  pending_record_length <= commit_word.data[11:0];
    end
    pending_base <= POS_W'(pending_t0) - $signed({2'b00, pending_start_delay, 4'b0000});
    pending_last <= $signed({2'b00, pending_record_length}) - 14'sd2;
  end

  // The switch is registered, so the settings change one cycle after
  // pass_start. They are first used two cycles after a pixel enters. Only
  // the power-up reset clears them, so they outlast a reset of img.
  always_ff @(posedge clk_img) begin
    if (rst_settings) begin
      pending_valid      <= 1'b0;
      pending_generation <= '0;
      active_generation  <= '0;
      switch_settings    <= 1'b0;
      position_base      <= '0;
      last_index         <= 14'sd2046;
    end else begin
      if (commit_control.apply_strobe) begin
        pending_valid      <= 1'b1;
        pending_generation <= commit_control.generation;
      end
      if (commit_control.abort_strobe) pending_valid <= 1'b0;

      switch_settings <= !rst_img && pass_start && pending_valid &&
                         (pass_generation == pending_generation);
      if (switch_settings) begin
        pending_valid     <= 1'b0;
        active_generation <= pending_generation;
        position_base     <= pending_base;
        last_index        <= pending_last;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pixel tags
  // -------------------------------------------------------------------------
  logic [LATENCY-1:0]       valid_pipe;
  logic [LATENCY-1:0]       last_pipe;
  logic [COL_W-1:0]         column_pipe [LATENCY];
  logic [ROW_W-1:0]         row_pipe    [LATENCY];
  logic                     cut_local;

  // Pixels of a cut pass may read their samples after the next record has
  // begun to overwrite the buffer, so every one still in the lane is dropped
  // and adds nothing to the accumulator.
  (* keep *) always_ff @(posedge clk_img) cut_local <= pass_cut;

  always_ff @(posedge clk_img) begin
    if (rst_img) valid_pipe <= '0;
    else         valid_pipe <= {valid_pipe[LATENCY-2:0], pd_valid} & {LATENCY{!cut_local}};
    last_pipe      <= {last_pipe[LATENCY-2:0], pd_last};
    column_pipe[0] <= pd_column;
    row_pipe[0]    <= pd_row;
    for (int k = 1; k < LATENCY; k++) begin
      column_pipe[k] <= column_pipe[k-1];
      row_pipe[k]    <= row_pipe[k-1];
    end
  end

  // -------------------------------------------------------------------------
  // Left and right slices
  // -------------------------------------------------------------------------
  // pd_tx_delay arrives one cycle after the pixel's receive delays, so it
  // goes to the group registers of the slices without a register here.
  logic signed [20:0] left_sum;
  logic signed [20:0] right_sum;

  das_side u_left (
    .clk            (clk_img),
    .transmit_delay (pd_tx_delay),
    .position_base  (position_base),
    .receive_delay  (pd_rx_delay[HALF-1:0]),
    .last_index     (last_index),
    .read_index     (read_index[HALF-1:0]),
    .read_pair      (read_pair[HALF-1:0]),
    .side_sum       (left_sum)
  );

  das_side u_right (
    .clk            (clk_img),
    .transmit_delay (pd_tx_delay),
    .position_base  (position_base),
    .receive_delay  (pd_rx_delay[NUM_CHANNELS-1:HALF]),
    .last_index     (last_index),
    .read_index     (read_index[NUM_CHANNELS-1:HALF]),
    .read_pair      (read_pair[NUM_CHANNELS-1:HALF]),
    .side_sum       (right_sum)
  );

  // -------------------------------------------------------------------------
  // Gather in the middle
  // -------------------------------------------------------------------------
  // The side sums cross half the die, so each gets two registers on the way.
  logic signed [20:0] left_q;
  logic signed [20:0] left_q2;
  logic signed [20:0] right_q;
  logic signed [20:0] right_q2;

  always_ff @(posedge clk_img) begin
    left_q   <= left_sum;
    left_q2  <= left_q;
    right_q  <= right_sum;
    right_q2 <= right_q;
    das_sum  <= PSUM_W'(left_q2) + PSUM_W'(right_q2);
  end

  assign das_valid  = valid_pipe[LATENCY-1];
  assign das_last   = last_pipe[LATENCY-1] && valid_pipe[LATENCY-1];
  assign das_column = column_pipe[LATENCY-1];
  assign das_row    = row_pipe[LATENCY-1];

endmodule
