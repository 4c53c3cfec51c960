// ===========================================================================
// tb_pass_cut.sv
// Cuts of a running pass or copy by record_open
// ===========================================================================

module tb_pass_cut;
  import wfd_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #5 clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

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
  logic                pass_busy          = 1'b0;
  logic                pass_open;
  logic                pass_region;
  logic                pass_first;
  logic                pass_close;
  logic                pass_drained       = 1'b0;
  logic                env_start_valid;
  logic [FRAME_W-1:0]  env_frame;
  logic [GEN_W-1:0]    env_generation;
  frame_flags_t        env_flags;
  logic                env_region;
  logic                frame_closed;
  frame_flags_t        frame_closed_flags;
  logic [31:0]         pass_cut_count;
  logic                copy_start;
  logic [4:0]          copy_firing;
  logic                copy_abort;
  logic                copy_done          = 1'b0;

  pass_control dut (
    .clk_img                 (clk),
    .rst_img                 (rst),
    .record_open             (record_open),
    .record_open_buffer      (record_open_buffer),
    .record_done             (record_done),
    .record_tag              (record_tag),
    .read_buffer             (read_buffer),
    .pass_start              (pass_start),
    .pass_element            (pass_element),
    .pass_generation         (pass_generation),
    .issue_hold              (issue_hold),
    .pass_busy               (pass_busy),
    .pass_open               (pass_open),
    .pass_region             (pass_region),
    .pass_first              (pass_first),
    .pass_close              (pass_close),
    .pass_drained            (pass_drained),
    .sram_reset_seen         (1'b0),
    .env_start_valid         (env_start_valid),
    .env_start_ready         (1'b1),
    .env_frame               (env_frame),
    .env_generation          (env_generation),
    .env_flags               (env_flags),
    .env_region              (env_region),
    .read_busy               (1'b0),
    .read_region             (1'b0),
    .region_stale            (),
    .frame_closed            (frame_closed),
    .frame_closed_flags      (frame_closed_flags),
    .frame_closed_number     (),
    .frame_closed_generation (),
    .pass_cut_count          (pass_cut_count),
    .copy_start              (copy_start),
    .copy_firing             (copy_firing),
    .copy_abort              (copy_abort),
    .copy_done               (copy_done)
  );

  // -------------------------------------------------------------------------
  // Delay generator, accumulator and copy engine models
  // -------------------------------------------------------------------------
  // A pass issues for 60 cycles unless it is held, the accumulator drains
  // 10 cycles after pass_close, and a copy ends 40 cycles after it starts.
  localparam int ISSUE_CYCLES = 60;

  int busy_left  = 0;
  int drain_left = 0;
  int copy_left  = 0;

  always @(posedge clk) begin
    pass_busy    <= (busy_left > 1) || (busy_left > 0 && issue_hold);
    pass_drained <= drain_left == 1;
    copy_done    <= copy_left == 1;
    if (busy_left > 0 && !issue_hold) busy_left <= busy_left - 1;
    if (drain_left > 0)               drain_left <= drain_left - 1;
    if (copy_left > 0)                copy_left  <= copy_abort ? 0 : copy_left - 1;
    if (pass_start) begin
      busy_left <= ISSUE_CYCLES;
      pass_busy <= 1'b1;
    end
    if (pass_close) drain_left <= 10;
    if (copy_start) copy_left  <= 40;
  end

  // -------------------------------------------------------------------------
  // Scenarios
  // -------------------------------------------------------------------------
  // Each scenario images one record, the last firing of its own frame, and
  // opens the record's buffer again at a point of its pass or copy. The
  // point is the sampled edge of record_done, of the fall of pass_busy (so
  // of the entry to CLOSING) or of pass_close, and record_open is sampled
  // offset + 1 edges later.
  typedef enum int {FROM_DONE, FROM_BUSY_LOW, FROM_CLOSE} anchor_t;

  int errors = 0;

  logic    open_armed  = 1'b0;
  anchor_t open_anchor = FROM_DONE;
  int      open_offset = 0;
  int      open_count  = -1;
  logic    busy_q      = 1'b0;

  always @(posedge clk) begin
    busy_q      <= pass_busy;
    record_open <= 1'b0;
    if (open_count == 0) record_open <= 1'b1;
    if (open_count >= 0) open_count <= open_count - 1;
    if (open_armed && ((open_anchor == FROM_DONE && record_done) ||
                       (open_anchor == FROM_BUSY_LOW && busy_q && !pass_busy) ||
                       (open_anchor == FROM_CLOSE && pass_close))) begin
      open_armed <= 1'b0;
      if (open_offset == 0) record_open <= 1'b1;
      else                  open_count  <= open_offset - 1;
    end
  end

  // Sampled edges of the last record_open, start, rise of issue_hold and
  // copy_abort
  int   open_edge  = -1;
  int   start_edge = -1;
  int   hold_edge  = -1;
  int   abort_edge = -1;
  logic hold_q     = 1'b0;

  always @(posedge clk) begin
    hold_q <= issue_hold;
    if (record_open)              open_edge  <= cycle;
    if (pass_start || copy_start) start_edge <= cycle;
    if (issue_hold && !hold_q)    hold_edge  <= cycle;
    if (copy_abort)               abort_edge <= cycle;
  end

  task automatic scenario(input string name, input int frame, input logic snapshot,
                          input anchor_t anchor, input int offset, input logic cut);
    int   start_count;
    int   begin_edge;
    logic closed;
    logic buffer;

    buffer      = 1'(frame);
    start_count = pass_cut_count;
    begin_edge  = cycle;

    open_armed         <= 1'b1;
    open_anchor        <= anchor;
    open_offset        <= offset;
    record_open_buffer <= buffer;
    record_done        <= 1'b1;
    record_tag         <= '0;
    record_tag.frame   <= 32'(frame);
    record_tag.firing  <= 5'd31;
    record_tag.element <= 5'(frame);
    record_tag.snapshot <= snapshot;
    record_tag.buffer  <= buffer;
    @(posedge clk);
    record_done <= 1'b0;

    closed = 1'b0;
    for (int k = 0; k < 400 && !closed; k++) begin
      @(posedge clk);
      if (frame_closed) begin
        closed = 1'b1;
        if (frame_closed_flags[FLAG_PASS_CUT] !== cut) begin
          $display("%s: frame flags %04h", name, frame_closed_flags);
          errors++;
        end
      end
    end
    @(posedge clk);

    if (!closed) begin
      $display("%s: frame never closed", name);
      errors++;
    end
    if (pass_cut_count != 32'(start_count + int'(cut))) begin
      $display("%s: pass_cut_count %0d, was %0d", name, pass_cut_count, start_count);
      errors++;
    end
    if (anchor == FROM_DONE && offset == (snapshot ? 1 : 2) && start_edge != open_edge + 1) begin
      $display("%s: start at %0d, record_open at %0d", name, start_edge, open_edge);
      errors++;
    end

    // The lanes drop pixels from the second cycle after issue_hold, so it
    // must rise within two cycles of record_open.
    if (!snapshot && cut && (hold_edge < begin_edge || hold_edge > open_edge + 2)) begin
      $display("%s: issue_hold at %0d, record_open at %0d", name, hold_edge, open_edge);
      errors++;
    end
    if (!snapshot && !cut && hold_edge >= begin_edge) begin
      $display("%s: pass held although it had read its buffer", name);
      errors++;
    end
    if (snapshot && (cut != (abort_edge >= begin_edge))) begin
      $display("%s: copy_abort %0s", name, abort_edge >= begin_edge ? "given" : "missing");
      errors++;
    end

    repeat (20) @(posedge clk);
  endtask

  // A copy of a new frame starts two cycles after record_done is taken and a
  // first pass three, because it waits out the cycle in which the frame is
  // loaded, so record_open one or two cycles after it meets the start.
  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    scenario("open while the pass starts", 2, 1'b0, FROM_DONE,     2,  1'b1);
    scenario("open while issuing",         3, 1'b0, FROM_DONE,     30, 1'b1);
    scenario("open as closing starts",     4, 1'b0, FROM_BUSY_LOW, 0,  1'b1);
    scenario("open in the read window",    5, 1'b0, FROM_BUSY_LOW, 3,  1'b1);
    scenario("open after the last read",   6, 1'b0, FROM_BUSY_LOW, 4,  1'b0);
    scenario("open while draining",        7, 1'b0, FROM_CLOSE,    2,  1'b0);
    scenario("open while the copy starts", 8, 1'b1, FROM_DONE,     1,  1'b1);
    scenario("open while copying",         9, 1'b1, FROM_DONE,     20, 1'b1);

    if (errors != 0) $fatal(1, "FAIL tb_pass_cut: %0d errors", errors);
    $display("PASS tb_pass_cut: 8 scenarios, %0d passes cut", pass_cut_count);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL tb_pass_cut: timeout");
  end

endmodule
