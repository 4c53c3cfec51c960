// ===========================================================================
// record_buffers.sv
// Conditioning and double-buffered records of 32 channels
// ===========================================================================

module record_buffers
  import wfd_pkg::*;
#(
  parameter int TAIL_CYCLES = 100
) (
  input  logic                                   clk_img,
  input  logic                                   rst_img,
  input  logic                                   rst_settings,

  input  logic [NUM_ADCS-1:0]                    word_valid,
  input  logic [NUM_ADCS-1:0][INDEX_W-1:0]       word_index,
  input  logic [NUM_ADCS-1:0][95:0]              word_samples,
  input  logic [NUM_ADCS-1:0]                    adc_ready,
  input  logic [NUM_ADCS-1:0]                    adc_lost,
  input  logic [NUM_ADCS-1:0]                    adc_fault,
  input  logic [NUM_ADCS-1:0]                    adc_reset,

  input  logic                                   firing_valid,
  input  firing_event_t                          firing_event,

  input  commit_word_t                           commit_word,
  input  commit_control_t                        commit_control,
  output logic [GEN_W-1:0]                       active_generation,

  output logic                                   record_open,
  output logic                                   record_open_buffer,
  output logic                                   record_done,
  output record_tag_t                            record_tag,

  input  logic                                   read_buffer,
  input  logic [1:0][NUM_CHANNELS-1:0][10:0]     read_index,
  output logic [1:0][NUM_CHANNELS-1:0][31:0]     read_pair,

  // snapshot copy through the lane 0 ports, words five cycles after the index
  input  logic                                   snap_read,
  input  logic [10:0]                            snap_index,
  input  logic [3:0]                             snap_group,
  output logic [2:0][31:0]                       snap_words,
  output logic [11:0]                            record_length
);

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------
  logic [11:0]                    pending_start_delay;
  logic [11:0]                    pending_record_length;
  logic [NUM_CHANNELS-1:0][11:0]  pending_offset;
  logic [NUM_CHANNELS-1:0][15:0]  pending_gain;
  logic                           pending_valid;
  logic [GEN_W-1:0]               pending_generation;

  logic [11:0]                    active_start_delay;
  logic [11:0]                    active_record_length;
  logic [NUM_CHANNELS-1:0][11:0]  active_offset;
  logic [NUM_CHANNELS-1:0][15:0]  active_gain;

  logic                           switch_settings;
  logic                           switch_request;
  logic [NUM_ADCS-1:0]            switch_copy;

  // The switch strobe loads about 1,800 flip-flops, so it is registered once
  // and then copied for each ADC group.
  always_ff @(posedge clk_img) switch_request <= switch_settings;

  for (genvar adc = 0; adc < NUM_ADCS; adc++) begin : g_switch
    (* keep *) always_ff @(posedge clk_img) switch_copy[adc] <= switch_request;
  end

  always_ff @(posedge clk_img) begin
    for (int adc = 0; adc < NUM_ADCS; adc++) begin
      if (switch_copy[adc]) begin
        for (int k = 0; k < 8; k++) begin
          active_offset[8*adc + k] <= pending_offset[8*adc + k];
          active_gain[8*adc + k]   <= pending_gain[8*adc + k];
        end
      end
    end
    if (rst_settings) begin
      active_offset <= '0;
      active_gain   <= {NUM_CHANNELS{16'h1000}};
    end
  end

  // The commit words arrive from the register bank across the die, so they
  // are registered here first. The apply strobe follows the last word by the
  // whole geometry conversion, so the extra cycle never reorders them.
  commit_word_t commit_local;

  always_ff @(posedge clk_img) commit_local <= commit_word;

  always_ff @(posedge clk_img) begin
    if (commit_local.valid) begin
      if (commit_local.address == REG_START_DELAY) pending_start_delay   <= commit_local.data[11:0];
      if (commit_local.address == REG_RECORD_LEN)  pending_record_length <= commit_local.data[11:0];
      if (commit_local.address[15:5] == REG_OFFSET[15:5])
        pending_offset[commit_local.address[4:0]] <= commit_local.data[11:0];
      if (commit_local.address[15:5] == REG_GAIN[15:5])
        pending_gain[commit_local.address[4:0]] <= commit_local.data[15:0];
    end
  end

  // Settings and generations are cleared only at power-up, so imaging
  // resumes with them after a reset of img. pending_valid is one logic
  // term without a reset of its own, which the placer put far from its
  // logic.
  always_ff @(posedge clk_img)
    pending_valid <= !rst_settings && !switch_settings && !commit_control.abort_strobe &&
                     (commit_control.apply_strobe || pending_valid);

  always_ff @(posedge clk_img) begin
    if (rst_settings) begin
      pending_generation   <= '0;
      active_generation    <= '0;
      active_start_delay   <= '0;
      active_record_length <= 12'd2048;
    end else begin
      if (commit_control.apply_strobe) pending_generation <= commit_control.generation;
      if (switch_copy[0]) begin
        active_generation    <= pending_generation;
        active_start_delay   <= pending_start_delay;
        active_record_length <= pending_record_length;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Record state
  // -------------------------------------------------------------------------
  logic                             event_waiting;
  firing_event_t                    waiting_event;
  firing_event_t                    current_event;
  logic [2:0]                       arming;
  logic [1:0]                       settle;
  logic                             armed;
  logic                             opened;
  logic                             record_buffer;
  logic [1:0]                       record_select;
  logic [1:0]                       select_pending;
  logic [1:0]                       write_select;
  logic                             open_pending;
  logic                             first_write;
  logic [NUM_ADCS-1:0]              adc_done;
  logic [NUM_ADCS-1:0]              adc_good;
  logic [NUM_ADCS-1:0][11:0]        words_left;
  logic [NUM_ADCS-1:0]              left_zero;
  logic [NUM_ADCS-1:0]              left_one;
  frame_flags_t                     record_flags;
  logic [1:0][NUM_ADCS-1:0]         buffer_good;

  logic                             tail_valid;
  logic                             tail_ending;
  logic [$clog2(TAIL_CYCLES+1)-1:0] tail_count;
  record_tag_t                      tail_tag;

  logic [NUM_ADCS-1:0]              done_next;
  logic [NUM_ADCS-1:0]              good_next;
  frame_flags_t                     flags_next;
  logic                             complete;
  logic                             idle;

  // -------------------------------------------------------------------------
  // Conditioning per ADC
  // -------------------------------------------------------------------------
  logic [INDEX_W-1:0]              window_start;
  logic [11:0]                     window_length;

  logic [NUM_ADCS-1:0]             write_valid;
  logic [NUM_ADCS-1:0]             write_phase;
  logic [NUM_ADCS-1:0]             write_odd;
  logic [NUM_ADCS-1:0][9:0]        write_address;
  logic [NUM_ADCS-1:0][3:0][15:0]  write_data;
  logic [NUM_ADCS-1:0]             word_written;
  logic [NUM_ADCS-1:0]             word_last;
  logic [NUM_ADCS-1:0]             word_past;
  logic [NUM_ADCS-1:0]             overflow;
  logic [NUM_ADCS-1:0]             ready_seen;
  logic [NUM_ADCS-1:0]             lost_seen;
  logic [NUM_ADCS-1:0]             fault_seen;
  logic [NUM_ADCS-1:0]             reset_seen;

  for (genvar adc = 0; adc < NUM_ADCS; adc++) begin : g_adc
    record_adc u_adc (
      .clk           (clk_img),
      .rst           (rst_img),
      .word_valid    (word_valid[adc]),
      .word_index    (word_index[adc]),
      .word_samples  (word_samples[adc]),
      .adc_ready     (adc_ready[adc]),
      .adc_lost      (adc_lost[adc]),
      .adc_fault     (adc_fault[adc]),
      .adc_reset     (adc_reset[adc]),
      .offset        (active_offset[8*adc +: 8]),
      .gain          (active_gain[8*adc +: 8]),
      .window_start  (window_start),
      .record_length (window_length),
      .window_enable (armed),
      .write_valid   (write_valid[adc]),
      .write_phase   (write_phase[adc]),
      .write_odd     (write_odd[adc]),
      .write_address (write_address[adc]),
      .write_data    (write_data[adc]),
      .word_written  (word_written[adc]),
      .word_last     (word_last[adc]),
      .word_past     (word_past[adc]),
      .overflow      (overflow[adc]),
      .delayed_ready (ready_seen[adc]),
      .delayed_lost  (lost_seen[adc]),
      .delayed_fault (fault_seen[adc]),
      .delayed_reset (reset_seen[adc])
    );
  end

  // -------------------------------------------------------------------------
  // Record sequencing
  // -------------------------------------------------------------------------
  function automatic frame_flags_t fault_flags(input logic [NUM_ADCS-1:0] lost,
                                               input logic [NUM_ADCS-1:0] fault,
                                               input logic [NUM_ADCS-1:0] reset);
    frame_flags_t flags;
    flags = '0;
    for (int adc = 0; adc < NUM_ADCS; adc++) begin
      if (lost[adc])  flags[FLAG_ADC_LOST]  = 1'b1;
      if (fault[adc]) flags[FLAG_ADC_SLIP]  = 1'b1;
      if (reset[adc]) flags[FLAG_ADC_RESET] = 1'b1;
      if (lost[adc] || fault[adc] || reset[adc]) flags[FLAG_ADC0 + adc] = 1'b1;
    end
    return flags;
  endfunction

  // The control block takes the img reset through a register of its own,
  // because the reset copy comes from the clock unit across the die and its
  // LSR terms here are two LUTs deep.
  logic rst_control;

  (* keep *) always_ff @(posedge clk_img) rst_control <= rst_img;

  assign idle            = (arming == '0) && (settle == '0) && !armed;
  assign switch_settings = !rst_control && event_waiting && idle && pending_valid &&
                           (waiting_event.generation == pending_generation);

  always_comb begin
    done_next  = adc_done;
    good_next  = adc_good;
    flags_next = record_flags;
    if (opened) flags_next |= fault_flags(lost_seen, fault_seen, reset_seen);
    flags_next |= fault_flags('0, overflow, '0);
    for (int adc = 0; adc < NUM_ADCS; adc++) begin
      if (!adc_done[adc]) begin
        if (!ready_seen[adc]) begin
          // An ADC that is not ready is lost while its clock is missing and
          // in reset or training otherwise
          done_next[adc] = 1'b1;
          good_next[adc] = 1'b0;
          flags_next |= fault_flags(lost_seen & (NUM_ADCS'(1) << adc), '0,
                                    ~lost_seen & (NUM_ADCS'(1) << adc));
        end else if (word_last[adc] || word_past[adc]) begin
          done_next[adc] = 1'b1;
          // The record is short or long unless this word, if any, is the
          // last of the window: flags over flops in place of an adder
          // and a compare
          if (word_written[adc] ? !left_one[adc] : !left_zero[adc])
            flags_next |= fault_flags('0, NUM_ADCS'(1) << adc, '0);
        end
      end
    end
    // Completion is taken from the registered done flags, a cycle after the
    // last ADC's word: done_next gathers the four ADCs' channels from across
    // the die.
    complete = armed && (&adc_done) && !tail_valid;
  end

  // The buffer is taken for writing, and the pass or copy that reads it is
  // cut, only with the record's first written word, START_DELAY samples
  // after the trigger. The select reaches the channels in the same cycle as
  // that word, so it bypasses its register once.
  assign first_write  = open_pending && (|write_valid);
  assign write_select = first_write ? select_pending : record_select;

  // open_pending is written as one expression, so that it takes no reset
  // or enable of its own: with a reset net of its own, its flop was placed
  // far from its logic.
  always_ff @(posedge clk_img)
    open_pending <= !rst_control && !complete && !first_write && (arming[2] || open_pending);

  always_ff @(posedge clk_img) begin
    record_open <= 1'b0;
    record_done <= 1'b0;

    if (rst_control) begin
      event_waiting <= 1'b0;
      arming        <= '0;
      settle        <= '0;
      armed         <= 1'b0;
      opened        <= 1'b0;
      record_buffer <= 1'b1;
      record_select <= '0;
      adc_done      <= '0;
      adc_good      <= '0;
      record_flags  <= '0;
      buffer_good   <= '0;
      tail_valid    <= 1'b0;
      tail_ending   <= 1'b0;
      window_start  <= '0;
      window_length <= '0;
    end else begin
      // Event intake
      if (firing_valid) begin
        event_waiting <= 1'b1;
        waiting_event <= firing_event;
      end else if (event_waiting && idle) begin
        event_waiting <= 1'b0;
      end

      arming <= {arming[1:0], event_waiting && idle};
      if (event_waiting && idle) current_event <= waiting_event;

      // Open the window with the settings of the record's generation. Words
      // already in the conditioning pipeline were tested against the old
      // window, so recording starts two cycles later.
      if (settle != '0) begin
        settle <= settle - 1'b1;
        if (settle == 2'd1) armed <= 1'b1;
      end

      if (arming[2]) begin
        settle             <= 2'd2;
        opened             <= 1'b0;
        record_buffer      <= !record_buffer;
        select_pending     <= record_buffer ? 2'b01 : 2'b10;
        record_open_buffer <= !record_buffer;
        window_start       <= current_event.sample_index + INDEX_W'(active_start_delay);
        window_length      <= active_record_length;
        adc_done           <= '0;
        adc_good           <= '1;
        for (int adc = 0; adc < NUM_ADCS; adc++) begin
          words_left[adc] <= active_record_length;
          left_zero[adc]  <= (active_record_length == 12'd0);
          left_one[adc]   <= (active_record_length == 12'd1);
        end
        record_flags       <= '0;
      end

      if (first_write) begin
        record_select <= select_pending;
        record_open   <= 1'b1;
      end

      // Recording
      if (armed) begin
        adc_done     <= done_next;
        adc_good     <= good_next;
        record_flags <= flags_next;
        if ((|word_written) || (&done_next)) opened <= 1'b1;
        for (int adc = 0; adc < NUM_ADCS; adc++)
          if (word_written[adc] && !adc_done[adc]) begin
            words_left[adc] <= words_left[adc] - 1'b1;
            left_zero[adc]  <= left_one[adc];
            left_one[adc]   <= (words_left[adc] == 12'd2);
          end
      end

      if (complete) begin
        armed                      <= 1'b0;
        record_select              <= '0;
        buffer_good[record_buffer] <= good_next;
        tail_valid                 <= 1'b1;
        tail_count                 <= '0;
      end

      // Fault tail, its last cycle flagged one ahead for the tag enable
      tail_ending <= tail_valid && (tail_count == ($bits(tail_count))'(TAIL_CYCLES - 2));

      if (tail_valid) begin
        tail_count     <= tail_count + 1'b1;
        if (tail_ending) begin
          tail_valid  <= 1'b0;
          record_done <= 1'b1;
          record_tag  <= tail_tag;
          record_tag.flags <= tail_tag.flags | fault_flags(lost_seen, fault_seen, reset_seen);
        end
      end
    end
  end

  // The tail's tag follows the record while no tail runs and is held from
  // the completion, a cycle before tail_valid rises, so it takes the
  // completion's values. Its 120 flops are enabled by tail_valid alone: as
  // an enable, the completion ran from the done flags across the die into
  // them. Nothing reads the tag outside the tail.
  always_ff @(posedge clk_img) begin
    if (!tail_valid) begin
      tail_tag.frame      <= current_event.frame;
      tail_tag.firing     <= current_event.firing;
      tail_tag.element    <= current_event.element;
      tail_tag.generation <= current_event.generation;
      tail_tag.snapshot   <= current_event.snapshot;
      tail_tag.flags      <= flags_next;
      tail_tag.buffer     <= record_buffer;
    end else begin
      tail_tag.flags      <= tail_tag.flags | fault_flags(lost_seen, fault_seen, reset_seen);
    end
  end

  // -------------------------------------------------------------------------
  // Channel buffers
  // -------------------------------------------------------------------------
  logic [NUM_ADCS-1:0] read_good;

  always_ff @(posedge clk_img) read_good <= buffer_good[read_buffer];

  assign record_length = active_record_length;

  // Snapshot words, channels 3g to 3g+2 of the pair read four cycles back.
  // The snapshot index is registered first, once per half beside its
  // records, because it comes from the SRAM unit and fans out to every
  // channel on both sides of the die.
  logic [1:0]       snap_read_q;
  logic [1:0][10:0] snap_index_q;
  logic [3:0][3:0]  snap_group_delay;

  always_ff @(posedge clk_img) snap_group_delay <= {snap_group_delay[2:0], snap_group};

  // Each half of the channels is gathered beside its own records and the two
  // halves are then ORed, the half that does not hold the group giving zero.
  // Group 10 has no third channel, and groups 11 to 15 never come.
  logic [1:0][2:0][31:0] snap_half;

  for (genvar half = 0; half < 2; half++) begin : g_snap_half
    logic        read_copy;
    logic [10:0] index_copy;

    (* keep *)
    always_ff @(posedge clk_img) begin
      read_copy  <= snap_read;
      index_copy <= snap_index;
    end

    assign snap_read_q[half]  = read_copy;
    assign snap_index_q[half] = index_copy;

    for (genvar word = 0; word < 3; word++) begin : g_snap_word
      logic [15:0][31:0] choice;
      logic [31:0]       gathered;

      for (genvar group = 0; group < 16; group++) begin : g_group
        localparam int CHANNEL = 3 * group + word;

        if (CHANNEL < NUM_CHANNELS && CHANNEL / (NUM_CHANNELS / 2) == half) begin : g_channel
          assign choice[group] = read_pair[0][CHANNEL];
        end else begin : g_none
          assign choice[group] = '0;
        end
      end

      always_ff @(posedge clk_img) gathered <= choice[snap_group_delay[3]];

      assign snap_half[half][word] = gathered;
    end
  end

  always_ff @(posedge clk_img) snap_words <= snap_half[0] | snap_half[1];

  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_channel
    localparam int ADC  = channel / LANES_PER_ADC;
    localparam int LANE = channel % LANES_PER_ADC;
    localparam int HALF = channel / (NUM_CHANNELS / 2);

    logic [1:0][10:0] channel_index;
    logic [1:0][31:0] channel_pair;

    assign channel_index[0]     = snap_read_q[HALF] ? snap_index_q[HALF] : read_index[0][channel];
    assign channel_index[1]     = read_index[1][channel];
    assign read_pair[0][channel] = channel_pair[0];
    assign read_pair[1][channel] = channel_pair[1];

    record_channel u_channel (
      .clk           (clk_img),
      .write_select  (write_select),
      .write_enable  (write_valid[ADC] && (write_phase[ADC] == 1'(LANE / 4))),
      .write_odd     (write_odd[ADC]),
      .write_address (write_address[ADC]),
      .write_data    (write_data[ADC][LANE % 4]),
      .read_buffer   (read_buffer),
      .read_enable   (read_good[ADC]),
      .read_index    (channel_index),
      .read_pair     (channel_pair)
    );
  end

endmodule
