// ===========================================================================
// tb_pass_control.sv
// Pass order, cuts, handoffs and frame flags
// ===========================================================================

module tb_pass_control;
  import wfd_pkg::*;

  // Record n opens at 200 n + 100 and completes 50 cycles later. Frames 10
  // to 15 have 32 records each, frame 16 loses its last 11 records, frame 13
  // is a snapshot frame, and img is reset during frame 15. The pass of
  // record 70 issues long enough to be cut by the record two later. The
  // envelope takes frame 11 late and reads frame 12 until the first record
  // of frame 14 is complete, so only the first pass of frame 14 waits.
  localparam int RECORDS       = 245;
  localparam int PERIOD        = 200;
  localparam int RESET_CYCLE   = 200 * 170 + 100 + 120;
  localparam int SRAM_CYCLE    = 200 * 220 + 100;
  localparam int ENV_RELEASE   = 13280;
  localparam int SLOW_RECORD   = 131;
  localparam int LONG_READ     = 6600;
  localparam int LONG_PASS     = 400;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = -1;

  int errors      = 0;
  int passes      = 0;
  int cuts        = 0;
  int env_accepts = 0;
  int closes      = 0;

  always #5 clk = !clk;
  always @(posedge clk) if (!rst || cycle >= 0) cycle <= cycle + 1;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------
  logic                record_open        = 1'b0;
  logic                record_open_buffer = 1'b0;
  logic                record_done        = 1'b0;
  record_tag_t         record_tag         = '0;
  logic                read_buffer;
  logic                pass_start;
  logic [4:0]          pass_element;
  logic [GEN_W-1:0]    pass_generation;
  logic                issue_hold;
  logic                issue_hold_q       = 1'b0;
  logic                pass_busy          = 1'b0;
  logic                pass_open;
  logic                pass_region;
  logic                pass_first;
  logic                pass_close;
  logic                pass_drained       = 1'b0;
  logic                sram_reset_seen    = 1'b0;
  logic                env_start_valid;
  logic                env_start_ready;
  logic                read_busy;
  logic                read_region        = 1'b0;
  logic [FRAME_W-1:0]  env_frame;
  logic [GEN_W-1:0]    env_generation;
  frame_flags_t        env_flags;
  logic                env_region;
  logic                frame_closed;
  frame_flags_t        frame_closed_flags;
  logic [31:0]         pass_cut_count;

  logic        copy_start;
  logic [4:0]  copy_firing;
  logic        copy_abort;
  logic        copy_done;
  logic [39:0] copy_delay = '0;
  int          copies     = 0;

  pass_control dut (
    .clk_img            (clk),
    .rst_img            (rst),
    .record_open        (record_open),
    .record_open_buffer (record_open_buffer),
    .record_done        (record_done),
    .record_tag         (record_tag),
    .read_buffer        (read_buffer),
    .pass_start         (pass_start),
    .pass_element       (pass_element),
    .pass_generation    (pass_generation),
    .issue_hold         (issue_hold),
    .pass_busy          (pass_busy),
    .pass_open          (pass_open),
    .pass_region        (pass_region),
    .pass_first         (pass_first),
    .pass_close         (pass_close),
    .pass_drained       (pass_drained),
    .sram_reset_seen    (sram_reset_seen),
    .env_start_valid    (env_start_valid),
    .env_start_ready    (env_start_ready),
    .read_busy          (read_busy),
    .read_region        (read_region),
    .env_frame          (env_frame),
    .env_generation     (env_generation),
    .env_flags          (env_flags),
    .env_region         (env_region),
    .region_stale       (),
    .frame_closed       (frame_closed),
    .frame_closed_flags (frame_closed_flags),
    .frame_closed_number     (),
    .frame_closed_generation (),
    .pass_cut_count     (pass_cut_count),
    .copy_start         (copy_start),
    .copy_firing        (copy_firing),
    .copy_abort         (copy_abort),
    .copy_done          (copy_done)
  );

  // Snapshot copies finish 40 cycles after they start

  always @(posedge clk) begin
    copy_delay <= rst ? '0 : {copy_delay[38:0], copy_start};
    if (copy_start) copies++;
  end

  assign copy_done = copy_delay[39];

  // -------------------------------------------------------------------------
  // Records
  // -------------------------------------------------------------------------
  function automatic record_tag_t tag_of(input int n);
    record_tag_t tag;
    tag            = '0;
    if (n < 192) begin
      tag.frame  = 32'(10 + n / 32);
      tag.firing = 5'(n % 32);
    end else if (n < 213) begin
      tag.frame  = 32'd16;
      tag.firing = 5'(n - 192);
    end else begin
      tag.frame  = 32'd17;
      tag.firing = 5'(n - 213);
    end
    tag.element    = 5'((n * 7) % 32);
    tag.generation = GEN_W'(n / 50);
    tag.snapshot   = tag.frame == 32'd13;
    tag.flags      = (n == 37) ? 16'h0201 : 16'h0000;
    tag.buffer     = 1'(n % 2);
    return tag;
  endfunction

  always @(posedge clk) begin
    record_open     <= 1'b0;
    record_done     <= 1'b0;
    sram_reset_seen <= cycle == SRAM_CYCLE;
    if (cycle >= 100 && (cycle - 100) % PERIOD == 0 && (cycle - 100) / PERIOD < RECORDS) begin
      record_open        <= 1'b1;
      record_open_buffer <= 1'((cycle - 100) / PERIOD % 2);
    end
    if (cycle >= 150 && (cycle - 150) % PERIOD == 0 && (cycle - 150) / PERIOD < RECORDS) begin
      record_done <= 1'b1;
      record_tag  <= tag_of((cycle - 150) / PERIOD);
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (cycle == RESET_CYCLE);
    if (pass_cut_count != 32'd3) begin
      $display("pass_cut_count %0d before reset, want 3", pass_cut_count);
      errors++;
    end
    rst <= 1'b1;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    wait (cycle == PERIOD * RECORDS + 2000);
    finish_check();
  end

  // -------------------------------------------------------------------------
  // Delay generator, accumulator and envelope models
  // -------------------------------------------------------------------------
  int busy_left  = 0;
  int drain_left = 0;
  int env_left   = 0;
  int current    = -1;
  int read_end   = 0;
  int region_wait = 0;

  assign env_start_ready = (env_left == 0) && (cycle >= ENV_RELEASE || env_accepts == 0);
  assign read_busy       = env_left != 0;

  // The delay generator issues only while issue_hold is low, and a held pass
  // stays busy until the next pass_start ends it.
  always @(posedge clk) begin
    pass_busy    <= (busy_left > 1) || (busy_left > 0 && issue_hold);
    pass_drained <= drain_left == 1;
    if (busy_left > 0 && !issue_hold) busy_left <= busy_left - 1;
    if (drain_left > 0)               drain_left <= drain_left - 1;
    if (env_left > 0)                 env_left   <= env_left - 1;
    if (env_left == 1)                read_end   <= cycle;
    if (pass_start) begin
      busy_left <= (pass_element == 5'd10 && pass_generation == 8'd1) ? LONG_PASS : 60;
      pass_busy <= 1'b1;
    end
    if (pass_close) drain_left <= (current == SLOW_RECORD) ? 700 : 10;
    if (env_start_valid && env_start_ready) begin
      env_left    <= (env_frame == 32'd12) ? LONG_READ : 100;
      read_region <= env_region;
    end
    if (rst) begin
      busy_left  <= 0;
      drain_left <= 0;
      pass_busy  <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Expected outcome
  // -------------------------------------------------------------------------
  int expected_passes [$];
  int first_passes    [$] = '{0, 32, 64, 128, 160, 171, 192, 213};
  int handoff_frames  [$] = '{10, 11, 12, 14, 15, 16, 17};
  int handoff_flags   [$] = '{'h0000, 'h0201, 'h0004, 'h0004, 'h0020, 'h0020, 'h0008};
  int closed_frames   [$] = '{10, 11, 12, 13, 14, 15, 16, 17};
  int closed_flags    [$] = '{'h0000, 'h0201, 'h0004, 'h0040, 'h0004, 'h0020, 'h0020, 'h0008};

  initial begin
    for (int n = 0; n < RECORDS; n++) begin
      if (n >= 96 && n < 128) continue;
      if (n == 132 || n == 133) continue;
      expected_passes.push_back(n);
    end
  end

  always @(posedge clk) begin
    if (!rst && pass_start) begin
      int n;
      record_tag_t tag;
      while (expected_passes.size() > 0 && expected_passes[0] < 171 && cycle > RESET_CYCLE)
        void'(expected_passes.pop_front());
      n   = expected_passes.size() > 0 ? expected_passes.pop_front() : -1;
      tag = tag_of(n < 0 ? 0 : n);
      current = n;
      if (n < 0 || pass_element !== tag.element || pass_generation !== tag.generation ||
          read_buffer !== tag.buffer || pass_region !== tag.frame[0] || !pass_open ||
          pass_first !== (first_passes.size() > 0 && first_passes[0] == n)) begin
        $display("cycle %0d pass for record %0d: element %0d generation %0d buffer %0d region %0d first %0d open %0d",
                 cycle, n, pass_element, pass_generation, read_buffer, pass_region, pass_first, pass_open);
        errors++;
      end
      if (first_passes.size() > 0 && first_passes[0] == n) void'(first_passes.pop_front());
      if (pass_first && ((read_busy && read_region == pass_region) ||
                         (env_start_valid && env_region == pass_region))) begin
        $display("cycle %0d first pass of record %0d opens region %0d while it is still to be read",
                 cycle, n, pass_region);
        errors++;
      end
      if (n == 128) region_wait = cycle;
      passes++;
    end
    issue_hold_q <= issue_hold;
    if (!rst && issue_hold && !issue_hold_q) cuts++;
    if (!rst && pass_start && issue_hold) begin
      $display("cycle %0d pass_start while issue is held", cycle);
      errors++;
    end
    if (!rst && env_start_valid && env_start_ready) begin
      if (handoff_frames.size() == 0 || env_frame != 32'(handoff_frames[0]) ||
          env_flags != 16'(handoff_flags[0]) || env_region !== env_frame[0]) begin
        $display("cycle %0d handoff of frame %0d flags %04h region %0d", cycle, env_frame, env_flags, env_region);
        errors++;
      end
      if (handoff_frames.size() > 0) begin
        void'(handoff_frames.pop_front());
        void'(handoff_flags.pop_front());
      end
      env_accepts++;
    end
    if (!rst && frame_closed) begin
      if (closed_frames.size() == 0 || frame_closed_flags != 16'(closed_flags[0])) begin
        $display("cycle %0d frame closed with flags %04h", cycle, frame_closed_flags);
        errors++;
      end
      if (closed_frames.size() > 0) begin
        void'(closed_frames.pop_front());
        void'(closed_flags.pop_front());
      end
      closes++;
    end
  end

  task automatic finish_check();
    if (region_wait <= 128 * PERIOD + 150) begin
      $display("FAIL tb_pass_control: the first pass of frame 14 did not wait for its region");
      errors++;
    end
    if (copies != 32) begin
      $display("FAIL tb_pass_control: %0d snapshot copies, expected 32", copies);
      errors++;
    end
    if (expected_passes.size() != 0 || handoff_frames.size() != 0 || closed_frames.size() != 0 ||
        cuts != 1 || pass_cut_count != 32'd0) begin
      $display("FAIL tb_pass_control: %0d passes left, %0d handoffs left, %0d closes left, %0d cuts, count %0d",
               expected_passes.size(), handoff_frames.size(), closed_frames.size(), cuts, pass_cut_count);
      errors++;
    end
    if (errors != 0) $fatal(1, "FAIL tb_pass_control: %0d errors", errors);
    $display("PASS tb_pass_control: %0d passes, %0d handoffs, %0d frames closed", passes, env_accepts, closes);
    $finish;
  endtask

endmodule
