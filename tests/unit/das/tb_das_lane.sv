// ===========================================================================
// tb_das_lane.sv
// Delay-and-sum lane against the reference sums
// ===========================================================================

`timescale 1ns / 1ps

module tb_das_lane;
  import wfd_pkg::*;

  `include "counts.svh"

  localparam int PIXEL_FIELDS = 5 + NUM_CHANNELS;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------
  commit_word_t                          commit_word    = '0;
  commit_control_t                       commit_control = '0;
  logic [GEN_W-1:0]                      active_generation;
  logic                                  pass_start      = 1'b0;
  logic [GEN_W-1:0]                      pass_generation = '0;
  logic                                  pass_cut        = 1'b0;
  logic                                  pd_valid        = 1'b0;
  logic [COL_W-1:0]                      pd_column       = '0;
  logic [ROW_W-1:0]                      pd_row          = '0;
  logic                                  pd_last         = 1'b0;
  logic [NUM_CHANNELS-1:0][DELAY_W-1:0]  pd_rx_delay     = '0;
  logic [DELAY_W-1:0]                    pd_tx_delay     = '0;
  logic [DELAY_W-1:0]                    pixel_tx_delay  = '0;
  logic [NUM_CHANNELS-1:0][10:0]         read_index;
  logic [NUM_CHANNELS-1:0][31:0]         read_pair;
  logic                                  das_valid;
  logic [COL_W-1:0]                      das_column;
  logic [ROW_W-1:0]                      das_row;
  logic                                  das_last;
  logic signed [PSUM_W-1:0]              das_sum;

  das_lane dut (
    .clk_img           (clk),
    .rst_img           (rst),
    .rst_settings      (rst),
    .commit_word       (commit_word),
    .commit_control    (commit_control),
    .active_generation (active_generation),
    .pass_start        (pass_start),
    .pass_generation   (pass_generation),
    .pass_cut          (pass_cut),
    .pd_valid          (pd_valid),
    .pd_column         (pd_column),
    .pd_row            (pd_row),
    .pd_last           (pd_last),
    .pd_rx_delay       (pd_rx_delay),
    .pd_tx_delay       (pd_tx_delay),
    .read_index        (read_index),
    .read_pair         (read_pair),
    .das_valid         (das_valid),
    .das_column        (das_column),
    .das_row           (das_row),
    .das_last          (das_last),
    .das_sum           (das_sum)
  );

  // The transmit delay of a pixel arrives one cycle after it
  always @(posedge clk) pd_tx_delay <= pixel_tx_delay;

  // -------------------------------------------------------------------------
  // Record read ports, three cycles from index to pair
  // -------------------------------------------------------------------------
  // The even-address sample of the pair is in bits 15:0, so an odd index
  // returns x(s+1) low and x(s) high.
  logic [15:0]                     record_memory [NUM_CHANNELS * 2048];
  logic [NUM_CHANNELS-1:0][10:0]   index_q;
  logic [NUM_CHANNELS-1:0][10:0]   index_q2;

  always_ff @(posedge clk) begin
    index_q  <= read_index;
    index_q2 <= index_q;
    for (int j = 0; j < NUM_CHANNELS; j++)
      read_pair[j] <= {record_memory[j * 2048 + int'(index_q2[j] | 11'd1)],
                       record_memory[j * 2048 + int'(index_q2[j] + 11'(index_q2[j][0]))]};
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------
  logic [6*16-1:0]             passes   [PASS_COUNT];
  logic [PIXEL_FIELDS*16-1:0]  pixels   [PIXEL_COUNT];
  logic [5*16-1:0]             expected [PIXEL_COUNT];

  function automatic logic [15:0] field(input logic [PIXEL_FIELDS*16-1:0] line, input int index);
    return line[(PIXEL_FIELDS - 1 - index) * 16 +: 16];
  endfunction

  task automatic write_setting(input logic [15:0] address, input logic [15:0] data);
    commit_word <= '{valid: 1'b1, address: address, data: {16'h0000, data}};
    @(posedge clk);
  endtask

  task automatic commit(input logic [15:0] generation, input logic [15:0] t0,
                        input logic [15:0] start_delay, input logic [15:0] record_length);
    commit_control.begin_strobe <= 1'b1;
    commit_control.generation   <= generation[GEN_W-1:0];
    @(posedge clk);
    commit_control.begin_strobe <= 1'b0;
    write_setting(REG_T0, t0);
    write_setting(REG_START_DELAY, start_delay);
    write_setting(REG_RECORD_LEN, record_length);
    write_setting(REG_ELEM_X, 16'hDEAD);
    commit_word                 <= '0;
    commit_control.end_strobe   <= 1'b1;
    @(posedge clk);
    commit_control.end_strobe   <= 1'b0;
    repeat (3) @(posedge clk);
    commit_control.apply_strobe <= 1'b1;
    @(posedge clk);
    commit_control.apply_strobe <= 1'b0;
  endtask

  initial begin
    int pixel;
    $readmemh("record.hex", record_memory);
    $readmemh("passes.hex", passes);
    $readmemh("pixels.hex", pixels);
    $readmemh("expected.hex", expected);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    pixel = 0;
    for (int p = 0; p < PASS_COUNT; p++) begin
      logic [15:0] plan [6];
      for (int k = 0; k < 6; k++) plan[k] = passes[p][(5 - k) * 16 +: 16];
      if (plan[0] != '0) commit(plan[0], plan[1], plan[2], plan[3]);

      pass_start      <= 1'b1;
      pass_generation <= plan[4][GEN_W-1:0];
      @(posedge clk);
      pass_start      <= 1'b0;

      for (int i = 0; i < int'(plan[5]); i++) begin
        logic [PIXEL_FIELDS*16-1:0] line;
        line = pixels[pixel];
        pd_valid <= 1'b0;
        repeat (int'(field(line, 0))) @(posedge clk);
        pd_valid    <= 1'b1;
        pd_last     <= field(line, 1)[0];
        pd_column   <= field(line, 2)[COL_W-1:0];
        pd_row      <= field(line, 3)[ROW_W-1:0];
        pixel_tx_delay <= field(line, 4)[DELAY_W-1:0];
        for (int j = 0; j < NUM_CHANNELS; j++) pd_rx_delay[j] <= field(line, 5 + j)[DELAY_W-1:0];
        @(posedge clk);
        pixel++;
      end
      pd_valid <= 1'b0;
      pd_last  <= 1'b0;
      repeat (30) @(posedge clk);
    end
    repeat (10) @(posedge clk);

    // Cut pass: 40 pixels back to back with pass_cut raised with the 26th.
    // The 11 pixels that reach the output within two cycles of the cut
    // leave the lane, and the others are dropped.
    cutting = 1'b1;
    for (int i = 0; i < 40; i++) begin
      pd_valid  <= 1'b1;
      pd_column <= COL_W'(i);
      pd_row    <= '0;
      if (i == 25) pass_cut <= 1'b1;
      @(posedge clk);
    end
    pd_valid <= 1'b0;
    repeat (30) @(posedge clk);
    pass_cut <= 1'b0;
    @(posedge clk);
    if (cut_kept != 11) begin
      $display("FAIL tb_das_lane: %0d pixels of the cut pass left the lane, expected 11", cut_kept);
      errors++;
    end

    if (seen != PIXEL_COUNT) begin
      $display("FAIL tb_das_lane: %0d of %0d sums seen", seen, PIXEL_COUNT);
      errors++;
    end
    if (errors != 0) $fatal(1, "FAIL tb_das_lane: %0d errors", errors);
    $display("PASS tb_das_lane: %0d sums over %0d passes", seen, PASS_COUNT);
    $finish;
  end

  // -------------------------------------------------------------------------
  // Checker
  // -------------------------------------------------------------------------
  int   seen     = 0;
  int   errors   = 0;
  int   cut_kept = 0;
  logic cutting  = 1'b0;

  always @(posedge clk) begin
    if (!rst && das_valid && cutting) cut_kept++;
    if (!rst && das_valid && !cutting) begin
      logic [15:0]              want_column;
      logic [15:0]              want_row;
      logic [15:0]              want_last;
      logic signed [PSUM_W-1:0] want_sum;
      if (seen < PIXEL_COUNT) begin
        want_column = expected[seen][79:64];
        want_row    = expected[seen][63:48];
        want_last   = expected[seen][47:32];
        want_sum    = PSUM_W'(expected[seen][31:0]);
        if (das_sum !== want_sum || das_column !== want_column[COL_W-1:0] ||
            das_row !== want_row[ROW_W-1:0] || das_last !== want_last[0]) begin
          if (errors < 10)
            $display("mismatch at pixel %0d: sum %0d want %0d, column %0d/%0d, row %0d/%0d, last %0d/%0d",
                     seen, das_sum, want_sum, das_column, want_column, das_row, want_row,
                     das_last, want_last[0]);
          errors++;
        end
      end
      seen++;
    end
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_das_lane: timeout");
  end

endmodule
