// ===========================================================================
// sram_pixel_input.sv
// Lane pixels to per-bank rows, markers and credits
// ===========================================================================

module sram_pixel_input
  import wfd_pkg::*;
#(
  parameter int ISSUE_LATENCY = 40,
  parameter int ROW_ADDR_W    = 9
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_settings,
  input  logic                        link_rst,

  // lanes
  input  logic [1:0]                  das_valid,
  input  logic [1:0][COL_W-1:0]       das_column,
  input  logic [1:0][ROW_W-1:0]       das_row,
  input  logic [1:0][PSUM_W-1:0]      das_sum,
  output logic [1:0]                  issue_enable,

  // passes
  input  logic                        pass_open,
  input  logic                        pass_region,
  input  logic                        pass_first,
  input  logic [GEN_W-1:0]            pass_generation,
  input  logic                        pass_close,
  output logic                        pass_drained,
  input  logic                        bank_drained,

  // settings
  input  commit_control_t             commit_control,
  input  commit_word_t                commit_word,
  output logic [GEN_W-1:0]            active_generation,

  // rows, one FIFO per bank
  output logic [2:0]                  row_valid,
  output logic [2:0][71:0]            row_data,
  input  logic [2:0]                  row_ready,
  input  logic [2:0][ROW_ADDR_W:0]    row_free,

  output logic                        input_error
);

  // Pixel rows and the END marker leave ADDRESS_STAGES cycles after the lane
  // or the close, so the marker always follows the pass's last pixel. The
  // row register adds one more cycle to both.
  localparam int ADDRESS_STAGES = 8;

  // Rows that may still arrive after issue_enable falls: every pixel the
  // lanes issued before they saw it, the address pipeline, the row register,
  // the register on issue_enable itself and two marker rows.
  localparam int CREDIT_ROWS = ISSUE_LATENCY + ADDRESS_STAGES + 1 + 1 + 2;

  // -------------------------------------------------------------------------
  // Rows per column, switched at the first pass of a new generation
  // -------------------------------------------------------------------------
  logic [GEN_W-1:0] capture_generation;
  logic [ROW_W-1:0] pending_rows;
  logic [ROW_W-1:0] applied_rows;
  logic [GEN_W-1:0] applied_generation;
  logic             applied_valid;
  logic [ROW_W-1:0] rows;
  logic             unused_commit;

  assign unused_commit = &{1'b0, commit_control.end_strobe, commit_control.abort_strobe,
                           commit_control.first_frame, commit_word.data[31:ROW_W]};

  // Settings and generations are cleared only at power-up, so imaging
  // resumes with them after a reset of img.
  always_ff @(posedge clk) begin
    if (rst_settings) begin
      rows              <= ROW_W'(MAX_ROWS);
      active_generation <= '0;
      applied_valid     <= 1'b0;
    end else begin
      if (commit_control.begin_strobe) begin
        capture_generation <= commit_control.generation;
        pending_rows       <= rows;
      end
      if (commit_word.valid && commit_word.address == REG_ROWS)
        pending_rows <= commit_word.data[ROW_W-1:0];
      if (commit_control.apply_strobe && commit_control.generation == capture_generation) begin
        applied_rows       <= pending_rows;
        applied_generation <= commit_control.generation;
        applied_valid      <= 1'b1;
      end

      if (!rst && pass_open && applied_valid && pass_generation == applied_generation) begin
        rows              <= applied_rows;
        active_generation <= applied_generation;
        applied_valid     <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pixel number, bank and word
  // -------------------------------------------------------------------------
  // n = c * ROWS + r, bank n mod 3, word n div 3. For n below 2^15,
  // n div 3 = (n * 0x5556) >> 16 exactly. Both products are shift-and-add
  // trees so that they take no multiplier blocks.
  logic [1:0]                 valid_1, valid_2, valid_3, valid_4, valid_5, valid_6, valid_7;
  logic [1:0][COL_W-1:0]      column_1;
  logic [1:0][ROW_W-1:0]      row_1, row_2, row_3;
  logic [1:0][PSUM_W-1:0]     sum_1, sum_2, sum_3, sum_4, sum_5, sum_6, sum_7;
  logic [1:0][3:0][14:0]      partial_2;
  logic [1:0][14:0]           product_3;
  logic [1:0][14:0]           pixel_4, pixel_5, pixel_6;
  logic [1:0][3:0][30:0]      third_5;
  logic [1:0][14:0]           quotient_6;
  logic [1:0][1:0]            bank_7;
  logic [1:0][12:0]           word_7;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= '0;
      valid_2 <= '0;
      valid_3 <= '0;
      valid_4 <= '0;
      valid_5 <= '0;
      valid_6 <= '0;
      valid_7 <= '0;
    end else begin
      valid_1 <= das_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      // Lane register
      column_1[lane] <= das_column[lane];
      row_1[lane]    <= das_row[lane];
      sum_1[lane]    <= das_sum[lane];

      // Column times rows, partial pairs
      for (int pair = 0; pair < 4; pair++) begin
        logic [7:0]  column;
        logic [14:0] low, high;
        column = 8'(column_1[lane]);
        low  = column[2*pair]     ? (15'(rows) << (2*pair))     : 15'd0;
        high = column[2*pair + 1] ? (15'(rows) << (2*pair + 1)) : 15'd0;
        partial_2[lane][pair] <= low + high;
      end
      row_2[lane] <= row_1[lane];
      sum_2[lane] <= sum_1[lane];

      product_3[lane] <= (partial_2[lane][0] + partial_2[lane][1]) +
                         (partial_2[lane][2] + partial_2[lane][3]);
      row_3[lane]     <= row_2[lane];
      sum_3[lane]     <= sum_2[lane];

      pixel_4[lane] <= product_3[lane] + 15'(row_3[lane]);
      sum_4[lane]   <= sum_3[lane];

      // Times 0x5556, four pairs of shifted copies
      third_5[lane][0] <= (31'(pixel_4[lane]) << 1)  + (31'(pixel_4[lane]) << 2);
      third_5[lane][1] <= (31'(pixel_4[lane]) << 4)  + (31'(pixel_4[lane]) << 6);
      third_5[lane][2] <= (31'(pixel_4[lane]) << 8)  + (31'(pixel_4[lane]) << 10);
      third_5[lane][3] <= (31'(pixel_4[lane]) << 12) + (31'(pixel_4[lane]) << 14);
      pixel_5[lane]    <= pixel_4[lane];
      sum_5[lane]      <= sum_4[lane];

      begin
        logic [30:0] total;
        total = (third_5[lane][0] + third_5[lane][1]) + (third_5[lane][2] + third_5[lane][3]);
        quotient_6[lane] <= 15'(total >> 16);
      end
      pixel_6[lane] <= pixel_5[lane];
      sum_6[lane]   <= sum_5[lane];

      bank_7[lane] <= 2'(pixel_6[lane] - quotient_6[lane] - (quotient_6[lane] << 1));
      word_7[lane] <= quotient_6[lane][12:0];
      sum_7[lane]  <= sum_6[lane];
    end
  end

  // -------------------------------------------------------------------------
  // Pass markers
  // -------------------------------------------------------------------------
  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_OPEN,
    PASS_CLOSED
  } pass_state_t;

  pass_state_t                 pass_state;
  logic                        open_pending;
  logic                        end_pending;
  logic                        marker_region;
  logic                        marker_first;
  logic [ADDRESS_STAGES-1:0]   close_delay;
  logic                        link_was_reset;
  logic                        overflow;
  logic                        pixel_rows;
  logic                        write_open;
  logic                        write_end;

  // Markers need room in all three FIFOs. The free counts lag by a cycle,
  // the row register adds one and the room flag is registered too, so four
  // free words are asked for.
  logic room;

  always_ff @(posedge clk) begin
    room <= 1'b1;
    for (int b = 0; b < 3; b++)
      if (row_free[b] < (ROW_ADDR_W + 1)'(4)) room <= 1'b0;
  end

  assign pixel_rows = |valid_7;
  assign write_open = !link_rst && open_pending && room;
  assign write_end  = !link_rst && end_pending && !open_pending && !pixel_rows && room;

  always_ff @(posedge clk) begin
    pass_drained <= 1'b0;
    if (rst) begin
      pass_state         <= PASS_IDLE;
      open_pending       <= 1'b0;
      end_pending        <= 1'b0;
      close_delay        <= '0;
      link_was_reset     <= 1'b0;
      input_error        <= 1'b0;
    end else begin
      close_delay <= {close_delay[ADDRESS_STAGES-2:0], pass_close};

      if (pass_open) begin
        if (pass_state != PASS_IDLE) input_error <= 1'b1;
        pass_state    <= PASS_OPEN;
        open_pending  <= 1'b1;
        marker_region <= pass_region;
        marker_first  <= pass_first;
      end

      if (close_delay[ADDRESS_STAGES-1]) begin
        if (pass_state != PASS_OPEN) input_error <= 1'b1;
        end_pending <= 1'b1;
      end

      if (write_open) open_pending <= 1'b0;
      if (write_end) begin
        end_pending <= 1'b0;
        pass_state  <= PASS_CLOSED;
      end

      if (bank_drained && !link_rst) begin
        if (pass_state == PASS_CLOSED) begin
          pass_state   <= PASS_IDLE;
          pass_drained <= 1'b1;
        end else begin
          input_error <= 1'b1;
        end
      end

      // The FIFOs and the bank state are lost in a link reset. An open pass
      // is opened again, and a pass that closed before or during the reset
      // is reported drained once the link is back. Its frame is flagged by
      // the sram reset that caused the link reset.
      if (link_rst) begin
        link_was_reset <= 1'b1;
        end_pending    <= 1'b0;
        if (end_pending || close_delay[ADDRESS_STAGES-1])
          pass_state <= PASS_CLOSED;
        else if (pass_state == PASS_OPEN)
          open_pending <= 1'b1;
      end else if (link_was_reset) begin
        link_was_reset <= 1'b0;
        if (pass_state == PASS_CLOSED) begin
          pass_state   <= PASS_IDLE;
          open_pending <= 1'b0;
          pass_drained <= 1'b1;
        end
      end

      if (overflow) input_error <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Rows
  // -------------------------------------------------------------------------
  // A row holds up to one pixel per lane: bit 35 of a slot marks a pixel,
  // bits 34:22 its word and bits 21:0 its partial sum. A row with neither
  // slot marked is a marker: bit 34 END, bit 33 region, bit 32 first firing.
  //
  // The bank reads the rest of a slot only when its bit 35 is set, and the
  // rest of slot 0 of a marker only at bits 34:32, so every other bit takes
  // the lane's word and sum as they are. Only the marks and the marker
  // fields then wait on the link reset and the markers.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      logic [71:0] data;
      logic        valid;
      data  = {1'b0, word_7[1], sum_7[1], 1'b0, word_7[0], sum_7[0]};
      valid = 1'b0;
      if (write_open) begin
        data[34:32] = {1'b0, marker_region, marker_first};
        valid       = 1'b1;
      end else if (write_end) begin
        data[34:32] = 3'b100;
        valid       = 1'b1;
      end else if (!link_rst && !open_pending) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (valid_7[lane] && bank_7[lane] == 2'(b)) begin
            data[36*lane + 35] = 1'b1;
            valid              = 1'b1;
          end
        end
      end
      row_data[b]  <= data;
      row_valid[b] <= valid && !rst;
    end
  end

  // -------------------------------------------------------------------------
  // Credits and overflow
  // -------------------------------------------------------------------------
  logic credit_ok;

  always_comb begin
    credit_ok = !link_rst;
    overflow  = 1'b0;
    for (int b = 0; b < 3; b++) begin
      if (row_free[b] < (ROW_ADDR_W + 1)'(CREDIT_ROWS)) credit_ok = 1'b0;
      if (row_valid[b] && !row_ready[b] && !link_rst)  overflow  = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) issue_enable <= '0;
    else     issue_enable <= {2{credit_ok}};
  end

endmodule
