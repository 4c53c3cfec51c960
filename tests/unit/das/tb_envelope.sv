// ===========================================================================
// tb_envelope.sv
// Envelope and correction against the reference amplitudes
// ===========================================================================

module tb_envelope;
  import wfd_pkg::*;

  `include "counts.svh"

  localparam int CURVE_WORDS = 161;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------
  commit_word_t        commit_word     = '0;
  commit_control_t     commit_control  = '0;
  logic [GEN_W-1:0]    active_generation;
  logic                env_start_valid = 1'b0;
  logic                env_start_ready;
  logic [FRAME_W-1:0]  env_frame       = '0;
  logic [GEN_W-1:0]    env_generation  = '0;
  frame_flags_t        env_flags       = '0;
  logic                env_region      = 1'b0;
  logic                read_start;
  logic                read_region;
  logic                frame_valid     = 1'b0;
  logic                frame_ready;
  logic [ACC_W-1:0]    frame_sum       = '0;
  logic [COL_W-1:0]    frame_column    = '0;
  logic [ROW_W-1:0]    frame_row       = '0;
  logic                frame_last      = 1'b0;
  logic                frame_damaged   = 1'b0;
  logic                damage_mark;
  logic [FRAME_W-1:0]  damage_frame;
  logic                amp_valid;
  logic [COL_W-1:0]    amp_column;
  logic [ROW_W-1:0]    amp_row;
  logic                amp_column_last;
  logic                amp_last;
  logic [AMP_W-1:0]    amp_value;
  logic                image_valid;
  logic                image_ready     = 1'b0;
  logic [17:0]         image_data;

  envelope dut (
    .clk_img           (clk),
    .rst_img           (rst),
    .rst_settings      (rst),
    .commit_word       (commit_word),
    .commit_control    (commit_control),
    .active_generation (active_generation),
    .env_start_valid   (env_start_valid),
    .env_start_ready   (env_start_ready),
    .env_frame         (env_frame),
    .env_generation    (env_generation),
    .env_flags         (env_flags),
    .env_region        (env_region),
    .read_start        (read_start),
    .read_region       (read_region),
    .read_busy         (),
    .frame_valid       (frame_valid),
    .frame_ready       (frame_ready),
    .frame_sum         (frame_sum),
    .frame_column      (frame_column),
    .frame_row         (frame_row),
    .frame_last        (frame_last),
    .frame_damaged     (frame_damaged),
    .damage_mark       (damage_mark),
    .damage_frame      (damage_frame),
    .amp_valid         (amp_valid),
    .amp_column        (amp_column),
    .amp_row           (amp_row),
    .amp_column_last   (amp_column_last),
    .amp_last          (amp_last),
    .amp_value         (amp_value),
    .amp_room          (1'b1),
    .image_valid       (image_valid),
    .image_ready       (image_ready),
    .image_data        (image_data)
  );

  // -------------------------------------------------------------------------
  // Scenario
  // -------------------------------------------------------------------------
  logic [8*16-1:0]  frames   [FRAME_COUNT];
  logic [35:0]      sums     [SUM_COUNT];
  logic [2*16-1:0]  commits  [3 * CURVE_WORDS];
  logic [19:0]      expected [OUTPUT_COUNT];

  initial begin
    $readmemh("frames.hex", frames);
    $readmemh("sums.hex", sums);
    $readmemh("commits.hex", commits);
    $readmemh("expected.hex", expected);
  end

  function automatic logic [15:0] frame_field(input int frame, input int index);
    return frames[frame][(7 - index) * 16 +: 16];
  endfunction

  task automatic commit(input int generation, input int first_line);
    commit_control.begin_strobe <= 1'b1;
    commit_control.generation   <= GEN_W'(generation);
    @(posedge clk);
    commit_control.begin_strobe <= 1'b0;
    for (int k = 0; k < CURVE_WORDS; k++) begin
      commit_word <= '{valid: 1'b1, address: commits[first_line + k][31:16],
                       data: {16'h0000, commits[first_line + k][15:0]}};
      @(posedge clk);
    end
    commit_word               <= '0;
    commit_control.end_strobe <= 1'b1;
    @(posedge clk);
    commit_control.end_strobe   <= 1'b0;
    commit_control.apply_strobe <= 1'b1;
    @(posedge clk);
    commit_control.apply_strobe <= 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Frame reader model and link pacing
  // -------------------------------------------------------------------------
  int  errors         = 0;
  int  starts         = 0;
  int  frame_index    = 0;
  int  sum_index      = 0;
  int  commit_line    = 0;
  int  column         = 0;
  int  row            = 0;
  int  commit_pending = 0;
  bit  streaming      = 0;
  bit  running        = 0;

  // Every other frame is read as zeros from a random pixel on, as after an
  // sram reset. The sums stay those of the vectors, which the mark ignores.
  int                  damage_from    = -1;
  logic [FRAME_W-1:0]  marks_expected [$];

  function automatic int frame_columns();
    return int'(frame_field(frame_index, 5));
  endfunction

  function automatic int frame_rows();
    return int'(frame_field(frame_index, 6));
  endfunction

  task automatic present_pixel();
    frame_valid  <= ($urandom % 5) != 0;
    frame_sum    <= sums[sum_index];
    frame_column <= COL_W'(column);
    frame_row    <= ROW_W'(row);
    frame_last   <= (column == frame_columns() - 1) && (row == frame_rows() - 1);
    frame_damaged <= damage_from >= 0 && column * frame_rows() + row >= damage_from;
  endtask

  always @(posedge clk) begin
    if (running && !streaming && !env_start_valid && commit_pending == 0) begin
      if (frame_index == FRAME_COUNT) begin
        running <= 0;
      end else begin
        env_start_valid <= 1'b1;
        env_frame       <= {frame_field(frame_index, 0), frame_field(frame_index, 1)};
        env_generation  <= frame_field(frame_index, 2)[GEN_W-1:0];
        env_flags       <= frame_field(frame_index, 3);
        env_region      <= frame_field(frame_index, 4)[0];
      end
    end

    if (env_start_valid && env_start_ready) begin
      env_start_valid <= 1'b0;
      streaming       <= 1;
      column           = 0;
      row              = 0;
      commit_pending   = int'(frame_field(frame_index, 7));
      damage_from      = -1;
      if (frame_index % 2 == 1) begin
        damage_from = int'($urandom % (frame_columns() * frame_rows()));
        marks_expected.push_back(env_frame);
      end
      present_pixel();
    end else if (streaming) begin
      if (frame_valid && frame_ready) begin
        sum_index++;
        if (frame_last) begin
          streaming   <= 0;
          frame_valid <= 1'b0;
          frame_last  <= 1'b0;
          frame_damaged <= 1'b0;
          frame_index++;
        end else begin
          row++;
          if (row == frame_rows()) begin
            row = 0;
            column++;
          end
          present_pixel();
        end
      end else if (!frame_valid) begin
        frame_valid <= ($urandom % 5) != 0;
      end
    end
  end

  // Settings commits run alongside the frame that requests them
  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    running = 1;
    forever begin
      @(posedge clk);
      if (commit_pending != 0) begin
        repeat (7) @(posedge clk);
        commit(commit_pending, commit_line);
        commit_line += CURVE_WORDS;
        commit_pending = 0;
      end
      if (!running && frame_index == FRAME_COUNT) begin
        repeat (300) @(posedge clk);
        finish_check();
      end
    end
  end

  // Long and short stalls of the link
  initial begin
    forever begin
      image_ready <= 1'b1;
      repeat ($urandom % 200) @(posedge clk);
      image_ready <= 1'b0;
      repeat ($urandom % 60) @(posedge clk);
      for (int k = 0; k < 100; k++) begin
        image_ready <= ($urandom % 3) != 0;
        @(posedge clk);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  int outputs    = 0;
  int amplitudes = 0;
  int marks      = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (frame_ready && !image_ready) begin
        $display("frame_ready high while image_ready is low");
        errors++;
      end
      if (read_start) starts++;
      if (damage_mark) begin
        if (marks_expected.size() == 0 || damage_frame !== marks_expected[0]) begin
          $display("damage mark for frame %0d, %0d expected next", damage_frame,
                   marks_expected.size() == 0 ? -1 : int'(marks_expected[0]));
          errors++;
        end else begin
          void'(marks_expected.pop_front());
          marks++;
        end
      end
      if (amp_valid) amplitudes++;
      if (image_valid && image_ready) begin
        if (outputs >= OUTPUT_COUNT) begin
          $display("extra output word %05h", image_data);
          errors++;
        end else if (image_data !== expected[outputs][17:0]) begin
          if (errors < 20)
            $display("word %0d: %05h want %05h", outputs, image_data, expected[outputs][17:0]);
          errors++;
        end
        outputs++;
      end
    end
  end

  task automatic finish_check();
    if (outputs != OUTPUT_COUNT || starts != FRAME_COUNT ||
        amplitudes != OUTPUT_COUNT - 4 * FRAME_COUNT || marks_expected.size() != 0) begin
      $display("FAIL tb_envelope: %0d of %0d words, %0d amplitudes, %0d read starts, %0d marks missing",
               outputs, OUTPUT_COUNT, amplitudes, starts, marks_expected.size());
      errors++;
    end
    if (errors != 0) $fatal(1, "FAIL tb_envelope: %0d errors", errors);
    $display("PASS tb_envelope: %0d words over %0d frames, %0d damage marks", outputs, FRAME_COUNT,
             marks);
    $finish;
  endtask

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_envelope: timeout");
  end

endmodule
