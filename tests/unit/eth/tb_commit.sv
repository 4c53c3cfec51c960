// ===========================================================================
// tb_commit.sv
// Commit sequence of the register bank across img resets
// ===========================================================================

`timescale 1ns/1ps

module tb_commit;

  import wfd_pkg::*;

  logic clk          = 1'b0;
  logic rst_power_up = 1'b1;
  logic rst_img      = 1'b1;

  always #5 clk = !clk;

  int failures = 0;
  int checks   = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t ns: %s", $time, what);
    end
  endtask

  // -------------------------------------------------------------------------
  // Register bank
  // -------------------------------------------------------------------------
  logic               rb_request    = 1'b0;
  logic               rb_write      = 1'b0;
  logic [15:0]        rb_address    = '0;
  logic [31:0]        rb_write_data = '0;
  logic               rb_answer;
  logic [31:0]        rb_read_data;
  logic [1:0]         rb_status;
  commit_word_t       commit_word;
  commit_control_t    commit_control;
  logic               geometry_busy = 1'b0;
  logic               target_request;
  logic [FRAME_W-1:0] target_frame;
  logic [GEN_W-1:0]   target_generation;
  logic               target_answer = 1'b0;
  logic [GEN_W-1:0]   active_generation = '0;

  /* verilator lint_off PINCONNECTEMPTY */
  reg_bank #(
    .NUM_STAGES (1)
  ) dut (
    .clk               (clk),
    .rst               (rst_power_up),
    .rst_img           (rst_img),
    .rb_request        (rb_request),
    .rb_write          (rb_write),
    .rb_address        (rb_address),
    .rb_write_data     (rb_write_data),
    .rb_answer         (rb_answer),
    .rb_read_data      (rb_read_data),
    .rb_status         (rb_status),
    .sram_in_reset     (1'b0),
    .adc_in_reset      ('0),
    .running           (1'b0),
    .sequencer_running (1'b0),
    .adc_ready         ('1),
    .adc_lost          ('0),
    .adc_training      ('0),
    .geometry_valid    (1'b1),
    .frame             ('0),
    .last_flags        ('0),
    .flagged_frames    ('0),
    .pass_cut_count    ('0),
    .peak_counts       ('0),
    .peak_sending      (1'b0),
    .snap_status       ('0),
    .adc_slips         ('0),
    .adc_losses        ('0),
    .adc_taps          ('0),
    .adc_spi_read_data ('0),
    .control_run       (),
    .peak_fold_flagged (),
    .frames_to_run     (),
    .peak_scan_start   (),
    .peak_send         (),
    .adc_retrain       (),
    .adc_spi_write     (),
    .adc_spi_data      (),
    .snap_write        (),
    .snap_control      (),
    .commit_word       (commit_word),
    .commit_control    (commit_control),
    .geometry_busy     (geometry_busy),
    .geometry_status   (COMMIT_OK),
    .target_request    (target_request),
    .target_frame      (target_frame),
    .target_generation (target_generation),
    .target_answer     (target_answer),
    .target_late       (1'b0),
    .active_generation (active_generation)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // -------------------------------------------------------------------------
  // Stage, converter and sequencer stand-ins
  // -------------------------------------------------------------------------
  // The stage switches 50 cycles after an apply and keeps its generation
  // through an img reset. The converter is busy for convert_cycles after
  // end_strobe. The sequencer answers 30 cycles after a request unless
  // drop_requests is set, and it is never reset.
  int               convert_cycles = 40;
  int               drop_requests  = 0;
  int               words          = 0;
  int               applies        = 0;
  int               aborts         = 0;
  int               requests       = 0;
  logic [GEN_W-1:0] applied_generation = '0;

  always @(posedge clk) begin
    if (commit_word.valid) words++;
    if (commit_control.abort_strobe) aborts++;
    if (commit_control.apply_strobe) begin
      applies++;
      applied_generation = commit_control.generation;
      fork
        begin
          repeat (50) @(posedge clk);
          active_generation <= applied_generation;
        end
      join_none
    end
    if (commit_control.end_strobe) begin
      fork
        begin
          geometry_busy <= 1'b1;
          repeat (convert_cycles) @(posedge clk);
          geometry_busy <= 1'b0;
        end
      join_none
    end
    if (target_request) begin
      requests++;
      if (drop_requests > 0) begin
        drop_requests--;
      end else begin
        fork
          begin
            repeat (30) @(posedge clk);
            if (!rst_img) begin
              target_answer <= 1'b1;
              @(posedge clk);
              target_answer <= 1'b0;
            end
          end
        join_none
      end
    end
  end

  // -------------------------------------------------------------------------
  // Host accesses
  // -------------------------------------------------------------------------
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] value);
    @(negedge clk);
    rb_request    = 1'b1;
    rb_write      = write;
    rb_address    = address;
    rb_write_data = data;
    @(negedge clk);
    rb_request = 1'b0;
    while (!rb_answer) @(negedge clk);
    status = rb_status;
    value  = rb_read_data;
    repeat (3) @(negedge clk);
  endtask

  task automatic commit_start(input int frame);
    logic [1:0]  status;
    logic [31:0] value;
    access(1'b1, REG_COMMIT, 32'(frame), status, value);
    check(status == RB_OK, $sformatf("COMMIT for frame %0d answers status %0d", frame, status));
  endtask

  task automatic wait_commit(output logic [31:0] value);
    logic [1:0] status;
    do access(1'b0, REG_COMMIT_STATUS, '0, status, value);
    while (value[3:0] == COMMIT_PENDING);
  endtask

  task automatic img_reset(input int cycles);
    @(negedge clk) rst_img = 1'b1;
    repeat (cycles) @(negedge clk);
    rst_img = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    logic [1:0]  status;
    logic [31:0] value;

    repeat (4) @(negedge clk);
    rst_power_up = 1'b0;
    repeat (4) @(negedge clk);
    rst_img = 1'b0;
    repeat (600) @(negedge clk);

    // Normal commit
    commit_start(3);
    wait_commit(value);
    check(value[3:0] == COMMIT_OK && value[23:16] == 8'd1,
          $sformatf("first commit: status 0x%06h", value[23:0]));
    repeat (60) @(negedge clk);

    // A stored setting survives an img reset
    access(1'b1, REG_VELOCITY, 32'd6100, status, value);
    img_reset(40);
    access(1'b0, REG_VELOCITY, '0, status, value);
    check(status == RB_OK && value == 32'd6100,
          $sformatf("VELOCITY after an img reset reads %0d", value));

    // Reset while the settings are streamed
    applies = 0;
    aborts  = 0;
    commit_start(4);
    repeat (100) @(negedge clk);
    img_reset(40);
    words = 0;
    repeat (800) @(negedge clk);
    access(1'b0, REG_COMMIT_STATUS, '0, status, value);
    check(value[3:0] == COMMIT_ABANDONED && value[23:16] == 8'd1 && value[15:8] == 8'd1,
          $sformatf("reset in the stream: status 0x%06h", value[23:0]));
    check(words == 0 && applies == 0,
          $sformatf("reset in the stream: %0d words after it, %0d applies", words, applies));
    access(1'b1, REG_VELOCITY, 32'd5900, status, value);
    check(status == RB_OK, "S write after an abandoned commit is taken");

    // Reset during the geometry conversion
    convert_cycles = 400;
    commit_start(5);
    while (!geometry_busy) @(negedge clk);
    repeat (50) @(negedge clk);
    img_reset(40);
    repeat (600) @(negedge clk);
    access(1'b0, REG_COMMIT_STATUS, '0, status, value);
    check(value[3:0] == COMMIT_ABANDONED && value[23:16] == 8'd1 && applies == 0,
          $sformatf("reset in the conversion: status 0x%06h, %0d applies", value[23:0], applies));
    convert_cycles = 40;

    // Reset after the target was sent, whose request is lost: asked again
    requests      = 0;
    drop_requests = 1;
    commit_start(6);
    while (!target_request) @(negedge clk);
    repeat (5) @(negedge clk);
    img_reset(40);
    wait_commit(value);
    check(value[3:0] == COMMIT_OK && value[23:16] == 8'd2 && applies == 1 && requests == 2,
          $sformatf("reset at the target: status 0x%06h, %0d requests, %0d applies",
                    value[23:0], requests, applies));
    repeat (60) @(negedge clk);

    // Next commit goes through as usual
    commit_start(8);
    wait_commit(value);
    check(value[3:0] == COMMIT_OK && value[23:16] == 8'd3 && aborts == 0,
          $sformatf("commit after the resets: status 0x%06h", value[23:0]));

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $fatal(1, "commit test timed out");
  end

endmodule
