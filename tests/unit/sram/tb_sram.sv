// ===========================================================================
// tb_sram.sv
// Self-checking testbench of sram_subsystem
// ===========================================================================

`timescale 1ps/1ps

module tb_sram;

  import wfd_pkg::*;

  localparam int IMG_HALF_PS   = 5000;
  localparam int SRAM_HALF_PS  = 3125;
  localparam int LATENCY       = 40;
  localparam int FIRINGS_TB    = 4;
  localparam int PASS_TIMEOUT  = 200000;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------
  logic clk_img  = 1'b0;
  logic clk_sram = 1'b0;
  logic rst_img  = 1'b1;
  logic rst_sram_pll = 1'b1;

  always #(IMG_HALF_PS)  clk_img  = !clk_img;
  always #(SRAM_HALF_PS) clk_sram = !clk_sram;

  int failures = 0;
  int checks   = 0;

  task automatic fail(input string what);
    failures++;
    if (failures <= 30) $display("FAIL %0t ps: %s", $time, what);
  endtask

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) fail(what);
  endtask

  // -------------------------------------------------------------------------
  // DUT
  // -------------------------------------------------------------------------
  logic [1:0]                  das_valid;
  logic [1:0][COL_W-1:0]       das_column;
  logic [1:0][ROW_W-1:0]       das_row;
  logic [1:0][PSUM_W-1:0]      das_sum;
  logic [1:0]                  issue_enable;
  logic                        pass_open = 1'b0;
  logic                        pass_region = 1'b0;
  logic                        pass_first = 1'b0;
  logic [GEN_W-1:0]            pass_generation = '0;
  logic                        pass_close = 1'b0;
  logic                        pass_drained;
  commit_control_t             commit_control = '0;
  commit_word_t                commit_word = '0;
  logic [GEN_W-1:0]            active_generation;
  logic                        frame_read_start = 1'b0;
  logic                        frame_read_region = 1'b0;
  logic [7:0]                  frame_read_columns = '0;
  logic [7:0]                  frame_read_rows = '0;
  logic                        frame_valid;
  logic                        frame_ready = 1'b0;
  logic [ACC_W-1:0]            frame_sum;
  logic [COL_W-1:0]            frame_column;
  logic [ROW_W-1:0]            frame_row;
  logic                        frame_last;
  logic                        frame_damaged;
  logic                        host_reset_request = 1'b0;
  logic                        scan_start = 1'b0;
  logic                        sram_in_reset;
  logic                        sram_reset_seen;
  logic                        peak_valid;
  logic                        protocol_error;
  logic [2:0]                  sram_clk;
  logic [2:0][SRAM_ADDR_W-1:0] sram_addr;
  wire  [2:0][SRAM_DATA_W-1:0] sram_dq;
  logic [2:0]                  sram_cen;
  logic [2:0]                  sram_wen;
  logic [2:0]                  sram_adv;
  logic [2:0][3:0]             sram_bwn;

  sram_subsystem #(
    .ISSUE_LATENCY (LATENCY)
  ) dut (
    .clk_img            (clk_img),
    .rst_img            (rst_img),
    .rst_power_up       (rst_img),
    .das_valid          (das_valid),
    .das_column         (das_column),
    .das_row            (das_row),
    .das_sum            (das_sum),
    .issue_enable       (issue_enable),
    .pass_open          (pass_open),
    .pass_region        (pass_region),
    .pass_first         (pass_first),
    .pass_generation    (pass_generation),
    .pass_close         (pass_close),
    .pass_drained       (pass_drained),
    .commit_control     (commit_control),
    .commit_word        (commit_word),
    .active_generation  (active_generation),
    .frame_read_start   (frame_read_start),
    .frame_read_region  (frame_read_region),
    .frame_read_columns (frame_read_columns),
    .frame_read_rows    (frame_read_rows),
    .frame_valid        (frame_valid),
    .frame_ready        (frame_ready),
    .frame_sum          (frame_sum),
    .frame_column       (frame_column),
    .frame_row          (frame_row),
    .frame_last         (frame_last),
    .frame_damaged      (frame_damaged),
    .fold_start         (1'b0),
    .fold_enable        (1'b0),
    .fold_flagged       (1'b0),
    .fold_generation    ('0),
    .amp_valid          (1'b0),
    .amp_last           (1'b0),
    .amp_value          ('0),
    .amp_room           (),
    .peak_send          (1'b0),
    .peak_sending       (),
    .peak_start_hold    (),
    .peak_counts        (),
    .readout_valid      (),
    .readout_ready      (1'b1),
    .readout_data       (),
    .readout_last       (),
    .readout_done       (1'b1),
    .snap_control_write    (1'b0),
    .snap_control_data     ('0),
    .snap_status           (),
    .snapshot_request      (),
    .copy_start            (1'b0),
    .copy_firing           ('0),
    .copy_length           ('0),
    .copy_abort            (1'b0),
    .copy_done             (),
    .snap_record_done      (1'b0),
    .snap_record_tag       ('0),
    .snap_frame_closed     (1'b0),
    .snap_frame_number     ('0),
    .snap_frame_generation ('0),
    .snap_frame_flags      ('0),
    .snap_frame_lost       (1'b0),
    .snap_lost_number      ('0),
    .record_read           (),
    .record_index          (),
    .record_group          (),
    .record_words          ('0),
    .host_reset_request (host_reset_request),
    .scan_start         (scan_start),
    .sram_in_reset      (sram_in_reset),
    .sram_reset_seen    (sram_reset_seen),
    .peak_valid         (peak_valid),
    .protocol_error     (protocol_error),
    .clk_sram           (clk_sram),
    .rst_sram_pll       (rst_sram_pll),
    .sram_clk           (sram_clk),
    .sram_addr          (sram_addr),
    .sram_dq            (sram_dq),
    .sram_cen           (sram_cen),
    .sram_wen           (sram_wen),
    .sram_adv           (sram_adv),
    .sram_bwn           (sram_bwn)
  );

  // -------------------------------------------------------------------------
  // SRAM models
  // -------------------------------------------------------------------------
  logic [2:0] controller_drives;

  assign controller_drives[0] = !dut.g_bank[0].u_bank.u_pins.g_data[0].tristate;
  assign controller_drives[1] = !dut.g_bank[1].u_bank.u_pins.g_data[0].tristate;
  assign controller_drives[2] = !dut.g_bank[2].u_bank.u_pins.g_data[0].tristate;

  zbt_model u_sram_a (.clk(sram_clk[0]), .addr(sram_addr[0]), .dq(sram_dq[0]), .cen(sram_cen[0]),
                      .wen(sram_wen[0]), .adv(sram_adv[0]), .bwn(sram_bwn[0]),
                      .controller_drives(controller_drives[0]));
  zbt_model u_sram_b (.clk(sram_clk[1]), .addr(sram_addr[1]), .dq(sram_dq[1]), .cen(sram_cen[1]),
                      .wen(sram_wen[1]), .adv(sram_adv[1]), .bwn(sram_bwn[1]),
                      .controller_drives(controller_drives[1]));
  zbt_model u_sram_c (.clk(sram_clk[2]), .addr(sram_addr[2]), .dq(sram_dq[2]), .cen(sram_cen[2]),
                      .wen(sram_wen[2]), .adv(sram_adv[2]), .bwn(sram_bwn[2]),
                      .controller_drives(controller_drives[2]));

  // -------------------------------------------------------------------------
  // Lanes: issue when issue_enable is seen, pixel LATENCY cycles later
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic              valid;
    logic [COL_W-1:0]  column;
    logic [ROW_W-1:0]  row;
    logic [PSUM_W-1:0] sum;
  } pixel_t;

  pixel_t lane_queue [2][$];
  pixel_t lane_pipe  [2][LATENCY];
  int     issue_percent = 85;

  initial begin
    for (int lane = 0; lane < 2; lane++)
      for (int s = 0; s < LATENCY; s++) lane_pipe[lane][s] = '0;
  end

  always @(posedge clk_img) begin
    for (int lane = 0; lane < 2; lane++) begin
      pixel_t issued;
      issued = '0;
      if (!rst_img && issue_enable[lane] && lane_queue[lane].size() != 0 &&
          ($urandom_range(99) < issue_percent))
        issued = lane_queue[lane].pop_front();
      for (int s = LATENCY - 1; s > 0; s--) lane_pipe[lane][s] <= lane_pipe[lane][s-1];
      lane_pipe[lane][0] <= issued;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      das_valid[lane]  = lane_pipe[lane][LATENCY-1].valid;
      das_column[lane] = lane_pipe[lane][LATENCY-1].column;
      das_row[lane]    = lane_pipe[lane][LATENCY-1].row;
      das_sum[lane]    = lane_pipe[lane][LATENCY-1].sum;
    end
  end

  function automatic bit lanes_empty();
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_queue[lane].size() != 0) return 1'b0;
      for (int s = 0; s < LATENCY; s++) if (lane_pipe[lane][s].valid) return 1'b0;
    end
    return 1'b1;
  endfunction

  // -------------------------------------------------------------------------
  // Frames and expected sums
  // -------------------------------------------------------------------------
  typedef struct {
    int        number;
    bit        region;
    int        columns;
    int        rows;
    bit        damaged;
    longint    sums [];
  } frame_t;

  frame_t frames [$];      // completed, waiting for their read
  int     frames_read    = 0;
  int     frames_checked = 0;
  int     pixels_checked = 0;
  int     drained_count  = 0;
  bit     read_busy      = 1'b0;
  int     ready_percent  = 70;

  // Marks every frame that a reset can touch
  bit     damage_current = 1'b0;

  // Set while img is reset, which ends the frame and the read in progress
  bit     abort_frames   = 1'b0;
  int     frames_dropped = 0;

  // Sums expected in the SRAM once the pass has drained
  longint pass_expect [];
  bit     pass_expect_region;
  bit     pass_expect_valid = 1'b0;
  int     bank_drain_checks = 0;

  // Latencies in img cycles, from pass_close to pass_drained and from
  // frame_read_start to the first frame_valid
  int     drain_min = 1000000;
  int     drain_max = 0;
  int     first_word_min = 1000000;
  int     first_word_max = 0;

  function automatic logic [PSUM_W-1:0] random_sum();
    return PSUM_W'($urandom_range(32'h3F_FFFF));
  endfunction

  task automatic img_cycles(input int count);
    repeat (count) @(negedge clk_img);
  endtask

  task automatic strobe_pass_open(input bit region, input bit first, input logic [GEN_W-1:0] generation);
    pass_region     = region;
    pass_first      = first;
    pass_generation = generation;
    pass_open       = 1'b1;
    @(negedge clk_img);
    pass_open       = 1'b0;
  endtask

  task automatic commit_rows(input logic [GEN_W-1:0] generation, input int rows);
    commit_control = '0;
    commit_control.begin_strobe = 1'b1;
    commit_control.generation   = generation;
    @(negedge clk_img);
    commit_control = '0;
    commit_word.valid   = 1'b1;
    commit_word.address = REG_COLUMNS;
    commit_word.data    = 32'd16;
    @(negedge clk_img);
    commit_word.address = REG_ROWS;
    commit_word.data    = 32'(rows);
    @(negedge clk_img);
    commit_word = '0;
    commit_control.end_strobe = 1'b1;
    @(negedge clk_img);
    commit_control = '0;
    img_cycles(3);
    commit_control.apply_strobe = 1'b1;
    commit_control.generation   = generation;
    @(negedge clk_img);
    commit_control = '0;
  endtask

  // One pass: returns when pass_drained arrives
  task automatic run_pass(inout frame_t frame, input int firing, input logic [GEN_W-1:0] generation,
                          output bit timed_out);
    int waited;
    int half;
    int drain_wait;
    timed_out = 1'b0;
    strobe_pass_open(frame.region, firing == 0, generation);
    if (firing == 0) check(active_generation == generation, "rows generation switched at the first pass");

    half = frame.columns / 2;
    for (int r = 0; r < frame.rows; r++)
      for (int group = 0; group < half; group += 8)
        for (int c = group; c < group + 8 && c < half; c++)
          for (int lane = 0; lane < 2; lane++) begin
            pixel_t p;
            int n;
            p.valid  = 1'b1;
            p.column = COL_W'(c + lane * half);
            p.row    = ROW_W'(r);
            p.sum    = random_sum();
            n = (c + lane * half) * frame.rows + r;
            if (firing == 0) frame.sums[n] = longint'(signed'(p.sum));
            else             frame.sums[n] += longint'(signed'(p.sum));
            lane_queue[lane].push_back(p);
          end

    pass_expect        = frame.sums;
    pass_expect_region = frame.region;
    pass_expect_valid  = 1'b1;

    waited = 0;
    while (!lanes_empty() && waited < PASS_TIMEOUT && !abort_frames) begin
      @(negedge clk_img);
      waited++;
    end
    img_cycles(2);
    pass_close = 1'b1;
    @(negedge clk_img);
    pass_close = 1'b0;

    drain_wait = 1;
    while (!pass_drained && waited < PASS_TIMEOUT && !abort_frames) begin
      @(negedge clk_img);
      waited++;
      drain_wait++;
    end
    if (pass_drained && !damage_current) begin
      if (drain_wait < drain_min) drain_min = drain_wait;
      if (drain_wait > drain_max) drain_max = drain_wait;
    end
    pass_expect_valid = 1'b0;
    if (abort_frames) begin
      timed_out = 1'b1;
    end else if (waited >= PASS_TIMEOUT) begin
      timed_out = 1'b1;
      fail("pass_drained never came");
    end else begin
      drained_count++;
    end
  endtask

  function automatic bit frame_waiting(input bit region);
    foreach (frames[i]) if (frames[i].region == region) return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_frame(input int number, input int columns, input int rows,
                           input logic [GEN_W-1:0] generation);
    frame_t frame;
    bit     timed_out;
    frame.number  = number;
    frame.region  = number[0];
    frame.columns = columns;
    frame.rows    = rows;
    frame.damaged = 1'b0;
    frame.sums    = new[columns * rows];
    damage_current = 1'b0;

    // As pass control does, the first pass waits until the envelope has
    // taken the frame two back, whose region it overwrites.
    while (frame_waiting(frame.region)) @(negedge clk_img);
    for (int firing = 0; firing < FIRINGS_TB; firing++) begin
      run_pass(frame, firing, generation, timed_out);
      if (timed_out) break;
    end
    frame.damaged = damage_current;
    if (abort_frames) frames_dropped++;
    else              frames.push_back(frame);
  endtask

  // A bank reports its part of the pass done only when every write of the
  // pass has reached its SRAM.
  always @(posedge clk_sram) begin
    for (int b = 0; b < 3; b++) begin
      if (dut.pass_done[b] && pass_expect_valid && !damage_current) begin
        for (int n = b; n < pass_expect.size(); n += 3) begin
          logic [20:0] address;
          logic [35:0] stored;
          address = (pass_expect_region ? SRAM_ACC1_BASE : SRAM_ACC0_BASE) | 21'(n / 3);
          case (b)
            0:       stored = u_sram_a.peek(address);
            1:       stored = u_sram_b.peek(address);
            default: stored = u_sram_c.peek(address);
          endcase
          check(stored == ACC_W'(pass_expect[n]),
                $sformatf("bank %0d done before pixel %0d reached the SRAM", b, n));
        end
        bank_drain_checks++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Envelope stand-in: reads completed frames in order
  // -------------------------------------------------------------------------
  initial begin : reader
    forever begin
      frame_t frame;
      int     expected_column;
      int     expected_row;
      int     waited;
      int     n;
      int     first_word;
      bit     seen_damage;
      @(negedge clk_img);
      if (rst_img || frames.size() == 0) continue;

      frame = frames.pop_front();
      read_busy = 1'b1;
      frame_read_region  = frame.region;
      frame_read_columns = 8'(frame.columns);
      frame_read_rows    = 8'(frame.rows);
      frame_read_start   = 1'b1;
      @(negedge clk_img);
      frame_read_start   = 1'b0;

      expected_column = 0;
      expected_row    = 0;
      waited          = 0;
      seen_damage     = 1'b0;
      first_word      = -1;
      while (waited < PASS_TIMEOUT && !abort_frames) begin
        if (frame_valid && first_word < 0) first_word = waited + 1;
        frame_ready = ($urandom_range(99) < ready_percent);
        if (frame_valid && frame_ready) begin
          n = expected_column * frame.rows + expected_row;
          check(int'(frame_column) == expected_column && int'(frame_row) == expected_row,
                $sformatf("frame %0d pixel order, got (%0d, %0d) for (%0d, %0d)", frame.number,
                          frame_column, frame_row, expected_column, expected_row));
          if (frame_damaged) seen_damage = 1'b1;
          if (!frame.damaged && !frame_damaged) begin
            check(frame_sum == ACC_W'(frame.sums[n]),
                  $sformatf("frame %0d pixel %0d sum %0h, expected %0h", frame.number, n,
                            frame_sum, ACC_W'(frame.sums[n])));
            pixels_checked++;
          end
          check(frame_last == (n == frame.columns * frame.rows - 1),
                $sformatf("frame %0d frame_last at pixel %0d", frame.number, n));
          if (frame_last) begin
            @(negedge clk_img);
            frame_ready = 1'b0;
            break;
          end
          if (expected_row == frame.rows - 1) begin
            expected_row = 0;
            expected_column++;
          end else begin
            expected_row++;
          end
        end
        @(negedge clk_img);
        waited++;
      end
      check(waited < PASS_TIMEOUT, $sformatf("frame %0d read finished", frame.number));
      if (abort_frames) begin
        frames_dropped++;
        frame_ready = 1'b0;
      end else begin
        if (!frame.damaged && !seen_damage) begin
          frames_checked++;
          if (first_word < first_word_min) first_word_min = first_word;
          if (first_word > first_word_max) first_word_max = first_word;
        end
        frames_read++;
      end
      read_busy = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Reset tasks
  // -------------------------------------------------------------------------
  task automatic wait_idle_reader();
    while (read_busy || frames.size() != 0) @(negedge clk_img);
  endtask

  // A host reset of sram, timed to a cycle in which a bank issues a write
  task automatic host_reset_with_write_in_flight();
    do @(posedge clk_sram); while (!dut.g_bank[0].u_bank.decide_write);
    @(negedge clk_img);
    host_reset_request = 1'b1;
    @(negedge clk_img);
    host_reset_request = 1'b0;
    damage_current = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  int           frame_number = 0;
  logic [GEN_W-1:0] generation = '0;
  bit           saw_reset_seen = 1'b0;
  bit           saw_peak_invalid = 1'b0;
  int           undriven_after_loss = 0;

  bit error_reported = 1'b0;

  always @(negedge clk_img) begin
    if (sram_reset_seen) saw_reset_seen = 1'b1;
    if (!rst_img && protocol_error && !error_reported) begin
      error_reported = 1'b1;
      fail($sformatf("protocol_error asserted: input %0b, output %0b, sram %0b",
                     dut.input_error, dut.output_error, dut.sram_error_at_img));
    end
  end

  initial begin
    int bursts_seed;
    if (!$value$plusargs("seed=%d", bursts_seed)) bursts_seed = 1;
    void'($urandom(bursts_seed));

    // Power-up: sram out of reset after img
    img_cycles(5);
    rst_img = 1'b0;
    img_cycles(3);
    @(posedge clk_sram);
    rst_sram_pll <= 1'b0;
    img_cycles(20);
    check(!peak_valid, "peak hold invalid after power-up");
    scan_start = 1'b1;
    @(negedge clk_img);
    scan_start = 1'b0;
    @(negedge clk_img);
    check(peak_valid, "scan start makes the peak hold valid");

    $display("%0t ps: small grid", $time);
    // 1. Small grid, first firing then accumulation, random bursts
    generation = 1;
    commit_rows(generation, 8);
    for (int i = 0; i < 4; i++) run_frame(frame_number++, 16, 8, generation);

    $display("%0t ps: New rows", $time);
    // 2. New rows per column from the next frame, wider grid, slow envelope
    generation = 2;
    commit_rows(generation, 11);
    ready_percent = 15;
    for (int i = 0; i < 3; i++) run_frame(frame_number++, 32, 11, generation);
    ready_percent = 70;
    wait_idle_reader();

    $display("%0t ps: Lanes at full rate", $time);
    // 3. Lanes at full rate
    issue_percent = 100;
    generation = 3;
    commit_rows(generation, 13);
    for (int i = 0; i < 2; i++) run_frame(frame_number++, 16, 13, generation);
    issue_percent = 85;
    wait_idle_reader();

    $display("%0t ps: Host reset", $time);
    // 4. Host reset of sram with a write in flight, mid-pass
    saw_reset_seen = 1'b0;
    fork
      run_frame(frame_number++, 16, 13, generation);
      begin
        img_cycles(300);
        host_reset_with_write_in_flight();
      end
    join
    check(saw_reset_seen, "sram_reset_seen after a host reset");
    check(peak_valid, "a host reset keeps the peak hold valid");
    for (int i = 0; i < 2; i++) run_frame(frame_number++, 16, 13, generation);
    wait_idle_reader();

    $display("%0t ps: Pass opened", $time);
    // 5. Pass opened in the first img cycle after an sram reset ends
    host_reset_request = 1'b1;
    @(negedge clk_img);
    host_reset_request = 1'b0;
    while (!sram_in_reset) @(negedge clk_img);
    while (sram_in_reset) @(negedge clk_img);
    run_frame(frame_number++, 16, 13, generation);
    run_frame(frame_number++, 16, 13, generation);
    wait_idle_reader();

    check(u_sram_a.undriven + u_sram_b.undriven + u_sram_c.undriven == 0,
          "every write delivered its data before the lost clock");
    $display("%0t ps: Lost sram", $time);
    // 6. Lost sram clock: the reset comes without a drain
    fork
      run_frame(frame_number++, 16, 13, generation);
      begin
        img_cycles(250);
        @(posedge clk_sram);
        rst_sram_pll <= 1'b1;
        damage_current = 1'b1;
        repeat (40) @(posedge clk_sram);
        rst_sram_pll <= 1'b0;
      end
    join
    for (int i = 0; i < 3; i++) begin
      @(negedge clk_img);
      if (!peak_valid) saw_peak_invalid = 1'b1;
    end
    check(saw_peak_invalid || !peak_valid, "peak hold invalid after a lost clock");
    scan_start = 1'b1;
    @(negedge clk_img);
    scan_start = 1'b0;
    @(negedge clk_img);
    check(peak_valid, "scan start after a lost clock");
    for (int i = 0; i < 2; i++) run_frame(frame_number++, 16, 13, generation);
    wait_idle_reader();
    undriven_after_loss = u_sram_a.undriven + u_sram_b.undriven + u_sram_c.undriven;

    $display("%0t ps: Frame read cut", $time);
    // 7. Frame read cut by a host reset
    run_frame(frame_number++, 16, 13, generation);
    ready_percent = 5;
    fork
      wait_idle_reader();
      begin
        while (!read_busy) @(negedge clk_img);
        img_cycles(40);
        host_reset_request = 1'b1;
        @(negedge clk_img);
        host_reset_request = 1'b0;
      end
    join
    ready_percent = 70;
    run_frame(frame_number++, 16, 13, generation);
    wait_idle_reader();

    // 8. img reset alone, mid-pass and during a read, then a pass opened in
    // the first img cycle after it, with the power-up rows
    $display("%0t ps: img reset", $time);
    run_frame(frame_number++, 16, 13, generation);
    ready_percent = 5;
    fork
      run_frame(frame_number++, 16, 13, generation);
      begin
        img_cycles(200);
        while (!read_busy) @(negedge clk_img);
        abort_frames = 1'b1;
        rst_img      = 1'b1;
        img_cycles(10);
        foreach (lane_queue[lane]) lane_queue[lane].delete();
        frames.delete();
        check(!read_busy, "the img reset ends the frame read");
        rst_img = 1'b0;
      end
    join
    abort_frames  = 1'b0;
    ready_percent = 70;
    run_frame(frame_number++, 16, MAX_ROWS, 0);
    check(!protocol_error, "no protocol error after the img reset");

    // The settings are committed again, as reg_bank does after an img reset.
    generation = 4;
    commit_rows(generation, 13);
    for (int i = 0; i < 2; i++) run_frame(frame_number++, 16, 13, generation);
    wait_idle_reader();

    img_cycles(50);
    check(u_sram_a.undriven + u_sram_b.undriven + u_sram_c.undriven == undriven_after_loss,
          "every write delivered its data after the lost clock");
    check(u_sram_a.errors == 0, $sformatf("bank A bus checks, %0d errors", u_sram_a.errors));
    check(u_sram_b.errors == 0, $sformatf("bank B bus checks, %0d errors", u_sram_b.errors));
    check(u_sram_c.errors == 0, $sformatf("bank C bus checks, %0d errors", u_sram_c.errors));
    check(frames_read + frames_dropped == frame_number,
          $sformatf("%0d of %0d frames read, %0d dropped by the img reset", frames_read, frame_number,
                    frames_dropped));
    check(frames_dropped == 2, "the img reset drops the frame being read and the frame being imaged");
    check(dut.u_reader.u_start_spacing.strobes > 0,
          $sformatf("%0d frame starts checked for spacing", dut.u_reader.u_start_spacing.strobes));

    $display("frames %0d, passes drained %0d, bank drains checked %0d, frames checked %0d, pixels checked %0d",
             frame_number, drained_count, bank_drain_checks, frames_checked, pixels_checked);
    $display("pass_close to pass_drained %0d to %0d img cycles, frame_read_start to first word %0d to %0d",
             drain_min, drain_max, first_word_min, first_word_max);
    $display("bank accesses: A %0d reads %0d writes, B %0d/%0d, C %0d/%0d",
             u_sram_a.reads, u_sram_a.writes, u_sram_b.reads, u_sram_b.writes,
             u_sram_c.reads, u_sram_c.writes);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    fail("simulation time limit");
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
