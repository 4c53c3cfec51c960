// ===========================================================================
// tb_chain.sv
// Envelope and gates together against the model
// ===========================================================================

`timescale 1ns/1ps

module tb_chain;

  import wfd_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("[%0t] FAIL %s", $time, what);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Clock, reset and devices
  // -------------------------------------------------------------------------
  logic clk_img = 1'b0;
  logic rst_img = 1'b1;

  always #5 clk_img = ~clk_img;

  commit_word_t          commit_word;
  commit_control_t       commit_control;
  logic [1:0][GEN_W-1:0] active_generation;

  logic                  env_start_valid = 1'b0;
  logic                  env_start_ready;
  logic [FRAME_W-1:0]    env_frame       = '0;
  logic [GEN_W-1:0]      env_generation  = '0;
  logic                  envelope_start_valid;
  logic                  envelope_start_ready;
  logic                  read_start;
  logic                  read_region;

  logic                  frame_valid  = 1'b0;
  logic                  frame_ready;
  logic [ACC_W-1:0]      frame_sum    = '0;
  logic [COL_W-1:0]      frame_column = '0;
  logic [ROW_W-1:0]      frame_row    = '0;
  logic                  frame_last   = 1'b0;

  logic                  amp_valid;
  logic [COL_W-1:0]      amp_column;
  logic [ROW_W-1:0]      amp_row;
  logic                  amp_column_last;
  logic                  amp_last;
  logic [AMP_W-1:0]      amp_value;
  logic                  envelope_valid;
  logic                  envelope_ready;
  logic [17:0]           envelope_data;
  logic                  image_valid;
  logic                  image_ready = 1'b0;
  logic [17:0]           image_data;

  initial begin
    commit_word    = '0;
    commit_control = '0;
  end

  envelope u_envelope (
    .clk_img           (clk_img),
    .rst_img           (rst_img),
    .rst_settings      (rst_img),
    .commit_word       (commit_word),
    .commit_control    (commit_control),
    .active_generation (active_generation[0]),
    .env_start_valid   (envelope_start_valid),
    .env_start_ready   (envelope_start_ready),
    .env_frame         (env_frame),
    .env_generation    (env_generation),
    .env_flags         (16'h0000),
    .env_region        (env_frame[0]),
    .read_start        (read_start),
    .read_region       (read_region),
    .read_busy         (),
    .frame_valid       (frame_valid),
    .frame_ready       (frame_ready),
    .frame_sum         (frame_sum),
    .frame_column      (frame_column),
    .frame_row         (frame_row),
    .frame_last        (frame_last),
    .frame_damaged     (1'b0),
    .damage_mark       (),
    .damage_frame      (),
    .amp_valid         (amp_valid),
    .amp_column        (amp_column),
    .amp_row           (amp_row),
    .amp_column_last   (amp_column_last),
    .amp_last          (amp_last),
    .amp_value         (amp_value),
    .amp_room          (1'b1),
    .image_valid       (envelope_valid),
    .image_ready       (envelope_ready),
    .image_data        (envelope_data)
  );

  gates u_gates (
    .clk_img              (clk_img),
    .rst_img              (rst_img),
    .rst_settings         (rst_img),
    .commit_word          (commit_word),
    .commit_control       (commit_control),
    .active_generation    (active_generation[1]),
    .start_hold           (1'b0),
    .env_start_valid      (env_start_valid),
    .env_start_ready      (env_start_ready),
    .env_generation       (env_generation),
    .envelope_start_valid (envelope_start_valid),
    .envelope_start_ready (envelope_start_ready),
    .amp_valid            (amp_valid),
    .amp_column           (amp_column),
    .amp_row              (amp_row),
    .amp_column_last      (amp_column_last),
    .amp_last             (amp_last),
    .amp_value            (amp_value),
    .envelope_valid       (envelope_valid),
    .envelope_ready       (envelope_ready),
    .envelope_data        (envelope_data),
    .readout_valid        (1'b0),
    .readout_ready        (),
    .readout_data         ('0),
    .readout_last         (1'b0),
    .image_valid          (image_valid),
    .image_ready          (image_ready),
    .image_data           (image_data)
  );

  // -------------------------------------------------------------------------
  // Frame reader model
  // -------------------------------------------------------------------------
  // The frame streams from the handshake of its start, with random gaps.
  typedef struct {
    int               columns;
    int               rows;
    logic [ACC_W-1:0] sums[];
  } frame_t;

  frame_t frames_queued[$];

  initial begin
    forever begin
      frame_t f;
      @(posedge clk_img);
      if (!(env_start_valid && env_start_ready)) continue;
      @(negedge clk_img);
      f = frames_queued.pop_front();
      for (int n = 0; n < f.columns * f.rows; n++) begin
        frame_valid  = 1'b0;
        while ($urandom_range(99) < 20) @(negedge clk_img);
        frame_valid  = 1'b1;
        frame_sum    = f.sums[n];
        frame_column = COL_W'(n / f.rows);
        frame_row    = ROW_W'(n % f.rows);
        frame_last   = n == f.columns * f.rows - 1;
        do @(posedge clk_img); while (!frame_ready);
        @(negedge clk_img);
      end
      frame_valid = 1'b0;
      frame_last  = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Output checker
  // -------------------------------------------------------------------------
  logic [17:0] expected[$];
  int          received   = 0;
  int          mismatches = 0;

  always @(negedge clk_img) image_ready = $urandom_range(99) < 60;

  always @(posedge clk_img) begin
    logic [17:0] want;
    if (!rst_img && image_valid && image_ready) begin
      received++;
      want = expected.size() > 0 ? expected.pop_front() : 18'h3FFFF;
      if (image_data !== want) begin
        mismatches++;
        if (mismatches < 10)
          $display("[%0t] word %0d: 0x%05h, 0x%05h expected", $time, received, image_data, want);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Vector playback
  // -------------------------------------------------------------------------
  int fd;

  function automatic logic [63:0] next_value();
    logic [63:0] value;
    if ($fscanf(fd, "%h", value) != 1) $fatal(1, "vectors: file ends early");
    return value;
  endfunction

  task automatic commit(input logic [GEN_W-1:0] generation, input int count);
    @(negedge clk_img);
    commit_control.begin_strobe = 1'b1;
    commit_control.generation   = generation;
    @(negedge clk_img);
    commit_control.begin_strobe = 1'b0;
    for (int i = 0; i < count; i++) begin
      commit_word.valid   = 1'b1;
      commit_word.address = 16'(next_value());
      commit_word.data    = 32'(next_value());
      @(negedge clk_img);
    end
    commit_word = '0;
    commit_control.end_strobe = 1'b1;
    @(negedge clk_img);
    commit_control.end_strobe   = 1'b0;
    commit_control.apply_strobe = 1'b1;
    @(negedge clk_img);
    commit_control.apply_strobe = 1'b0;
  endtask

  task automatic frame(input logic [GEN_W-1:0] generation, input int number, input int columns,
                       input int rows);
    frame_t f;
    f.columns = columns;
    f.rows    = rows;
    f.sums    = new[columns * rows];
    foreach (f.sums[n]) f.sums[n] = ACC_W'(next_value());

    expected.push_back({2'b10, 16'(number >> 16)});
    expected.push_back({2'b10, 16'(number)});
    expected.push_back({2'b10, 8'h00, generation});
    expected.push_back({2'b10, 16'h0000});
    for (int n = 0; n < columns * rows; n++)
      expected.push_back({1'b0, (n % rows) == rows - 1, 16'(next_value())});
    for (int i = 0; i < columns * 4; i++) begin
      logic [31:0] result;
      result = 32'(next_value());
      expected.push_back({2'b11, result[31:16]});
      expected.push_back({2'b11, result[15:0]});
    end

    frames_queued.push_back(f);
    @(negedge clk_img);
    env_start_valid = 1'b1;
    env_frame       = FRAME_W'(number);
    env_generation  = generation;
    do @(posedge clk_img); while (!(env_start_valid && env_start_ready));
    @(negedge clk_img);
    env_start_valid = 1'b0;
    @(negedge clk_img);
    check(active_generation[0] == active_generation[1],
          $sformatf("envelope generation %0d, gates %0d", active_generation[0],
                    active_generation[1]));
  endtask

  initial begin
    string            path;
    int               kind;
    int               frames_done = 0;
    int               waited      = 0;
    logic [GEN_W-1:0] generation;
    int               number;
    int               columns;
    int               rows;
    int               count;

    if (!$value$plusargs("vectors=%s", path)) path = "chain.txt";
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "vectors: %s not found", path);

    repeat (10) @(negedge clk_img);
    rst_img = 1'b0;

    forever begin
      kind = int'(next_value());
      if (kind == 0) break;
      if (kind == 1) begin
        generation = GEN_W'(next_value());
        count      = int'(next_value());
        commit(generation, count);
      end else begin
        generation = GEN_W'(next_value());
        number     = int'(next_value());
        columns    = int'(next_value());
        rows       = int'(next_value());
        frame(generation, number, columns, rows);
        frames_done++;
      end
    end

    while (expected.size() > 0 && waited < 1_000_000) begin
      @(negedge clk_img);
      waited++;
    end
    repeat (50) @(negedge clk_img);
    check(expected.size() == 0 && mismatches == 0,
          $sformatf("%0d words, %0d mismatches, %0d missing", received, mismatches, expected.size()));

    $display("%0d checks passed, %0d failed, %0d frames, %0d words", passed, failed, frames_done,
             received);
    if (failed == 0) $display("PASS tb_chain");
    else             $display("FAIL tb_chain");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_chain: timed out");
    $finish;
  end

endmodule
