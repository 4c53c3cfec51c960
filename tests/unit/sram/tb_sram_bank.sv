// ===========================================================================
// tb_sram_bank.sv
// Directed same-word collisions on one bank controller
// ===========================================================================

`timescale 1ps/1ps

// Passes reach the bank back to back, without the round trip through pass
// control, so the read of a word in one pass is selected while the write of
// the same word from the pass before may still be in the decision register.
module tb_sram_bank;

  import wfd_pkg::*;

  localparam int SRAM_HALF_PS = 3125;
  localparam int TIMEOUT      = 20000;

  // -------------------------------------------------------------------------
  // Clock, resets and checks
  // -------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(SRAM_HALF_PS) clk = !clk;

  int failures = 0;
  int checks   = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 30) $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // -------------------------------------------------------------------------
  // DUT and SRAM
  // -------------------------------------------------------------------------
  logic        row_valid = 1'b0;
  logic        row_ready;
  logic [71:0] row_data  = '0;
  logic        peak_valid = 1'b0;
  logic        peak_ready;
  logic        peak_last = 1'b0;
  logic [12:0] peak_word = '0;
  logic [15:0] peak_amplitude = '0;
  logic        frame_data_valid;
  logic [35:0] frame_data;
  logic        snap_ready;
  logic        snap_data_valid;
  logic [35:0] snap_data;
  logic        pass_done;
  logic        writes_idle;
  logic        protocol_error;
  logic        sram_clk;
  logic [20:0] sram_addr;
  wire  [35:0] sram_dq;
  logic        sram_cen;
  logic        sram_wen;
  logic        sram_adv;
  logic [3:0]  sram_bwn;

  sram_bank #(.BANK(0)) dut (
    .clk              (clk),
    .rst              (rst),
    .stream_rst       (rst),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_data         (row_data),
    .peak_valid       (peak_valid),
    .peak_ready       (peak_ready),
    .peak_last        (peak_last),
    .peak_word        (peak_word),
    .peak_amplitude   (peak_amplitude),
    .frame_start      (1'b0),
    .frame_region     (1'b0),
    .frame_pixels     ('0),
    .frame_credit     (1'b0),
    .frame_data_valid (frame_data_valid),
    .frame_data       (frame_data),
    .snap_read        ('0),
    .snap_write       ('0),
    .snap_ready       (snap_ready),
    .snap_address     ('0),
    .snap_write_data  ('0),
    .snap_data_valid  (snap_data_valid),
    .snap_data        (snap_data),
    .readout_enable   (1'b0),
    .hold             (1'b0),
    .pass_done        (pass_done),
    .writes_idle      (writes_idle),
    .protocol_error   (protocol_error),
    .sram_clk         (sram_clk),
    .sram_addr        (sram_addr),
    .sram_dq          (sram_dq),
    .sram_cen         (sram_cen),
    .sram_wen         (sram_wen),
    .sram_adv         (sram_adv),
    .sram_bwn         (sram_bwn)
  );

  zbt_model u_sram (
    .clk               (sram_clk),
    .addr              (sram_addr),
    .dq                (sram_dq),
    .cen               (sram_cen),
    .wen               (sram_wen),
    .adv               (sram_adv),
    .bwn               (sram_bwn),
    .controller_drives (!dut.u_pins.g_data[0].tristate)
  );

  // -------------------------------------------------------------------------
  // Row stream and expected contents
  // -------------------------------------------------------------------------
  typedef struct {
    logic [20:0] address [$];
    logic [35:0] value   [$];
  } pass_check_t;

  logic [71:0]  rows [$];
  logic [35:0]  expected [logic [20:0]];
  logic [20:0]  touched [$];
  pass_check_t  pass_checks [$];
  int           passes_sent = 0;
  int           passes_done = 0;

  function automatic logic [20:0] acc_address(input bit region, input int word);
    return (region ? SRAM_ACC1_BASE : SRAM_ACC0_BASE) | 21'(word);
  endfunction

  function automatic logic [21:0] pixel_sum(input int seed);
    return 22'(seed * 40503 + 12345) ^ 22'h2A_5A5A;
  endfunction

  function automatic logic [71:0] marker(input bit close, input bit region, input bit first);
    logic [71:0] row;
    row     = '0;
    row[34] = close;
    row[33] = region;
    row[32] = first;
    return row;
  endfunction

  // One pass of the given words, two to a row, with its markers
  task automatic send_pass(input bit region, input bit first, input int words [$], input int seed);
    pass_check_t pass_check;
    rows.push_back(marker(1'b0, region, first));
    touched.delete();
    for (int i = 0; i < words.size(); i += 2) begin
      logic [71:0] row;
      row = '0;
      for (int lane = 0; lane < 2 && i + lane < words.size(); lane++) begin
        logic [20:0] address;
        logic [21:0] sum;
        address = acc_address(region, words[i + lane]);
        sum     = pixel_sum(seed + i + lane);
        row[lane * 36 + 35]      = 1'b1;
        row[lane * 36 + 22 +: 13] = 13'(words[i + lane]);
        row[lane * 36 +: 22]     = sum;
        if (first || !expected.exists(address)) expected[address] = 36'(signed'(sum));
        else                                    expected[address] += 36'(signed'(sum));
        touched.push_back(address);
      end
      rows.push_back(row);
    end
    rows.push_back(marker(1'b1, region, first));
    foreach (touched[i]) begin
      pass_check.address.push_back(touched[i]);
      pass_check.value.push_back(expected[touched[i]]);
    end
    pass_checks.push_back(pass_check);
    passes_sent++;
  endtask

  // Handshakes are taken at the rising edge, inputs change at the falling one.
  always @(posedge clk) begin
    if (row_valid && row_ready) void'(rows.pop_front());
  end

  always @(negedge clk) begin
    row_valid = !rst && rows.size() != 0;
    row_data  = (rows.size() != 0) ? rows[0] : '0;
  end

  // A bank reports a pass done only when each of its writes is in the SRAM.
  always @(posedge clk) begin
    if (!rst && pass_done) begin
      if (pass_checks.size() == 0) begin
        check(1'b0, "pass_done without a pass");
      end else begin
        pass_check_t pass_check;
        pass_check = pass_checks.pop_front();
        foreach (pass_check.address[i])
          check(u_sram.peek(pass_check.address[i]) == pass_check.value[i],
                $sformatf("pass %0d done with 0x%06h at %09h, expected %09h", passes_done,
                          pass_check.address[i], u_sram.peek(pass_check.address[i]),
                          pass_check.value[i]));
      end
      passes_done++;
    end
  end

  // -------------------------------------------------------------------------
  // Peak-hold stream
  // -------------------------------------------------------------------------
  typedef struct {
    bit          last;
    int          word;
    logic [15:0] amplitude;
  } peak_t;

  peak_t       peaks [$];
  logic [15:0] peak_expected [int];
  int          folds_done = 0;

  always @(posedge clk) begin
    if (peak_valid && peak_ready) void'(peaks.pop_front());
  end

  always @(negedge clk) begin
    peak_valid     = !rst && peaks.size() != 0;
    peak_last      = (peaks.size() != 0) && peaks[0].last;
    peak_word      = (peaks.size() != 0) ? 13'(peaks[0].word) : '0;
    peak_amplitude = (peaks.size() != 0) ? peaks[0].amplitude : '0;
  end

  task automatic send_fold(input int words [$], input int seed);
    foreach (words[i]) begin
      peak_t p;
      p.last      = 1'b0;
      p.word      = words[i];
      p.amplitude = 16'((seed + i) * 7919);
      if (p.amplitude > peak_expected[p.word]) peak_expected[p.word] = p.amplitude;
      peaks.push_back(p);
    end
    peaks.push_back('{last: 1'b1, word: 0, amplitude: '0});
  endtask

  // The frame marker is taken once the fold's writes are in the SRAM, so
  // every word then holds the maximum of the folds sent before it.
  pass_check_t fold_checks [$];

  always @(posedge clk) begin
    if (!rst && peak_valid && peak_ready && peak_last) begin
      if (fold_checks.size() == 0) begin
        check(1'b0, "frame marker without a fold");
      end else begin
        pass_check_t fold_check;
        fold_check = fold_checks.pop_front();
        foreach (fold_check.address[i])
          check(u_sram.peek(fold_check.address[i]) == fold_check.value[i],
                $sformatf("fold %0d taken with 0x%06h at %0h, expected %0h", folds_done,
                          fold_check.address[i], u_sram.peek(fold_check.address[i]),
                          fold_check.value[i]));
      end
      folds_done++;
    end
  end

  task automatic queue_fold(input int words [$], input int seed);
    pass_check_t fold_check;
    send_fold(words, seed);
    foreach (words[i]) begin
      fold_check.address.push_back(SRAM_PEAK_BASE | 21'(words[i]));
      fold_check.value.push_back(36'(peak_expected[words[i]]));
    end
    fold_checks.push_back(fold_check);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  task automatic wait_streams();
    int waited = 0;
    while ((rows.size() != 0 || peaks.size() != 0 || passes_done != passes_sent) && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    check(waited < TIMEOUT, "streams finished");
  endtask

  initial begin
    repeat (10) @(negedge clk);
    rst = 1'b0;
    for (int w = 0; w < 8; w++) begin
      u_sram.poke(SRAM_PEAK_BASE | 21'(w), '0);
      peak_expected[w] = '0;
    end
    repeat (5) @(negedge clk);

    // 1. One word per pass, its read selected right after the pass before
    $display("%0t ps: one word, back-to-back passes", $time);
    send_pass(1'b0, 1'b1, '{5}, 1);
    for (int k = 0; k < 8; k++) send_pass(1'b0, 1'b0, '{5}, 10 * k + 2);
    wait_streams();

    // 2. The last word of one pass is the first of the next
    $display("%0t ps: last word first again", $time);
    send_pass(1'b1, 1'b1, '{3, 4, 7}, 100);
    for (int k = 0; k < 6; k++) begin
      send_pass(1'b1, 1'b0, '{3, 4, 7}, 200 + 10 * k);
      send_pass(1'b1, 1'b0, '{7, 4, 3}, 300 + 10 * k);
    end
    wait_streams();

    // 3. A first firing overwrites a word whose read-modify-write has
    // just been selected, then accumulation resumes
    $display("%0t ps: first firing over the same word", $time);
    for (int k = 0; k < 4; k++) begin
      send_pass(1'b0, 1'b0, '{5}, 400 + 10 * k);
      send_pass(1'b0, 1'b1, '{5, 6}, 500 + 10 * k);
      send_pass(1'b0, 1'b0, '{5, 6}, 600 + 10 * k);
    end
    wait_streams();

    // 4. Peak-hold folds of one word behind their frame markers, beside
    // accumulation passes
    $display("%0t ps: peak folds", $time);
    for (int k = 0; k < 8; k++) begin
      queue_fold('{2}, 700 + k);
      queue_fold('{1, 2}, 800 + 3 * k);
      send_pass(1'b0, 1'b0, '{5}, 900 + 10 * k);
    end
    wait_streams();

    // Final contents
    foreach (expected[address])
      check(u_sram.peek(address) == expected[address],
            $sformatf("final 0x%06h is %09h, expected %09h", address, u_sram.peek(address),
                      expected[address]));
    foreach (peak_expected[w])
      check(u_sram.peek(SRAM_PEAK_BASE | 21'(w)) == 36'(peak_expected[w]),
            $sformatf("final peak word %0d is %0h, expected %0h", w,
                      u_sram.peek(SRAM_PEAK_BASE | 21'(w)), peak_expected[w]));
    check(passes_done == passes_sent, $sformatf("%0d of %0d passes done", passes_done, passes_sent));
    check(folds_done == 16, $sformatf("%0d of 16 folds taken", folds_done));
    check(!protocol_error, "no protocol error");
    check(u_sram.errors == 0, $sformatf("bus checks, %0d errors", u_sram.errors));
    check(u_sram.undriven == 0, "every write delivered its data");

    $display("passes %0d, folds %0d, reads %0d, writes %0d", passes_done, folds_done, u_sram.reads,
             u_sram.writes);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    check(1'b0, "simulation time limit");
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
