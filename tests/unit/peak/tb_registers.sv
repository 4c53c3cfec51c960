// ===========================================================================
// tb_registers.sv
// PEAK_CONTROL, PEAK_COUNTS and SNAP_CONTROL access rules
// ===========================================================================

`timescale 1ns/1ps

module tb_registers;

  import wfd_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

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
  logic        rb_request = 1'b0;
  logic        rb_write = 1'b0;
  logic [15:0] rb_address = '0;
  logic [31:0] rb_write_data = '0;
  logic        rb_answer;
  logic [31:0] rb_read_data;
  logic [1:0]  rb_status;
  logic        sram_in_reset = 1'b0;
  logic        peak_sending = 1'b0;
  logic [31:0] snap_status = '0;
  logic        peak_scan_start;
  logic        peak_send;
  logic        snap_write;
  logic [31:0] snap_control;

  /* verilator lint_off PINCONNECTEMPTY */
  reg_bank dut (
    .clk               (clk),
    .rst               (rst),
    .rst_img           (rst),
    .rb_request        (rb_request),
    .rb_write          (rb_write),
    .rb_address        (rb_address),
    .rb_write_data     (rb_write_data),
    .rb_answer         (rb_answer),
    .rb_read_data      (rb_read_data),
    .rb_status         (rb_status),
    .sram_in_reset     (sram_in_reset),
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
    .peak_counts       (32'h0003_0002),
    .peak_sending      (peak_sending),
    .snap_status       (snap_status),
    .adc_slips         ('0),
    .adc_losses        ('0),
    .adc_taps          ('0),
    .adc_spi_read_data ('0),
    .control_run       (),
    .peak_fold_flagged (),
    .frames_to_run     (),
    .peak_scan_start   (peak_scan_start),
    .peak_send         (peak_send),
    .adc_retrain       (),
    .adc_spi_write     (),
    .adc_spi_data      (),
    .snap_write        (snap_write),
    .snap_control      (snap_control),
    .commit_word       (),
    .commit_control    (),
    .geometry_busy     (1'b0),
    .geometry_status   ('0),
    .target_request    (),
    .target_frame      (),
    .target_generation (),
    .target_answer     (1'b0),
    .target_late       (1'b0),
    .active_generation ('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Strobes seen since the last access
  int scan_starts = 0;
  int sends       = 0;
  int snap_writes = 0;

  always @(posedge clk) begin
    if (peak_scan_start) scan_starts++;
    if (peak_send)       sends++;
    if (snap_write)      snap_writes++;
  end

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

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data,
                              input logic [1:0] status, input int starts, input int send_count,
                              input int writes, input string what);
    logic [1:0]  got;
    logic [31:0] value;
    scan_starts = 0;
    sends       = 0;
    snap_writes = 0;
    access(1'b1, address, data, got, value);
    check(got == status, $sformatf("%s: status %0d, expected %0d", what, got, status));
    check(scan_starts == starts && sends == send_count && snap_writes == writes,
          $sformatf("%s: strobes %0d %0d %0d", what, scan_starts, sends, snap_writes));
  endtask

  initial begin
    logic [1:0]  status;
    logic [31:0] value;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (600) @(negedge clk);

    // Peak hold
    expect_write(REG_PEAK_CONTROL, 32'h3, RB_OK, 1, 1, 0, "scan start and send together");
    peak_sending = 1'b1;
    expect_write(REG_PEAK_CONTROL, 32'h2, RB_BUSY, 0, 0, 0, "send during a readout");
    expect_write(REG_PEAK_CONTROL, 32'h1, RB_OK, 1, 0, 0, "scan start during a readout");
    peak_sending = 1'b0;
    sram_in_reset = 1'b1;
    expect_write(REG_PEAK_CONTROL, 32'h1, RB_IN_RESET, 0, 0, 0, "scan start in sram reset");
    sram_in_reset = 1'b0;
    access(1'b0, REG_PEAK_COUNTS, '0, status, value);
    check(status == RB_OK && value == 32'h0003_0002, "PEAK_COUNTS read");
    expect_write(REG_PEAK_COUNTS, 32'h0, RB_UNMAPPED, 0, 0, 0, "PEAK_COUNTS is read only");

    // Snapshot, idle
    snap_status = 32'h0000_0000;
    expect_write(REG_SNAP_CONTROL, 32'h1, RB_OK, 0, 0, 1, "request when idle");
    expect_write(REG_SNAP_CONTROL, 32'h2, RB_BUSY, 0, 0, 0, "release when idle");
    expect_write(REG_SNAP_CONTROL, 32'h4, RB_BUSY, 0, 0, 0, "send all when idle");

    // Requested and capturing
    snap_status = 32'h0000_0001;
    expect_write(REG_SNAP_CONTROL, 32'h1, RB_BUSY, 0, 0, 0, "request when requested");
    snap_status = 32'h0000_0002;
    expect_write(REG_SNAP_CONTROL, 32'h1, RB_BUSY, 0, 0, 0, "request during a capture");
    expect_write(REG_SNAP_CONTROL, 32'h2, RB_BUSY, 0, 0, 0, "release during a capture");

    // Held with 1,024 blocks
    snap_status = 32'h0400_0003;
    access(1'b0, REG_SNAP_CONTROL, '0, status, value);
    check(status == RB_OK && value == 32'h0400_0003, "SNAP_CONTROL reads the status");
    expect_write(REG_SNAP_CONTROL, 32'h1, RB_BUSY, 0, 0, 0, "request while held");
    expect_write(REG_SNAP_CONTROL, 32'h4, RB_OK, 0, 0, 1, "send all while held");
    expect_write(REG_SNAP_CONTROL, 32'h03FF_0008, RB_OK, 0, 0, 1, "last block");
    check(snap_control == 32'h03FF_0008, "block number passed on");
    expect_write(REG_SNAP_CONTROL, 32'h0400_0008, RB_BUSY, 0, 0, 0, "block past the end");
    snap_status = 32'h0400_0033;
    expect_write(REG_SNAP_CONTROL, 32'h0001_0008, RB_BUSY, 0, 0, 0, "block with the queue full");
    expect_write(REG_SNAP_CONTROL, 32'h2, RB_OK, 0, 0, 1, "release while held");
    sram_in_reset = 1'b1;
    expect_write(REG_SNAP_CONTROL, 32'h2, RB_IN_RESET, 0, 0, 0, "release in sram reset");

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
