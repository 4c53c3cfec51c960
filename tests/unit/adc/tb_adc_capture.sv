// ===========================================================================
// tb_adc_capture.sv
// Self-checking testbench of ADC capture and SYNC
// ===========================================================================

`timescale 1ps/1ps

module tb_adc_capture;
  import wfd_pkg::*;
  import adc_pkg::*;
  import adc_model_pkg::*;

  localparam int     PRESENT_CYCLES = 2000;
  localparam int     FIRING_PERIOD  = 100;       // ref cycles, a 2.5 us firing and 80 us frame
  localparam longint US             = 1_000_000;
  localparam int     JITTER_PS      = 150;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------
  logic        ref_clk = 1'b0;
  logic        clk_img = 1'b0;
  logic        rst_ref = 1'b1;
  logic        rst_img = 1'b1;
  logic        capture_reset = 1'b0;
  logic        reference_lost = 1'b0;
  logic [31:0] ref_index = '0;

  always #12500 ref_clk = ~ref_clk;
  initial begin
    #1300;
    forever #5000 clk_img = ~clk_img;
  end

  always @(posedge ref_clk) ref_index <= rst_ref ? '0 : ref_index + 1'b1;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  wire  [3:0]             adc_dco, adc_fco;
  wire  [31:0]            adc_data;
  wire                    adc_sclk, adc_pdn, adc_sync;
  wire                    adc_sdio;
  wire  [3:0]             adc_csn;
  logic [3:0]             adc_clk, adc_rst;
  logic [3:0][1:0]        adc_word_phase;
  logic [3:0]             word_valid;
  logic [3:0][31:0]       word_index;
  logic [3:0][95:0]       word_samples;
  logic [3:0]             adc_ready, adc_lost, adc_fault, adc_reset, adc_training;
  logic [3:0]             adc_reset_request = '0;
  logic [3:0]             retrain_request   = '0;
  logic [31:0]            slip_count, loss_count;
  logic [31:0][6:0]       lane_taps;
  logic                   sync_request, sync_answer;
  logic [31:0]            sync_index;
  logic [31:0]            pulse_trig;
  logic                   running;
  logic [31:0]            frame_number;
  logic                   firing_event_valid;
  firing_event_t          firing_event;
  logic                   commit_frame_answer, commit_frame_late;
  logic                   run = 1'b0;
  logic                   commit_frame_request = 1'b0;
  logic [63:0]            commit_frame_word = '0;

  adc_capture #(
    .PRESENT_CYCLES      (PRESENT_CYCLES),
    .SCAN_OBSERVE_CYCLES (16)
  ) dut (
    .clk_img           (clk_img),
    .rst_img           (rst_img || capture_reset),
    .reference_lost    (reference_lost),
    .adc_dco           (adc_dco),
    .adc_fco           (adc_fco),
    .adc_data          (adc_data),
    .adc_sclk          (adc_sclk),
    .adc_sdio          (adc_sdio),
    .adc_csn           (adc_csn),
    .adc_pdn           (adc_pdn),
    .adc_clk           (adc_clk),
    .adc_rst           (adc_rst),
    .adc_word_phase    (adc_word_phase),
    .word_valid        (word_valid),
    .word_index        (word_index),
    .word_samples      (word_samples),
    .adc_ready         (adc_ready),
    .adc_lost          (adc_lost),
    .adc_fault         (adc_fault),
    .adc_reset         (adc_reset),
    .adc_reset_request (adc_reset_request),
    .retrain_request   (retrain_request),
    .adc_training      (adc_training),
    .slip_count        (slip_count),
    .loss_count        (loss_count),
    .lane_taps         (lane_taps),
    .running           (running),
    .firing_valid      (firing_event_valid),
    .firing_last       (firing_event.firing == 5'd31),
    .sync_request      (sync_request),
    .sync_answer       (sync_answer),
    .sync_index        (sync_index)
  );

  fire_sequencer u_sequencer (
    .clk_ref              (ref_clk),
    .rst_ref              (rst_ref),
    .clk_img              (clk_img),
    .rst_img              (rst_img),
    .pulse_trig           (pulse_trig),
    .adc_sync             (adc_sync),
    .interlock_n          (1'b1),
    .run                  (run),
    .frames               (32'd0),
    .snapshot_request     (1'b0),
    .running              (running),
    .frame_number         (frame_number),
    .firing_event_valid   (firing_event_valid),
    .firing_event         (firing_event),
    .commit_frame_request (commit_frame_request),
    .commit_frame_word    (commit_frame_word),
    .commit_frame_answer  (commit_frame_answer),
    .commit_frame_late    (commit_frame_late),
    .sync_request         (sync_request),
    .sync_answer          (sync_answer),
    .sync_index           (sync_index)
  );

  // -------------------------------------------------------------------------
  // Four ADCs with skewed, jittered lanes
  // -------------------------------------------------------------------------
  int         wander_ps [4];
  int         dco_skew_ps [4];
  logic [3:0] dco_enable = '1;
  logic [3:0] drop_trigger = '0;
  int         drop_edges [4];
  longint     sync_sample [4];
  int         spi_errors [4];

  for (genvar n = 0; n < 4; n++) begin : g_adc
    logic       dco_raw, fco_raw;
    logic [7:0] data_raw;

    adc_model #(
      .ADC       (n),
      .OUT_DELAY (2000 + n * 5900)
    ) u_model (
      .ref_clk      (ref_clk),
      .ref_index    (ref_index),
      .sync         (adc_sync),
      .sclk         (adc_sclk),
      .sdio         (adc_sdio),
      .csn          (adc_csn[n]),
      .wander_ps    (wander_ps[n]),
      .dco_skew_ps  (dco_skew_ps[n]),
      .dco_enable   (dco_enable[n]),
      .drop_trigger (drop_trigger[n]),
      .drop_edges   (drop_edges[n]),
      .dco          (dco_raw),
      .fco          (fco_raw),
      .data         (data_raw),
      .sync_sample  (sync_sample[n]),
      .spi_errors   (spi_errors[n])
    );

    assign adc_dco[n] = dco_raw;

    lane_skew #(
      .SKEW_PS   ((n * 517) % 1900),
      .JITTER_PS (JITTER_PS),
      .SEED      (n * 16 + 9)
    ) u_fco_skew (
      .in  (fco_raw),
      .out (adc_fco[n])
    );

    for (genvar l = 0; l < 8; l++) begin : g_lane
      lane_skew #(
        .SKEW_PS   (((n * 8 + l) * 733) % 1900),
        .JITTER_PS (JITTER_PS),
        .SEED      (n * 16 + l + 1)
      ) u_skew (
        .in  (data_raw[l]),
        .out (adc_data[n*8 + l])
      );
    end
  end

  // Slow common-mode wander of each ADC against ref, and a small
  // wander of DCO against its data lanes
  initial begin
    int step = 0;
    for (int n = 0; n < 4; n++) begin
      wander_ps[n]   = 0;
      dco_skew_ps[n] = 0;
      drop_edges[n]  = 0;
    end
    forever begin
      #(US);
      step++;
      for (int n = 0; n < 4; n++) begin
        int phase = (step + n * 50) % 200;
        int triangle = (phase < 100) ? phase : 200 - phase;
        wander_ps[n]   = (n % 2 == 0 ? 1 : -1) * (triangle * 30 - 1500);
        dco_skew_ps[n] = triangle * 2 - 100;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  int     passed = 0;
  int     failed = 0;
  int     words_checked [4];
  int     words_wrong [4];
  longint wrong_since [4];
  logic [3:0] upset_expected = '0;
  logic [3:0] ready_seen = '0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("[%0t ns] PASS %s", $time / 1000, what);
    end else begin
      failed++;
      $display("[%0t ns] FAIL %s", $time / 1000, what);
      if (!$test$plusargs("keep_going")) begin
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1, "ADC capture test failed");
      end
    end
  endtask

  initial for (int n = 0; n < 4; n++) begin
    words_checked[n] = 0;
    words_wrong[n]   = 0;
    wrong_since[n]   = -1;
  end

  // Every word of a ready ADC must hold the channel codes of its label
  always @(posedge clk_img) begin
    for (int n = 0; n < 4; n++) begin
      if (word_valid[n] && adc_ready[n]) begin
        // Set on every word, as a block variable is static here
        bit wrong;
        wrong = 1'b0;
        for (int l = 0; l < 8; l++)
          if (word_samples[n][l*12 +: 12] != sample_code(longint'(word_index[n]) - PIPELINE, n * 8 + l))
            wrong = 1'b1;
        words_checked[n]++;
        if (wrong) begin
          words_wrong[n]++;
          if (wrong_since[n] < 0) begin
            wrong_since[n] = $time;
            for (int l = 0; l < 8; l++)
              if (word_samples[n][l*12 +: 12] != sample_code(longint'(word_index[n]) - PIPELINE, n * 8 + l))
                $display("[%0t ns] ADC %0d word %0d lane %0d holds 0x%03h, 0x%03h expected", $time / 1000,
                         n, word_index[n], l, word_samples[n][l*12 +: 12],
                         sample_code(longint'(word_index[n]) - PIPELINE, n * 8 + l));
          end
        end
      end

      if (adc_fault[n] || adc_lost[n] || !adc_ready[n]) wrong_since[n] = -1;
      if (wrong_since[n] >= 0 && $time - wrong_since[n] > US) begin
        check(1'b0, $sformatf("ADC %0d words mislabelled for 1 us without a fault", n));
        wrong_since[n] = -1;
      end

      if (adc_ready[n]) ready_seen[n] = 1'b1;
      if (!upset_expected[n] && ready_seen[n] && (adc_fault[n] || adc_lost[n] || !adc_ready[n])) begin
        check(1'b0, $sformatf("ADC %0d upset without cause", n));
        ready_seen[n] = 1'b0;
      end
    end
  end

  // Domain resets, loss reports and reset reports since power-up training
  int domain_resets [4];
  int loss_reports [4];
  int reset_reports [4];

  initial for (int n = 0; n < 4; n++) begin
    domain_resets[n] = 0;
    loss_reports[n]  = 0;
    reset_reports[n] = 0;
  end

  for (genvar n = 0; n < 4; n++) begin : g_watch
    bit released = 1'b0;
    always @(negedge adc_rst[n]) released = 1'b1;
    always @(posedge adc_rst[n]) if (released) domain_resets[n]++;
    always @(posedge adc_lost[n]) loss_reports[n]++;
    always @(posedge adc_reset[n]) reset_reports[n]++;
  end

  typedef struct {
    int resets;
    int losses;
    int reports;
  } tally_t;

  function automatic tally_t tally(input int n);
    return '{domain_resets[n], loss_reports[n], reset_reports[n]};
  endfunction

  // A retrain resets the domain once and shows adc_reset, never adc_lost
  task automatic check_retrain(input int n, input tally_t start, input bit lost_expected,
                               input string what);
    tally_t now = tally(n);
    check(now.resets == start.resets + 1 && now.reports == start.reports + 1 &&
          (now.losses > start.losses) == lost_expected,
          $sformatf("%s: ADC %0d domain resets %0d, adc_reset shown %0d, losses %0d (expected 1, 1, %0d)",
                    what, n, now.resets - start.resets, now.reports - start.reports,
                    now.losses - start.losses, lost_expected));
  endtask

  // Event log
  logic [3:0] ready_q = '0, lost_q = '0;
  always @(posedge clk_img) begin
    for (int n = 0; n < 4; n++) begin
      if (adc_fault[n])             $display("[%0t ns] ADC %0d fault", $time / 1000, n);
      if (adc_ready[n] != ready_q[n]) $display("[%0t ns] ADC %0d ready %b", $time / 1000, n, adc_ready[n]);
      if (adc_lost[n] != lost_q[n])   $display("[%0t ns] ADC %0d lost %b", $time / 1000, n, adc_lost[n]);
    end
    ready_q <= adc_ready;
    lost_q  <= adc_lost;
  end

  // Frames and rejoins
  // While the sequencer runs, an ADC may only become ready within a few
  // cycles of the firing event of a frame's last firing. A frame counts as
  // flagged for an ADC if that ADC was lost, faulted, reset or not ready at
  // any time from the event of its first firing to that of the next frame.
  localparam int MAX_FRAMES = 4096;

  longint     boundary_time = -1;
  int         rejoins = 0;
  int         rejoin_errors = 0;
  logic [3:0] frame_upset = '0;
  logic [3:0] frame_lost = '0;
  logic [3:0] frame_reset = '0;
  logic [3:0] frame_flagged [MAX_FRAMES];
  logic [3:0] frame_lost_flag [MAX_FRAMES];
  logic [3:0] frame_reset_flag [MAX_FRAMES];
  bit         frame_seen [MAX_FRAMES];
  int         frame_now = -1;

  always @(posedge clk_img) begin
    if (firing_event_valid && firing_event.firing == 5'd31) boundary_time = $time;

    if (firing_event_valid && firing_event.firing == 5'd0) begin
      if (frame_now >= 0 && frame_now < MAX_FRAMES) begin
        frame_flagged[frame_now]    = frame_upset;
        frame_lost_flag[frame_now]  = frame_lost;
        frame_reset_flag[frame_now] = frame_reset;
        frame_seen[frame_now]       = 1'b1;
      end
      frame_now   = int'(firing_event.frame);
      frame_upset = '0;
      frame_lost  = '0;
      frame_reset = '0;
    end

    for (int n = 0; n < 4; n++) begin
      if (!adc_ready[n] || adc_lost[n] || adc_fault[n] || adc_reset[n]) frame_upset[n] = 1'b1;
      // The kinds that the record sequencer gives a frame
      if (adc_lost[n]) frame_lost[n] = 1'b1;
      if (adc_reset[n] || (!adc_ready[n] && !adc_lost[n])) frame_reset[n] = 1'b1;
      if (running && adc_ready[n] && !ready_q[n]) begin
        rejoins++;
        if (boundary_time < 0 || $time - boundary_time > 40_000) begin
          rejoin_errors++;
          $display("[%0t ns] ADC %0d rejoined %0d ns after the last frame boundary", $time / 1000, n,
                   boundary_time < 0 ? -1 : ($time - boundary_time) / 1000);
        end
      end
    end
  end

  // Trainer steps, with +trace
  bit trace = $test$plusargs("trace");
  logic [4:0] trainer_state_q;
  always @(posedge clk_img) begin
    if (trace && dut.u_trainer.state != trainer_state_q)
      $display("[%0t ns] trainer ADC %0d step %s", $time / 1000, dut.u_trainer.current,
               dut.u_trainer.state.name());
    trainer_state_q <= dut.u_trainer.state;
    for (int n = 0; n < 4; n++)
      if (trace && dut.result_valid[n])
        $display("[%0t ns] ADC %0d engine result %s ok %b", $time / 1000, n,
                 dut.result_command[n].name(), dut.result_ok[n]);
  end

  task automatic wait_ready(input int n, input longint limit, input string what);
    longint start = $time;
    while (!adc_ready[n] && $time - start < limit) @(posedge clk_img);
    check(adc_ready[n] == 1'b1, $sformatf("%s: ADC %0d ready after %0d us", what, n, ($time - start) / US));
  endtask

  task automatic wait_event(input int n, input bit lost_event, input longint limit, input string what,
                            output longint latency);
    longint start = $time;
    while (!(lost_event ? adc_lost[n] : adc_fault[n]) && $time - start < limit) @(posedge clk_img);
    latency = $time - start;
    check((lost_event ? adc_lost[n] : adc_fault[n]) == 1'b1,
          $sformatf("%s: ADC %0d flagged after %0d ns", what, n, latency / 1000));
  endtask

  task automatic check_sync(input string what);
    #(US);
    check(sync_sample[0] == longint'(sync_index) && sync_sample[3] == longint'(sync_index),
          $sformatf("%s: SYNC taken at sample %0d, reported %0d", what, sync_sample[0], sync_index));
  endtask

  task automatic settle(input longint duration);
    int wrong_before [4];
    for (int n = 0; n < 4; n++) wrong_before[n] = words_wrong[n];
    #(duration);
    for (int n = 0; n < 4; n++)
      if (words_wrong[n] != wrong_before[n] && !upset_expected[n])
        check(1'b0, $sformatf("ADC %0d gave %0d wrong words", n, words_wrong[n] - wrong_before[n]));
  endtask

  task automatic drop_dco(input int n, input int edges);
    drop_edges[n]   = edges;
    drop_trigger[n] = ~drop_trigger[n];
  endtask

  task automatic commit(input int period, output bit late);
    @(posedge clk_img);
    commit_frame_word    <= {32'd0, 8'd1, 16'(period), 8'd4};
    commit_frame_request <= 1'b1;
    @(posedge clk_img);
    commit_frame_request <= 1'b0;
    while (!commit_frame_answer) @(posedge clk_img);
    late = commit_frame_late;
  endtask

  task automatic wait_firing(input int firing);
    @(posedge clk_img);
    while (!(firing_event_valid && firing_event.firing == 5'(firing))) @(posedge clk_img);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    longint latency;
    tally_t start;

    #(200_000);
    @(posedge ref_clk) rst_ref <= 1'b0;
    @(posedge clk_img) rst_img <= 1'b0;

    // Power-up training of all four ADCs
    for (int n = 0; n < 4; n++) wait_ready(n, 2000 * US, "power-up training");
    check_sync("power-up training");
    for (int n = 0; n < 4; n++)
      check(lane_taps[n*8] != lane_taps[n*8 + 1] || lane_taps[n*8] != '0,
            $sformatf("ADC %0d taps recorded (lane 0 at %0d)", n, lane_taps[n*8]));
    settle(60 * US);

    // One DCO word lost keeps the FCO frame, so only the word count sees it
    upset_expected[2] = 1'b1;
    start = tally(2);
    drop_dco(2, 12);
    wait_event(2, 1'b0, US, "dropped DCO word", latency);
    wait_ready(2, 400 * US, "retrain after dropped word");
    check_retrain(2, start, 1'b0, "retrain after dropped word");
    upset_expected[2] = 1'b0;
    check_sync("retrain after dropped word");
    settle(40 * US);

    // One DCO cycle lost shifts the divided clock by two bits
    upset_expected[1] = 1'b1;
    start = tally(1);
    drop_dco(1, 2);
    wait_event(1, 1'b0, US, "dropped DCO cycle", latency);
    wait_ready(1, 400 * US, "retrain after dropped cycle");
    check_retrain(1, start, 1'b0, "retrain after dropped cycle");
    upset_expected[1] = 1'b0;
    settle(40 * US);

    // Clock loss and return
    upset_expected[3] = 1'b1;
    start = tally(3);
    dco_enable[3] = 1'b0;
    wait_event(3, 1'b1, US, "clock loss", latency);
    check(latency <= US, $sformatf("clock loss detected within 1 us (%0d ns)", latency / 1000));
    #(30 * US);
    dco_enable[3] = 1'b1;
    wait_ready(3, 500 * US, "retrain after clock return");
    check_retrain(3, start, 1'b1, "retrain after clock return");
    upset_expected[3] = 1'b0;
    settle(40 * US);

    // Host reset of one domain and a host retrain request
    upset_expected[0] = 1'b1;
    start = tally(0);
    @(posedge clk_img) adc_reset_request[0] <= 1'b1;
    @(posedge clk_img) adc_reset_request[0] <= 1'b0;
    repeat (8) @(posedge clk_img);
    check(adc_reset[0] && !adc_ready[0], "host reset of adc0 shown on adc_reset");
    wait_ready(0, 400 * US, "retrain after host reset");
    check(!adc_reset[0], "adc_reset released");
    check_retrain(0, start, 1'b0, "retrain after host reset");
    upset_expected[0] = 1'b0;

    // A second request while the ADC trains has no effect
    upset_expected[1] = 1'b1;
    start = tally(1);
    @(posedge clk_img) retrain_request[1] <= 1'b1;
    @(posedge clk_img) retrain_request[1] <= 1'b0;
    repeat (4) @(posedge clk_img);
    check(!adc_ready[1], "retrain request drops adc_ready");
    while (!adc_training[1]) @(posedge clk_img);
    @(posedge clk_img) retrain_request[1] <= 1'b1;
    @(posedge clk_img) retrain_request[1] <= 1'b0;
    wait_ready(1, 400 * US, "retrain on request");
    check_retrain(1, start, 1'b0, "retrain on request, repeated while training");
    upset_expected[1] = 1'b0;
    settle(40 * US);

    // Short frames from here on, so that rejoins wait for a frame boundary
    begin
      bit late;
      commit(FIRING_PERIOD, late);
      check(!late, "short firing period committed");
      run = 1'b1;
      wait_firing(0);
      wait_firing(0);
    end

    // One lost DCO edge inverts the edge clock, which shifts every lane by a bit
    begin
      int slip_frame, rejoin_frame;
      bit reset_all, lost_none;

      upset_expected[0] = 1'b1;
      start = tally(0);
      drop_dco(0, 1);
      wait_event(0, 1'b0, US, "lost DCO edge", latency);
      slip_frame = frame_now;
      wait_ready(0, 600 * US, "retrain after lost DCO edge");
      rejoin_frame = frame_now;
      check_retrain(0, start, 1'b0, "retrain after lost DCO edge");
      upset_expected[0] = 1'b0;
      settle(100 * US);

      reset_all = 1'b1;
      lost_none = 1'b1;
      for (int f = slip_frame; f <= rejoin_frame + 1; f++)
        $display("[%0t ns] frame %0d: seen %b, flagged %b, reset %b, lost %b", $time / 1000, f,
                 frame_seen[f], frame_flagged[f], frame_reset_flag[f], frame_lost_flag[f]);
      for (int f = slip_frame; f <= rejoin_frame; f++) begin
        if (!frame_seen[f] || !frame_reset_flag[f][0]) reset_all = 1'b0;
        if (!frame_seen[f] || frame_lost_flag[f][0])   lost_none = 1'b0;
      end
      check(reset_all && lost_none && frame_seen[rejoin_frame + 1] && !frame_flagged[rejoin_frame + 1][0],
            $sformatf("frames %0d to %0d flagged as an ADC 0 reset, none as a loss, frame %0d clean",
                      slip_frame, rejoin_frame, rejoin_frame + 1));
    end

    // Clock loss in the middle of a frame and its return
    begin
      int     loss_frame, rejoin_frame, words_before, wrong_before, rejoins_before;
      longint returned, cleared, rejoin_delay;
      bit     trained_early;

      wait_firing(13);
      loss_frame     = frame_now;
      rejoins_before = rejoins;
      upset_expected[2] = 1'b1;
      dco_enable[2] = 1'b0;
      wait_event(2, 1'b1, US, "clock loss mid-frame", latency);
      check(latency < longint'(FIRING_PERIOD) * 25_000,
            $sformatf("clock loss seen within one firing (%0d ns)", latency / 1000));
      repeat (8) @(posedge clk_img);
      check(adc_rst[2] && !adc_ready[2] && adc_ready[0] && adc_ready[1] && adc_ready[3],
            $sformatf("lost ADC 2 domain held in reset and not ready, the others ready (%b %b)",
                      adc_rst, adc_ready));

      #(30 * US);
      dco_enable[2] = 1'b1;
      returned = $time;
      trained_early = 1'b0;
      while (adc_lost[2]) begin
        if (adc_training[2]) trained_early = 1'b1;
        @(posedge clk_img);
      end
      cleared = $time - returned;
      check(!trained_early && cleared >= longint'(PRESENT_CYCLES) * 10_000,
            $sformatf("ADC 2 lost until its clock was present for %0d us, no training before",
                      cleared / US));

      wait_ready(2, 800 * US, "retrain after clock return mid-frame");
      rejoin_frame = frame_now;
      rejoin_delay = $time - boundary_time;
      repeat (2) @(posedge clk_img);
      check(rejoins == rejoins_before + 1 && rejoin_errors == 0 && rejoin_delay <= 40_000,
            $sformatf("ADC 2 rejoined %0d ns after the event of the last firing of frame %0d",
                      rejoin_delay / 1000, rejoin_frame));
      upset_expected[2] = 1'b0;

      words_before = words_checked[2];
      wrong_before = words_wrong[2];
      wait_firing(0);
      wait_firing(0);
      wait_firing(0);
      check(words_checked[2] - words_before > 5000 && words_wrong[2] == wrong_before,
            $sformatf("channels 16 to 23 on the sample of their label after the rejoin, %0d words",
                      words_checked[2] - words_before));

      begin
        bit flagged_all = 1'b1;
        bit others_clean = 1'b1;
        for (int f = loss_frame; f <= rejoin_frame; f++)
          if (!frame_seen[f] || !frame_flagged[f][2]) flagged_all = 1'b0;
        for (int f = loss_frame; f <= rejoin_frame + 1; f++)
          if (!frame_seen[f] || (frame_flagged[f] & 4'b1011) != '0) others_clean = 1'b0;
        check(flagged_all, $sformatf("frames %0d to %0d flagged for ADC 2", loss_frame, rejoin_frame));
        check(frame_lost_flag[loss_frame][2],
              $sformatf("frame %0d flagged as a loss of ADC 2", loss_frame));
        check(frame_seen[rejoin_frame + 1] && !frame_flagged[rejoin_frame + 1][2],
              $sformatf("frame %0d after the rejoin clean for ADC 2", rejoin_frame + 1));
        check(others_clean, "ADCs 0, 1 and 3 clean in every frame of the loss");
      end
    end

    // Totals
    check(rejoin_errors == 0 && rejoins >= 2,
          $sformatf("%0d rejoins while running, all at a frame boundary", rejoins));
    check(slip_count == 32'd5,
          $sformatf("ADC_SLIPS counts the three slips and the word-count faults of both losses (%0d)",
                    slip_count));
    check(loss_count == 32'd2, $sformatf("ADC_LOSSES counts both losses (%0d)", loss_count));
    for (int n = 0; n < 4; n++)
      check(words_checked[n] > 10000 && spi_errors[n] == 0,
            $sformatf("ADC %0d: %0d words checked, %0d in fault windows, %0d SPI errors",
                      n, words_checked[n], words_wrong[n], spi_errors[n]));

    // img reset while running
    // Every ADC is reset with img and trained again, and no loss is shown
    begin
      tally_t start_all [4];
      int     rejoins_before, reset_frame, rejoin_frame;
      bit     reset_all, lost_none;

      wait_firing(20);
      upset_expected = '1;
      rejoins_before = rejoins;
      reset_frame    = frame_now;
      for (int n = 0; n < 4; n++) start_all[n] = tally(n);
      @(posedge clk_img) capture_reset <= 1'b1;
      repeat (20) @(posedge clk_img);
      capture_reset <= 1'b0;
      for (int n = 0; n < 4; n++) wait_ready(n, 2000 * US, "retrain after img reset");
      rejoin_frame = frame_now;
      for (int n = 0; n < 4; n++) check_retrain(n, start_all[n], 1'b0, "retrain after img reset");
      upset_expected = '0;
      wait_firing(0);
      wait_firing(0);
      wait_firing(0);

      reset_all = 1'b1;
      lost_none = 1'b1;
      // Each ADC rejoins at its own boundary, so only the first frame has all four
      for (int f = reset_frame; f <= rejoin_frame; f++) begin
        if (!frame_seen[f] || frame_reset_flag[f] == '0) reset_all = 1'b0;
        if (!frame_seen[f] || frame_lost_flag[f] != '0)  lost_none = 1'b0;
      end
      check(reset_all && frame_reset_flag[reset_frame] == 4'hF && lost_none,
            $sformatf("frames %0d to %0d flagged as ADC resets, frame %0d for every ADC, none as a loss",
                      reset_frame, rejoin_frame, reset_frame));
      check(rejoins - rejoins_before == 4 && rejoin_errors == 0 &&
            frame_seen[rejoin_frame + 1] && frame_flagged[rejoin_frame + 1] == '0,
            $sformatf("%0d rejoins after the img reset, %0d away from a boundary, frame %0d flags %b",
                      rejoins - rejoins_before, rejoin_errors, rejoin_frame + 1,
                      frame_flagged[rejoin_frame + 1]));
    end

    // img reset by a stopped reference
    // The reference stops every ADC clock, so each ADC is shown lost from the
    // reset until it has been trained again, even though its clock is back
    // before img leaves reset
    begin
      tally_t start_all [4];
      int     reset_frame, rejoin_frame;
      bit     lost_all;

      wait_firing(20);
      upset_expected = '1;
      reset_frame    = frame_now;
      for (int n = 0; n < 4; n++) start_all[n] = tally(n);
      @(posedge clk_img) begin
        capture_reset  <= 1'b1;
        reference_lost <= 1'b1;
      end
      repeat (20) @(posedge clk_img);
      capture_reset <= 1'b0;
      repeat (15) @(posedge clk_img);
      reference_lost <= 1'b0;
      repeat (4) @(posedge clk_img);
      check(adc_lost == 4'hF && adc_ready == 4'h0 && loss_count == 32'd4,
            $sformatf("after a reference stop every ADC lost (%b) and counted (%0d)", adc_lost,
                      loss_count));
      for (int n = 0; n < 4; n++) wait_ready(n, 2000 * US, "retrain after a reference stop");
      rejoin_frame = frame_now;
      for (int n = 0; n < 4; n++) check_retrain(n, start_all[n], 1'b1, "retrain after a reference stop");
      upset_expected = '0;
      wait_firing(0);
      wait_firing(0);
      wait_firing(0);

      lost_all = frame_seen[reset_frame] && frame_lost_flag[reset_frame] == 4'hF;
      check(lost_all && frame_seen[rejoin_frame + 1] && frame_flagged[rejoin_frame + 1] == '0,
            $sformatf("frame %0d flagged lost for %b, frame %0d after the rejoin flags %b",
                      reset_frame, frame_lost_flag[reset_frame], rejoin_frame + 1,
                      frame_flagged[rejoin_frame + 1]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ADC capture test failed");
    $finish;
  end

  initial begin
    #(4000 * US);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "ADC capture test timed out");
  end

endmodule
