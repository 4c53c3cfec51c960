// ===========================================================================
// fire_sequencer.sv
// Sample index, firing schedule, pulser triggers and ADC SYNC
// ===========================================================================

module fire_sequencer
  import wfd_pkg::*;
#(
  parameter int SYNC_LEAD  = 8,
  parameter int SYNC_WIDTH = 4
) (
  input  logic          clk_ref,
  input  logic          rst_ref,
  input  logic          clk_img,
  input  logic          rst_img,

  // Pins
  output logic [31:0]   pulse_trig,
  output logic          adc_sync,
  input  logic          interlock_n,

  // Run control and status in img
  input  logic          run,
  input  logic [31:0]   frames,
  input  logic          snapshot_request,
  output logic          running,
  output logic [31:0]   frame_number,
  output logic          firing_event_valid,
  output firing_event_t firing_event,

  // Settings commit in img
  input  logic          commit_frame_request,
  input  logic [63:0]   commit_frame_word,
  output logic          commit_frame_answer,
  output logic          commit_frame_late,

  // Ramp restart for the ADC trainer in img
  input  logic          sync_request,
  output logic          sync_answer,
  output logic [31:0]   sync_index
);

  localparam int MIN_PERIOD  = 16;
  localparam int IMG_QUIET   = 8;

  typedef struct packed {
    logic [FRAME_W-1:0] first_frame;
    logic [GEN_W-1:0]   generation;
    logic [15:0]        firing_period;
    logic [7:0]         trigger_width;
  } settings_t;

  localparam settings_t DEFAULTS = '{
    '0,          // first_frame
    '0,          // generation
    16'd6250,    // firing_period
    8'd4         // trigger_width
  };

  // ref side
  logic                 run_ref, run_ref_q, interlock_ok;
  logic                 commit_valid_ref, commit_tag_ref;
  logic                 frames_valid_ref, frames_tag_ref;
  logic [31:0]          frames_word_ref, frames_ref;
  logic                 frames_reached;
  settings_t            commit_ref;
  logic                 sync_valid_ref, sync_tag_ref;
  logic                 snapshot_valid_ref, snapshot_tag_ref;
  logic [INDEX_W-1:0]   sample_index;
  logic                 active_run;
  logic [15:0]          countdown;
  logic [FRAME_W-1:0]   next_frame;
  logic [4:0]           next_firing;
  logic                 slot_now, fire_now, frame_start, switch_now, started, commit_repeat;
  settings_t            active, pending;
  logic                 pending_valid;
  // The frame field of the settings in force is not needed again
  /* verilator lint_off UNUSEDSIGNAL */
  settings_t            next_settings;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]          next_period;
  logic                 snapshot_pending, frame_snapshot;
  logic [7:0]           trigger_left;
  logic                 event_send;
  firing_event_t        event_ref;
  logic                 answer_send, answer_late;
  logic                 sync_busy, sync_level;
  logic [INDEX_W-1:0]   sync_target;
  logic [2:0]           sync_left;
  logic                 sync_send;

  // img side
  logic                 event_valid_img, answer_valid_img, sync_valid_img;
  firing_event_t        event_img;
  logic                 answer_late_img;
  logic [INDEX_W-1:0]   sync_index_img;
  logic [3:0]           img_quiet;

  // -------------------------------------------------------------------------
  // Crossings from img
  // -------------------------------------------------------------------------
  // Words sent from img carry a set tag bit. A reset of img alone clears the
  // held word, so a transfer that the reset fakes arrives with the tag clear
  // and is dropped.
  sync_bit u_run_sync (
    .clk (clk_ref), .rst (rst_ref), .d (run), .q (run_ref));

  sync_bit u_interlock_sync (
    .clk (clk_ref), .rst (rst_ref), .d (interlock_n), .q (interlock_ok));

  word_handshake #(.WIDTH(1 + $bits(settings_t))) u_commit (
    .src_clk   (clk_img),
    .src_rst   (rst_img),
    .src_send  (commit_frame_request),
    .src_word  ({1'b1, commit_frame_word}),
    .src_busy  (),
    .dst_clk   (clk_ref),
    .dst_rst   (rst_ref),
    .dst_valid (commit_valid_ref),
    .dst_word  ({commit_tag_ref, commit_ref})
  );

  // FRAMES acts directly, so the handshake repeats its value without pause
  word_handshake #(.WIDTH(33)) u_frames (
    .src_clk   (clk_img),
    .src_rst   (rst_img),
    .src_send  (1'b1),
    .src_word  ({1'b1, frames}),
    .src_busy  (),
    .dst_clk   (clk_ref),
    .dst_rst   (rst_ref),
    .dst_valid (frames_valid_ref),
    .dst_word  ({frames_tag_ref, frames_word_ref})
  );

  word_handshake #(.WIDTH(1)) u_sync_request (
    .src_clk   (clk_img),
    .src_rst   (rst_img),
    .src_send  (sync_request),
    .src_word  (1'b1),
    .src_busy  (),
    .dst_clk   (clk_ref),
    .dst_rst   (rst_ref),
    .dst_valid (sync_valid_ref),
    .dst_word  (sync_tag_ref)
  );

  word_handshake #(.WIDTH(1)) u_snapshot_request (
    .src_clk   (clk_img),
    .src_rst   (rst_img),
    .src_send  (snapshot_request),
    .src_word  (1'b1),
    .src_busy  (),
    .dst_clk   (clk_ref),
    .dst_rst   (rst_ref),
    .dst_valid (snapshot_valid_ref),
    .dst_word  (snapshot_tag_ref)
  );

  // -------------------------------------------------------------------------
  // Schedule
  // -------------------------------------------------------------------------
  // A run stops at a frame boundary, so a frame once started is fired whole
  assign slot_now    = active_run && countdown == '0;
  assign fire_now    = slot_now && (next_firing != '0 || run_ref);
  assign frame_start = fire_now && next_firing == '0;
  assign switch_now  = frame_start && pending_valid && pending.first_frame == next_frame;

  // Frame F has started once its first trigger is out or going out now
  assign started = active_run &&
                   (commit_ref.first_frame < next_frame ||
                    (commit_ref.first_frame == next_frame && (next_firing != '0 || fire_now)));

  // The register bank asks again for a target that an img reset may have
  // lost, and a generation already taken for the same frame is answered as
  // accepted again.
  assign commit_repeat = (pending_valid && pending.generation == commit_ref.generation &&
                          pending.first_frame == commit_ref.first_frame) ||
                         (active.generation == commit_ref.generation &&
                          active.first_frame == commit_ref.first_frame);

  always_comb begin
    next_settings = switch_now ? pending : active;
    next_period   = (next_settings.firing_period < 16'(MIN_PERIOD)) ? 16'(MIN_PERIOD)
                                                                   : next_settings.firing_period;
  end

  always_ff @(posedge clk_ref) begin
    answer_send <= 1'b0;

    if (rst_ref) begin
      sample_index     <= '0;
      run_ref_q        <= 1'b0;
      active_run       <= 1'b0;
      countdown        <= '0;
      next_frame       <= '0;
      next_firing      <= '0;
      active           <= DEFAULTS;
      pending          <= DEFAULTS;
      pending_valid    <= 1'b0;
      snapshot_pending <= 1'b0;
      frame_snapshot   <= 1'b0;
      answer_late      <= 1'b0;
      frames_ref       <= '0;
      frames_reached   <= 1'b0;
    end else begin
      sample_index <= sample_index + 1'b1;
      run_ref_q    <= run_ref;

      if (frames_valid_ref && frames_tag_ref) frames_ref <= frames_word_ref;
      frames_reached <= frames_ref != '0 && next_frame + 1'b1 >= frames_ref;

      // Start on a rising RUN
      if (!active_run && run_ref && !run_ref_q) begin
        active_run  <= 1'b1;
        countdown   <= '0;
        next_frame  <= '0;
        next_firing <= '0;
      end

      // Firing, and the stop after the last firing of a frame
      if (active_run) begin
        countdown <= countdown - 1'b1;
        if (slot_now && !fire_now) active_run <= 1'b0;
        if (fire_now) begin
          countdown   <= next_period - 1'b1;
          next_firing <= next_firing + 1'b1;
          if (next_firing == 5'd31) begin
            next_frame <= next_frame + 1'b1;
            if (!run_ref || frames_reached) active_run <= 1'b0;
          end
        end
      end

      // Settings
      if (switch_now) begin
        active        <= pending;
        pending_valid <= 1'b0;
      end

      if (commit_valid_ref && commit_tag_ref) begin
        answer_send <= 1'b1;
        answer_late <= started && !commit_repeat;
        if (!started) begin
          pending       <= commit_ref;
          pending_valid <= 1'b1;
        end
      end

      // Snapshot frames start at a frame boundary
      if (frame_start) begin
        frame_snapshot   <= snapshot_pending;
        snapshot_pending <= 1'b0;
      end
      if (snapshot_valid_ref && snapshot_tag_ref) snapshot_pending <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Pulser triggers
  // -------------------------------------------------------------------------
  // The trigger and SYNC registers are asked into the I/O cells, so every
  // pin has the same clock-to-out path.
  (* syn_useioff = 1 *) logic [31:0] trigger_q;
  (* syn_useioff = 1 *) logic        sync_q;

  // An open interlock holds only this register low. The schedule, the
  // firing events and so the records and imaging go on.
  always_ff @(posedge clk_ref) begin
    if (rst_ref || !interlock_ok) begin
      trigger_q    <= '0;
      trigger_left <= '0;
    end else if (fire_now) begin
      trigger_q    <= (next_settings.trigger_width != '0) ? 32'(1) << next_firing : '0;
      trigger_left <= next_settings.trigger_width - 1'b1;
    end else if (trigger_left != '0) begin
      trigger_left <= trigger_left - 1'b1;
    end else begin
      trigger_q <= '0;
    end
  end

  assign pulse_trig = trigger_q;

  // -------------------------------------------------------------------------
  // Firing events to img
  // -------------------------------------------------------------------------
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      event_send <= 1'b0;
      event_ref  <= '0;
    end else begin
      event_send <= fire_now;
      if (fire_now) begin
        event_ref.sample_index <= sample_index + 1'b1;
        event_ref.frame        <= next_frame;
        event_ref.firing       <= next_firing;
        event_ref.element      <= next_firing;
        event_ref.generation   <= next_settings.generation;
        event_ref.snapshot     <= frame_start ? snapshot_pending : frame_snapshot;
      end
    end
  end

  word_handshake #(.WIDTH($bits(firing_event_t))) u_event (
    .src_clk   (clk_ref),
    .src_rst   (rst_ref),
    .src_send  (event_send),
    .src_word  (event_ref),
    .src_busy  (),
    .dst_clk   (clk_img),
    .dst_rst   (rst_img),
    .dst_valid (event_valid_img),
    .dst_word  (event_img)
  );

  word_handshake #(.WIDTH(1)) u_answer (
    .src_clk   (clk_ref),
    .src_rst   (rst_ref),
    .src_send  (answer_send),
    .src_word  (answer_late),
    .src_busy  (),
    .dst_clk   (clk_img),
    .dst_rst   (rst_img),
    .dst_valid (answer_valid_img),
    .dst_word  (answer_late_img)
  );

  // -------------------------------------------------------------------------
  // ADC SYNC
  // -------------------------------------------------------------------------
  // sync_level rises with sample sync_target - 1 and adc_sync follows half a
  // cycle later, so the ADCs first see it high at the edge of sync_target.
  always_ff @(posedge clk_ref) begin
    sync_send <= 1'b0;

    if (rst_ref) begin
      sync_busy   <= 1'b0;
      sync_level  <= 1'b0;
      sync_left   <= '0;
      sync_target <= '0;
    end else begin
      if (sync_valid_ref && sync_tag_ref && !sync_busy) begin
        sync_busy   <= 1'b1;
        sync_target <= sample_index + INDEX_W'(SYNC_LEAD);
      end

      if (sync_busy && sample_index + INDEX_W'(2) == sync_target) begin
        sync_level <= 1'b1;
        sync_left  <= 3'(SYNC_WIDTH - 1);
        sync_send  <= 1'b1;
      end else if (sync_left != '0) begin
        sync_left <= sync_left - 1'b1;
      end else if (sync_level) begin
        sync_level <= 1'b0;
        sync_busy  <= 1'b0;
      end
    end
  end

  always_ff @(negedge clk_ref) begin
    if (rst_ref) sync_q <= 1'b0;
    else         sync_q <= sync_level;
  end

  assign adc_sync = sync_q;

  word_handshake #(.WIDTH(INDEX_W)) u_sync_answer (
    .src_clk   (clk_ref),
    .src_rst   (rst_ref),
    .src_send  (sync_send),
    .src_word  (sync_target),
    .src_busy  (),
    .dst_clk   (clk_img),
    .dst_rst   (rst_img),
    .dst_valid (sync_valid_img),
    .dst_word  (sync_index_img)
  );

  // -------------------------------------------------------------------------
  // img outputs
  // -------------------------------------------------------------------------
  // A reset of img alone can replay the last word of a ref handshake, so
  // deliveries are ignored for IMG_QUIET cycles after the reset.
  sync_bit u_running_sync (
    .clk (clk_img), .rst (rst_img), .d (active_run), .q (running));

  always_ff @(posedge clk_img) begin
    firing_event_valid  <= 1'b0;
    commit_frame_answer <= 1'b0;
    sync_answer         <= 1'b0;

    if (rst_img) begin
      img_quiet         <= 4'(IMG_QUIET);
      frame_number      <= '0;
      firing_event      <= '0;
      commit_frame_late <= 1'b0;
      sync_index        <= '0;
    end else if (img_quiet != '0) begin
      img_quiet <= img_quiet - 1'b1;
    end else begin
      if (event_valid_img) begin
        firing_event_valid <= 1'b1;
        firing_event       <= event_img;
        frame_number       <= event_img.frame;
      end
      if (answer_valid_img) begin
        commit_frame_answer <= 1'b1;
        commit_frame_late   <= answer_late_img;
      end
      if (sync_valid_img) begin
        sync_answer <= 1'b1;
        sync_index  <= sync_index_img;
      end
    end
  end

endmodule
