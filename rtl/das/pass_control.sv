// ===========================================================================
// pass_control.sv
// Pass sequencing, pass cuts and frame completion
// ===========================================================================

// A pass is closed toward the accumulator CLOSE_DELAY cycles after its issue
// has ended. The delay must exceed the 8 cycles from issue_enable to a pixel
// of path_delay_gen plus the 16-cycle latency of das_lane.
//
// The last pixel of a pass addresses the buffer in the first cycle of
// CLOSING, so a record opened in the first READ_CYCLES cycles of CLOSING
// still cuts the pass. The lanes drop the pixels of a cut pass from the
// fourth cycle after record_open, which leaves out that last pixel only
// while READ_CYCLES is at most 10.
module pass_control
  import wfd_pkg::*;
#(
  parameter int CLOSE_DELAY = 32,
  parameter int READ_CYCLES = 4
) (
  input  logic                clk_img,
  input  logic                rst_img,

  input  logic                record_open,
  input  logic                record_open_buffer,
  input  logic                record_done,
  input  record_tag_t         record_tag,
  output logic                read_buffer,

  output logic                pass_start,
  output logic [4:0]          pass_element,
  output logic [GEN_W-1:0]    pass_generation,
  output logic                issue_hold,
  input  logic                pass_busy,

  output logic                pass_open,
  output logic                pass_region,
  output logic                pass_first,
  output logic                pass_close,
  input  logic                pass_drained,
  input  logic                sram_reset_seen,

  output logic                env_start_valid,
  input  logic                env_start_ready,
  input  logic                read_busy,
  input  logic                read_region,
  output logic [FRAME_W-1:0]  env_frame,
  output logic [GEN_W-1:0]    env_generation,
  output logic [GEN_W-1:0]    handoff_generation,
  output frame_flags_t        env_flags,
  output logic                env_region,
  output logic [1:0]          region_stale,

  output logic                frame_closed,
  output frame_flags_t        frame_closed_flags,
  output logic [FRAME_W-1:0]  frame_closed_number,
  output logic [GEN_W-1:0]    frame_closed_generation,
  output logic [31:0]         pass_cut_count,
  output logic                frame_lost,
  output logic [FRAME_W-1:0]  frame_lost_number,

  // snapshot copy of a record instead of a pass
  output logic                copy_start,
  output logic [4:0]          copy_firing,
  output logic                copy_abort,
  input  logic                copy_done
);

  localparam int QUEUE_DEPTH = 4;

  // -------------------------------------------------------------------------
  // Completed records, oldest first
  // -------------------------------------------------------------------------
  record_tag_t [QUEUE_DEPTH-1:0] queue_tag;
  logic [QUEUE_DEPTH-1:0]      queue_cut;
  logic [QUEUE_DEPTH-1:0]      queue_gap;
  logic [1:0]                  queue_read;
  logic [1:0]                  queue_write;
  logic [2:0]                  queue_count;
  logic [QUEUE_DEPTH-1:0]      queue_same;
  logic [QUEUE_DEPTH-1:0]      queue_last;
  logic                        queue_full;
  logic                        queue_taken;
  logic                        records_lost;
  record_tag_t                 head_tag;
  logic                        head_cut;
  logic                        head_gap;
  logic                        head_same;
  logic                        head_last;
  logic                        frame_loaded;
  logic [FRAME_W-1:0]          tail_frame;
  logic                        last_lost;
  logic [FRAME_W-1:0]          last_lost_frame;
  logic                        end_pending;
  logic                        end_close;

  assign queue_full  = queue_count == 3'(QUEUE_DEPTH);
  assign queue_taken = record_done && !queue_full;
  assign head_tag    = queue_tag[queue_read];
  assign head_cut    = queue_cut[queue_read];
  assign head_gap    = queue_gap[queue_read];
  assign head_last   = queue_last[queue_read];

  // -------------------------------------------------------------------------
  // Sequencer state
  // -------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    CLOSING,
    DRAIN,
    FINISH,
    CLOSE_EARLY,
    COPY
  } state_t;

  state_t                            state;
  logic                              frame_active;
  logic [FRAME_W-1:0]                frame_number;
  logic [GEN_W-1:0]                  frame_generation;
  frame_flags_t                      frame_flags;
  logic                              first_pending;
  logic                              sram_reset_pending;
  logic [$clog2(CLOSE_DELAY+1)-1:0]  close_count;
  logic                              issue_started;
  logic                              region_held;

  logic                              read_done;
  logic                              handoff_free;
  logic                              frame_ends;
  logic                              pop;
  logic                              frame_load;
  logic                              reset_hit;
  frame_flags_t                      record_flags;
  frame_flags_t                      closing_flags;

  assign handoff_free = !env_start_valid || env_start_ready;
  assign frame_ends   = (state == CLOSE_EARLY) || ((state == FINISH) && head_last);
  assign pop          = (state == FINISH) && (!frame_ends || handoff_free);
  assign frame_load   = (state == IDLE) && (queue_count != '0) && !frame_active;
  assign reset_hit    = sram_reset_seen && frame_active && !frame_ends;

  always_comb begin
    record_flags = '0;
    if (state == FINISH) begin
      record_flags                = head_tag.flags;
      record_flags[FLAG_PASS_CUT] = head_cut || head_gap;
      record_flags[FLAG_SNAPSHOT] = head_tag.snapshot;
    end
    closing_flags = frame_flags | record_flags;
    if (sram_reset_pending || reset_hit) closing_flags[FLAG_SRAM_RESET] = 1'b1;
    if (state == CLOSE_EARLY) begin
      if (head_gap || end_close) closing_flags[FLAG_PASS_CUT]  = 1'b1;
      else                       closing_flags[FLAG_IMG_RESET] = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Queue and cuts
  // -------------------------------------------------------------------------
  // A record whose buffer is opened again is marked cut, unless its pass or
  // copy has already made its last read. A waiting record is then skipped,
  // and a running pass or copy is cut by the states below a cycle later.
  // A record that finds the queue full is lost and counted as a cut pass.
  // The next record taken is marked, so the frame edges that the loss hides
  // are flagged PASS_CUT and never taken for an img reset.
  always_ff @(posedge clk_img) begin
    if (rst_img) begin
      queue_read     <= '0;
      queue_write    <= '0;
      queue_count    <= '0;
      queue_cut      <= '0;
      queue_gap      <= '0;
      records_lost   <= 1'b0;
      pass_cut_count <= '0;
    end else begin
      logic opened_cut;
      opened_cut = 1'b0;

      if (queue_taken) begin
        queue_tag[queue_write]  <= record_tag;
        queue_last[queue_write] <= record_tag.firing == 5'(FIRINGS - 1);
        queue_cut[queue_write]  <= 1'b0;
        queue_gap[queue_write]  <= records_lost;
        queue_write             <= queue_write + 1'b1;
        records_lost            <= 1'b0;
      end else if (record_done) begin
        records_lost <= 1'b1;
      end

      if (pop) queue_read <= queue_read + 1'b1;

      // The load of a frame settles the gap ahead of its first record
      if (frame_load) queue_gap[queue_read] <= 1'b0;

      queue_count <= queue_count + 3'(queue_taken) - 3'(pop);

      if (record_open) begin
        for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
          logic waiting;
          logic read;
          waiting = {1'b0, 2'(slot - int'(queue_read))} < queue_count;
          read    = (2'(slot) == queue_read) && read_done;
          if (waiting && !queue_cut[slot] && (queue_tag[slot].buffer == record_open_buffer) &&
              !read) begin
            queue_cut[slot] <= 1'b1;
            opened_cut      = 1'b1;
          end
        end
      end

      pass_cut_count <= pass_cut_count + 32'(opened_cut) + 32'(record_done && queue_full);
    end
  end

  // A frame whose last record is lost has no record to end it. If records
  // of it were kept, it is closed once they are done, and otherwise it is
  // reported lost, so that the run status still sees its end.
  always_ff @(posedge clk_img) begin
    if (queue_taken)                tail_frame      <= record_tag.frame;
    if (record_done && queue_full) last_lost_frame <= record_tag.frame;
  end

  always_ff @(posedge clk_img) begin
    frame_lost <= 1'b0;
    if (rst_img) begin
      last_lost   <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      last_lost <= record_done && queue_full && record_tag.firing == 5'(FIRINGS - 1);

      if (last_lost) begin
        if ((queue_count != '0 || frame_active) && tail_frame == last_lost_frame)
          end_pending <= 1'b1;
        else
          frame_lost <= 1'b1;
      end

      if (queue_taken || end_close) end_pending <= 1'b0;
    end
  end

  assign frame_lost_number = last_lost_frame;

  // Last read of the head's buffer
  always_ff @(posedge clk_img) begin
    if (rst_img || pop)
      read_done <= 1'b0;
    else if ((state == CLOSING && close_count == ($bits(close_count))'(READ_CYCLES - 1)) ||
             (state == COPY && copy_done))
      read_done <= 1'b1;
  end

  // Each slot keeps its frame test against frame_number as a flag, a cycle
  // behind its operands. A frame number just taken from the head always
  // matches the head, and the other slots are tested again before a pop can
  // bring them up, so the flags are never stale where they are read.
  assign head_same = frame_loaded || queue_same[queue_read];

  always_ff @(posedge clk_img) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (queue_taken && (queue_write == 2'(slot))) queue_same[slot] <= record_tag.frame == frame_number;
      else                                          queue_same[slot] <= queue_tag[slot].frame == frame_number;
    end
  end

  // -------------------------------------------------------------------------
  // Passes and frames
  // -------------------------------------------------------------------------
  // A first pass overwrites the region of the frame two back, so it waits
  // while that frame waits for the envelope or is being read. The test is a
  // cycle behind frame_number, so the cycle after a frame is taken over
  // from the head is held as well.
  always_ff @(posedge clk_img) begin
    region_held <= (env_start_valid && (env_region == frame_number[0])) ||
                   (read_busy && (read_region == frame_number[0]));
  end

  // Loading a frame makes the region of the frame two back due again, so the
  // packets of that frame still waiting for the link are stale from then on
  // until the envelope takes the next frame of the region.
  always_ff @(posedge clk_img) begin
    if (rst_img) begin
      region_stale <= '0;
    end else begin
      if (env_start_valid && env_start_ready) region_stale[env_region] <= 1'b0;
      if (frame_load) region_stale[head_tag.frame[0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk_img) begin
    pass_start   <= 1'b0;
    pass_open    <= 1'b0;
    pass_close   <= 1'b0;
    frame_closed <= 1'b0;
    copy_start   <= 1'b0;
    copy_abort   <= 1'b0;
    frame_loaded <= 1'b0;

    if (rst_img) begin
      state              <= IDLE;
      end_close          <= 1'b0;
      frame_active       <= 1'b0;
      first_pending      <= 1'b0;
      frame_flags        <= '0;
      sram_reset_pending <= 1'b0;
      env_start_valid    <= 1'b0;
      read_buffer        <= 1'b0;
      issue_hold         <= 1'b0;
    end else begin
      if (reset_hit) sram_reset_pending <= 1'b1;
      if (env_start_valid && env_start_ready) env_start_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (queue_count != '0) begin
            if (!frame_active) begin
              frame_active     <= 1'b1;
              frame_number     <= head_tag.frame;
              frame_generation <= head_tag.generation;
              frame_flags      <= '0;
              frame_flags[FLAG_IMG_RESET] <= (head_tag.firing != '0) && !head_gap;
              frame_flags[FLAG_PASS_CUT]  <= (head_tag.firing != '0) && head_gap;
              first_pending    <= 1'b1;
              frame_loaded     <= 1'b1;
            end else if (!head_same) begin
              state <= CLOSE_EARLY;
            end else if (head_cut) begin
              state <= FINISH;
            end else if (head_tag.snapshot) begin
              copy_start  <= 1'b1;
              copy_firing <= head_tag.firing;
              read_buffer <= head_tag.buffer;
              state       <= COPY;
            end else if (!(first_pending && (frame_loaded || region_held))) begin
              pass_start      <= 1'b1;
              pass_open       <= 1'b1;
              pass_element    <= head_tag.element;
              pass_generation <= head_tag.generation;
              pass_region     <= frame_number[0];
              pass_first      <= first_pending;
              read_buffer     <= head_tag.buffer;
              first_pending   <= 1'b0;
              issue_started   <= 1'b0;
              issue_hold      <= 1'b0;
              state           <= ISSUE;
            end
          end else if (end_pending && frame_active) begin
            end_close <= 1'b1;
            state     <= CLOSE_EARLY;
          end
        end

        // pass_busy is valid from the cycle after pass_start. A cut pass
        // stays busy in path_delay_gen, held at its issue point, until the
        // next pass_start ends it. issue_hold also makes the lanes drop the
        // pixels of the cut pass that are still in flight.
        ISSUE: begin
          issue_started <= 1'b1;
          if (head_cut) begin
            issue_hold  <= 1'b1;
            close_count <= '0;
            state       <= CLOSING;
          end else if (issue_started && !pass_busy) begin
            close_count <= '0;
            state       <= CLOSING;
          end
        end

        CLOSING: begin
          if (head_cut) issue_hold <= 1'b1;
          close_count <= close_count + 1'b1;
          if (close_count == ($bits(close_count))'(CLOSE_DELAY - 1)) begin
            pass_close <= 1'b1;
            state      <= DRAIN;
          end
        end

        DRAIN: begin
          if (pass_drained) state <= FINISH;
        end

        // The copy reads the buffer through the lanes' ports, so it is cut
        // like a pass when the buffer is needed again.
        COPY: begin
          if (head_cut) begin
            copy_abort <= 1'b1;
            state      <= FINISH;
          end else if (copy_done) begin
            state <= FINISH;
          end
        end

        default: begin
          if (!frame_ends) begin
            frame_flags <= closing_flags;
            state       <= IDLE;
          end else if (handoff_free) begin
            frame_active            <= 1'b0;
            sram_reset_pending      <= 1'b0;
            end_close               <= 1'b0;
            frame_closed            <= 1'b1;
            state                   <= IDLE;
            if (!closing_flags[FLAG_SNAPSHOT]) env_start_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // The generation that env_generation takes when the hand-off is free, so
  // that a reader can register a compare from the value of the next cycle
  assign handoff_generation = frame_generation;

  // Hand-off and close words
  // They are loaded whenever the hand-off is free and read only with
  // env_start_valid or frame_closed, so their enables stay clear of the
  // state and the closing test.
  always_ff @(posedge clk_img) begin
    frame_closed_flags      <= closing_flags;
    frame_closed_number     <= frame_number;
    frame_closed_generation <= frame_generation;

    if (handoff_free) begin
      env_frame      <= frame_number;
      env_generation <= frame_generation;
      env_flags      <= closing_flags;
      env_region     <= frame_number[0];
    end
  end

endmodule
