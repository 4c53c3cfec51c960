// ===========================================================================
// tb_fire_sequencer.sv
// Self-checking testbench of the firing sequencer
// ===========================================================================

`timescale 1ps/1ps

module tb_fire_sequencer;
  import wfd_pkg::*;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------
  logic        ref_clk = 1'b0;
  logic        clk_img = 1'b0;
  logic        rst_ref = 1'b1;
  logic        rst_img = 1'b1;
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
  logic [31:0]   pulse_trig;
  logic          adc_sync;
  logic          interlock_n = 1'b1;
  logic          run = 1'b0;
  logic [31:0]   frames = '0;
  logic          snapshot_request = 1'b0;
  logic          running;
  logic [31:0]   frame_number;
  logic          firing_event_valid;
  firing_event_t firing_event;
  logic          commit_frame_request = 1'b0;
  logic [63:0]   commit_frame_word = '0;
  logic          commit_frame_answer, commit_frame_late;
  logic          sync_request = 1'b0;
  logic          sync_answer;
  logic [31:0]   sync_index;

  fire_sequencer dut (
    .clk_ref              (ref_clk),
    .rst_ref              (rst_ref),
    .clk_img              (clk_img),
    .rst_img              (rst_img),
    .pulse_trig           (pulse_trig),
    .adc_sync             (adc_sync),
    .interlock_n          (interlock_n),
    .run                  (run),
    .frames               (frames),
    .snapshot_request     (snapshot_request),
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
  // Checks
  // -------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("[%0t ns] PASS %s", $time / 1000, what);
    end else begin
      failed++;
      $display("[%0t ns] FAIL %s", $time / 1000, what);
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "sequencer test failed");
    end
  endtask

  // Settings by generation, as committed
  int period_of [256];
  int width_of [256];

  // Triggers seen on the pins, sampled mid-cycle
  typedef struct {
    int          element;
    logic [31:0] start;
    int          width;
  } trigger_t;

  trigger_t    triggers[$];
  trigger_t    open_trigger;
  logic [31:0] trig_q = '0;
  int          trigger_errors = 0;

  always @(negedge ref_clk) begin
    if ($countones(pulse_trig) > 1) trigger_errors++;
    for (int k = 0; k < 32; k++) begin
      if (pulse_trig[k] && !trig_q[k]) begin
        open_trigger.element = k;
        open_trigger.start   = ref_index;
        open_trigger.width   = 0;
      end
      if (pulse_trig[k]) open_trigger.width++;
      if (!pulse_trig[k] && trig_q[k]) triggers.push_back(open_trigger);
    end
    trig_q <= pulse_trig;
  end

  // Every event must match its trigger, and the trigger its settings
  firing_event_t events[$];
  firing_event_t last_event;
  logic [31:0]   last_start = '0;
  bit            have_last = 1'b0;
  int            matched = 0;
  int            event_errors = 0;
  int            event_count = 0;
  bit            cut_allowed = 1'b0;
  bit            matching = 1'b1;

  always @(posedge clk_img) begin
    if (firing_event_valid) begin
      events.push_back(firing_event);
      event_count++;
    end
  end

  always @(posedge clk_img) begin
    while (matching && events.size() != 0 && triggers.size() != 0) begin
      firing_event_t e;
      trigger_t      t;
      e = events.pop_front();
      t = triggers.pop_front();
      if (e.element != 5'(t.element) || e.firing != e.element || e.sample_index != t.start ||
          (t.width != width_of[e.generation] && !cut_allowed)) begin
        event_errors++;
        $display("[%0t ns] event frame %0d firing %0d gen %0d at %0d, trigger %0d at %0d width %0d",
                 $time / 1000, e.frame, e.firing, e.generation, e.sample_index, t.element, t.start, t.width);
      end
      if (have_last && e.frame == last_event.frame + (last_event.firing == 5'd31 ? 1 : 0) &&
          e.firing == last_event.firing + 1'b1 &&
          t.start - last_start != 32'(period_of[last_event.generation])) begin
        event_errors++;
        $display("[%0t ns] interval %0d after generation %0d", $time / 1000, t.start - last_start,
                 last_event.generation);
      end
      last_event = e;
      last_start = t.start;
      have_last  = 1'b1;
      matched++;
    end
  end

  // -------------------------------------------------------------------------
  // Host actions in img
  // -------------------------------------------------------------------------
  task automatic commit(input int frame, input int generation, input int period, input int width,
                        output bit late);
    @(posedge clk_img);
    commit_frame_word    <= {32'(frame), 8'(generation), 16'(period), 8'(width)};
    commit_frame_request <= 1'b1;
    @(posedge clk_img);
    commit_frame_request <= 1'b0;
    while (!commit_frame_answer) @(posedge clk_img);
    late = commit_frame_late;
    if (!late) begin
      period_of[generation] = period;
      width_of[generation]  = width;
    end
  endtask

  task automatic wait_frame(input int frame);
    while (!(firing_event_valid && firing_event.frame == 32'(frame) && firing_event.firing == '0))
      @(posedge clk_img);
  endtask

  task automatic wait_stopped();
    while (running) @(posedge clk_img);
    repeat (20) @(posedge clk_img);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    bit          late;
    int          frame_now;
    logic [31:0] launch;

    period_of[0] = 6250;
    width_of[0]  = 4;

    #(200_000);
    @(posedge ref_clk) rst_ref <= 1'b0;
    @(posedge clk_img) rst_img <= 1'b0;
    repeat (20) @(posedge clk_img);

    // Settings for frame 0 while stopped, then run
    commit(0, 1, 40, 3, late);
    check(!late, "commit before the run is accepted");
    run = 1'b1;
    wait_frame(2);
    check(running && matched >= 60 && event_errors == 0 && trigger_errors == 0,
          $sformatf("two frames fired, %0d triggers match their events", matched));

    // A commit two frames ahead switches at the first trigger of that frame
    frame_now = int'(frame_number);
    commit(frame_now + 2, 2, 48, 5, late);
    check(!late, $sformatf("commit for frame %0d accepted in frame %0d", frame_now + 2, frame_now));
    commit(frame_now, 3, 44, 2, late);
    check(late, "commit for the frame being fired is refused as late");
    commit(frame_now + 2, 2, 48, 5, late);
    check(!late, "a repeated request for the pending generation is accepted again");
    wait_frame(frame_now + 2);
    check(firing_event.generation == 8'd2, "new generation stamped from the first trigger of its frame");
    commit(frame_now + 2, 2, 48, 5, late);
    check(!late, "a repeated request for the generation in force is accepted again");
    wait_frame(frame_now + 3);
    check(event_errors == 0, "period and width follow the committed generation");

    // Snapshot frames start at a frame boundary
    @(posedge clk_img) snapshot_request <= 1'b1;
    @(posedge clk_img) snapshot_request <= 1'b0;
    frame_now = int'(frame_number);
    wait_frame(frame_now + 1);
    check(firing_event.snapshot, "snapshot request marks the next frame");
    wait_frame(frame_now + 2);
    check(!firing_event.snapshot, "the frame after it is imaged again");

    // Ramp restart on a known sample, launched on the falling edge
    @(posedge clk_img) sync_request <= 1'b1;
    @(posedge clk_img) sync_request <= 1'b0;
    @(posedge adc_sync);
    check(ref_clk == 1'b0, "SYNC launched on the falling edge of ref");
    launch = ref_index + 1;
    while (!sync_answer) @(posedge clk_img);
    check(sync_index == launch, $sformatf("SYNC first seen at sample %0d, reported %0d", launch, sync_index));

    // A reset of img alone neither replays an event nor fakes a commit
    matched = 0;
    @(posedge clk_img) rst_img <= 1'b1;
    repeat (3) @(posedge clk_img);
    rst_img <= 1'b0;
    repeat (400) @(posedge clk_img);
    check(!commit_frame_answer && event_errors == 0 && matched > 0,
          $sformatf("img reset alone: firing goes on, %0d triggers matched since", matched));

    // An open interlock holds the triggers low while the schedule goes on
    while (pulse_trig == '0) @(posedge ref_clk);
    cut_allowed = 1'b1;
    interlock_n = 1'b0;
    repeat (3) @(posedge ref_clk);
    #1000;
    check(pulse_trig == '0, "interlock releases the trigger within three ref cycles");
    matching    = 1'b0;
    event_count = 0;
    trigger_errors = 0;
    begin
      int held_triggers;
      held_triggers = triggers.size();
      repeat (200) @(posedge ref_clk);
      check(triggers.size() == held_triggers && pulse_trig == '0 && running && event_count >= 3,
            $sformatf("interlock open: no trigger, %0d firing events, still running", event_count));
    end
    interlock_n = 1'b1;
    @(posedge firing_event_valid);
    repeat (20) @(posedge ref_clk);
    events.delete();
    triggers.delete();
    have_last   = 1'b0;
    cut_allowed = 1'b0;
    matched     = 0;
    matching    = 1'b1;
    repeat (3 * 48 + 20) @(posedge ref_clk);
    check(matched >= 3 && event_errors == 0 && trigger_errors == 0,
          $sformatf("interlock closed: %0d triggers back at their firing slots", matched));

    // Clearing RUN mid-frame lets the frame finish its 32 firings
    while (!(firing_event_valid && firing_event.firing == 5'd3)) @(posedge clk_img);
    frame_now = int'(firing_event.frame);
    run = 1'b0;
    wait_stopped();
    check(last_event.frame == 32'(frame_now) && last_event.firing == 5'd31 && event_errors == 0,
          $sformatf("RUN cleared in firing 3 of frame %0d: firings end with %0d of frame %0d",
                    frame_now, last_event.firing, last_event.frame));
    matched = 0;
    repeat (200) @(posedge ref_clk);
    check(matched == 0 && !running, "no firing after the frame");

    // FRAMES stops the run after that many frames, and acts without a commit
    commit(0, 4, 40, 3, late);
    check(!late, "commit while stopped is accepted");
    frames  = 2;
    matched = 0;
    run = 1'b1;
    wait_frame(0);
    check(firing_event.generation == 8'd4, "a new run starts at frame 0 with the pending settings");
    repeat (2 * 32 * 40 + 400) @(posedge ref_clk);
    check(!running && matched == 64 && event_errors == 0,
          $sformatf("FRAMES of 2 gives %0d triggers and stops", matched));
    repeat (400) @(posedge ref_clk);
    check(!running && matched == 64, "RUN left set does not start another run");

    // FRAMES written during a run counts from the start of that run
    run = 1'b0;
    repeat (20) @(posedge ref_clk);
    frames  = 0;
    matched = 0;
    run = 1'b1;
    wait_frame(1);
    frames = 3;
    wait_stopped();
    check(matched == 96 && last_event.frame == 32'd2 && event_errors == 0,
          $sformatf("FRAMES of 3 written in frame 1 stops after %0d triggers", matched));

    // A FRAMES value already passed ends the run with the frame being fired
    run = 1'b0;
    repeat (20) @(posedge ref_clk);
    frames  = 0;
    run = 1'b1;
    wait_frame(3);
    frames = 1;
    wait_stopped();
    check(last_event.frame == 32'd3 && last_event.firing == 5'd31,
          $sformatf("FRAMES of 1 written in frame 3 stops after frame %0d", last_event.frame));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "sequencer test timed out");
  end

endmodule
