// ===========================================================================
// tb_record_buffers.sv
// Record windows, conditioning and tags with lagging ADC streams
// ===========================================================================

module tb_record_buffers;
  import wfd_pkg::*;

  `include "counts.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #5 clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------
  logic [NUM_ADCS-1:0]                  word_valid     = '0;
  logic [NUM_ADCS-1:0][INDEX_W-1:0]     word_index     = '0;
  logic [NUM_ADCS-1:0][95:0]            word_samples   = '0;
  logic [NUM_ADCS-1:0]                  adc_ready      = '1;
  logic [NUM_ADCS-1:0]                  adc_lost       = '0;
  logic [NUM_ADCS-1:0]                  adc_fault      = '0;
  logic [NUM_ADCS-1:0]                  adc_reset      = '0;
  logic                                 firing_valid   = 1'b0;
  firing_event_t                        firing_event   = '0;
  commit_word_t                         commit_word    = '0;
  commit_control_t                      commit_control = '0;
  logic [GEN_W-1:0]                     active_generation;
  logic                                 record_open;
  logic                                 record_open_buffer;
  logic                                 record_done;
  record_tag_t                          record_tag;
  logic                                 read_buffer    = 1'b0;
  logic [1:0][NUM_CHANNELS-1:0][10:0]   read_index     = '0;
  logic [1:0][NUM_CHANNELS-1:0][31:0]   read_pair;

  logic                                 snap_read      = 1'b0;
  logic [10:0]                          snap_index     = '0;
  logic [3:0]                           snap_group     = '0;
  logic [2:0][31:0]                     snap_words;

  record_buffers dut (
    .clk_img            (clk),
    .rst_img            (rst),
    .rst_settings       (rst),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .word_samples       (word_samples),
    .adc_ready          (adc_ready),
    .adc_lost           (adc_lost),
    .adc_fault          (adc_fault),
    .adc_reset          (adc_reset),
    .firing_valid       (firing_valid),
    .firing_event       (firing_event),
    .commit_word        (commit_word),
    .commit_control     (commit_control),
    .active_generation  (active_generation),
    .record_open        (record_open),
    .record_open_buffer (record_open_buffer),
    .record_done        (record_done),
    .record_tag         (record_tag),
    .read_buffer        (read_buffer),
    .read_index         (read_index),
    .read_pair          (read_pair),
    .snap_read          (snap_read),
    .snap_index         (snap_index),
    .snap_group         (snap_group),
    .snap_words         (snap_words),
    .record_length      ()
  );

  // -------------------------------------------------------------------------
  // Scenario
  // -------------------------------------------------------------------------
  logic [8*16-1:0]   firings [FIRING_COUNT];
  logic [5*16-1:0]   faults  [FAULT_COUNT];
  logic [10*16-1:0]  tags    [FIRING_COUNT];
  logic [2*16-1:0]   commits [3 * COMMIT_WORDS];
  logic [15:0]       data    [DATA_WORDS];

  function automatic logic [15:0] tag_field(input int record, input int index);
    return tags[record][(9 - index) * 16 +: 16];
  endfunction

  function automatic logic [11:0] sample_value(input int unsigned index, input int unsigned channel);
    int unsigned value;
    value = index * 32'h9E37_79B1 + channel * 32'h85EB_CA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[15:4];
  endfunction

  initial begin
    $readmemh("firings.hex", firings);
    $readmemh("faults.hex", faults);
    $readmemh("tags.hex", tags);
    $readmemh("commits.hex", commits);
    $readmemh("data.hex", data);
  end

  // -------------------------------------------------------------------------
  // Settings commits
  // -------------------------------------------------------------------------
  task automatic commit(input int generation);
    commit_control.begin_strobe <= 1'b1;
    commit_control.generation   <= GEN_W'(generation);
    @(posedge clk);
    commit_control.begin_strobe <= 1'b0;
    for (int k = 0; k < COMMIT_WORDS; k++) begin
      logic [31:0] line;
      line = commits[(generation - 1) * COMMIT_WORDS + k];
      commit_word <= '{valid: 1'b1, address: line[31:16], data: {16'h0000, line[15:0]}};
      @(posedge clk);
    end
    commit_word               <= '0;
    commit_control.end_strobe <= 1'b1;
    @(posedge clk);
    commit_control.end_strobe   <= 1'b0;
    commit_control.apply_strobe <= 1'b1;
    @(posedge clk);
    commit_control.apply_strobe <= 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Sample source and ADC streams
  // -------------------------------------------------------------------------
  // Samples are produced every 2.5 cycles. Each ADC delivers them after its
  // own lag, which drifts and jitters, so words of one ADC can also arrive on
  // adjacent cycles. Firing events arrive 12 cycles after their trigger
  // sample, later than the first words of ADC 0.
  localparam int EVENT_LATENCY = 12;

  int unsigned  pending_index   [NUM_ADCS][$];
  longint       pending_release [NUM_ADCS][$];
  longint       last_release    [NUM_ADCS];
  int           lost_left       [NUM_ADCS];
  int           reset_left      [NUM_ADCS];
  int           unready_left    [NUM_ADCS];
  int           next_firing = 0;
  int           committed   = 0;

  task automatic produce(input int unsigned index);
    logic [NUM_ADCS-1:0] drop;
    drop = '0;
    adc_fault <= '0;
    for (int n = 0; n < NUM_ADCS; n++) begin
      if (lost_left[n] > 0)    lost_left[n]--;
      if (reset_left[n] > 0)   reset_left[n]--;
      if (unready_left[n] > 0) unready_left[n]--;
    end
    for (int f = 0; f < FAULT_COUNT; f++) begin
      if ({faults[f][79:64], faults[f][63:48]} == index) begin
        int kind;
        int adc;
        kind = int'(faults[f][47:32]);
        adc  = int'(faults[f][31:16]);
        case (kind)
          0: adc_fault[adc] <= 1'b1;
          1: lost_left[adc]    = int'(faults[f][15:0]);
          2: reset_left[adc]   = int'(faults[f][15:0]);
          3: drop[adc]         = 1'b1;
          default: unready_left[adc] = int'(faults[f][15:0]);
        endcase
      end
    end
    for (int n = 0; n < NUM_ADCS; n++) begin
      adc_lost[n]  <= lost_left[n] > 0;
      adc_reset[n] <= reset_left[n] > 0;
      adc_ready[n] <= unready_left[n] == 0;
      if (!drop[n]) begin
        longint release_cycle;
        int     drift;
        drift         = int'((cycle / 37) % 16);
        drift         = drift > 8 ? 16 - drift : drift;
        release_cycle = cycle + 6 + 9 * n + drift + (($urandom % 4) == 0 ? 1 : 0);
        if (release_cycle <= last_release[n]) release_cycle = last_release[n] + 1;
        last_release[n] = release_cycle;
        pending_index[n].push_back(index);
        pending_release[n].push_back(release_cycle);
      end
    end

    if (next_firing < FIRING_COUNT && {firings[next_firing][127:112], firings[next_firing][111:96]} == index) begin
      firing_event_t fire;
      fire.sample_index = index;
      fire.frame        = {firings[next_firing][95:80], firings[next_firing][79:64]};
      fire.firing       = firings[next_firing][52:48];
      fire.element      = firings[next_firing][36:32];
      fire.generation   = firings[next_firing][23:16];
      fire.snapshot     = firings[next_firing][0];
      fork
        begin
          repeat (EVENT_LATENCY) @(posedge clk);
          firing_valid <= 1'b1;
          firing_event <= fire;
          @(posedge clk);
          firing_valid <= 1'b0;
        end
      join_none
      next_firing++;
    end
  endtask

  always @(posedge clk) begin
    for (int n = 0; n < NUM_ADCS; n++) begin
      word_valid[n] <= 1'b0;
      if (pending_index[n].size() > 0 && pending_release[n][0] <= cycle) begin
        int unsigned index;
        index = pending_index[n].pop_front();
        void'(pending_release[n].pop_front());
        word_valid[n] <= 1'b1;
        word_index[n] <= index;
        for (int lane = 0; lane < 8; lane++)
          word_samples[n][12 * lane +: 12] <= sample_value(index, 8 * n + lane);
      end
    end
  end

  initial begin
    for (int n = 0; n < NUM_ADCS; n++) begin
      last_release[n] = 0;
      lost_left[n]    = 0;
      reset_left[n]   = 0;
      unready_left[n] = 0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    commit(1);
    committed = 1;
    for (int unsigned index = 0; index < END_INDEX + 200; index++) begin
      repeat ((index % 2) ? 3 : 2) @(posedge clk);
      produce(index);
      // The next generation is committed once the current one is in use
      if (committed < 3 && next_firing > 0 && int'(firings[next_firing - 1][23:16]) == committed) begin
        automatic int generation = committed + 1;
        fork
          begin
            repeat (20) @(posedge clk);
            commit(generation);
          end
        join_none
        committed++;
      end
    end
    repeat (400) @(posedge clk);
    finish_check();
  end

  // -------------------------------------------------------------------------
  // Tags and read-back
  // -------------------------------------------------------------------------
  int  done_count  = 0;
  int  open_count  = 0;
  int  errors      = 0;
  int  read_queue [$];
  int  pairs_checked = 0;

  always @(posedge clk) begin
    if (!rst && record_open) begin
      if (record_open_buffer !== 1'(open_count % 2)) begin
        $display("record %0d opened in buffer %0d", open_count, record_open_buffer);
        errors++;
      end
      open_count++;
    end
    if (!rst && record_done) begin
      int k;
      k = done_count;
      if (k >= FIRING_COUNT) begin
        $display("unexpected record_done %0d", k);
        errors++;
      end else if (record_tag.frame      !== {tag_field(k, 0), tag_field(k, 1)} ||
                   record_tag.firing     !== tag_field(k, 2)[4:0] ||
                   record_tag.element    !== tag_field(k, 3)[4:0] ||
                   record_tag.generation !== tag_field(k, 4)[GEN_W-1:0] ||
                   record_tag.snapshot   !== tag_field(k, 5)[0] ||
                   record_tag.flags      !== tag_field(k, 6) ||
                   record_tag.buffer     !== tag_field(k, 7)[0]) begin
        $display("record %0d tag: frame %0h firing %0d element %0d generation %0d snapshot %0d flags %04h buffer %0d",
                 k, record_tag.frame, record_tag.firing, record_tag.element, record_tag.generation,
                 record_tag.snapshot, record_tag.flags, record_tag.buffer);
        $display("           want %0h %0d %0d %0d %0d %04h %0d", {tag_field(k, 0), tag_field(k, 1)},
                 tag_field(k, 2), tag_field(k, 3), tag_field(k, 4), tag_field(k, 5),
                 tag_field(k, 6), tag_field(k, 7));
        errors++;
      end
      read_queue.push_back(k);
      done_count++;
    end
  end

  // Pair checks three cycles after each index
  logic       check_valid [4];
  int         check_record [4];
  int         check_index [4][2];
  int         record_base [FIRING_COUNT];

  initial begin
    int base;
    @(negedge rst);
    base = 0;
    for (int k = 0; k < FIRING_COUNT; k++) begin
      record_base[k] = base;
      base += NUM_CHANNELS * int'(tag_field(k, 8));
    end
    forever begin
      int k;
      int length;
      wait (read_queue.size() > 0);
      k      = read_queue.pop_front();
      length = int'(tag_field(k, 8));
      @(posedge clk);
      read_buffer <= tag_field(k, 7)[0];
      repeat (3) @(posedge clk);
      for (int s = 0; s <= length - 2; s++) begin
        for (int j = 0; j < NUM_CHANNELS; j++) begin
          read_index[0][j] <= 11'(s);
          read_index[1][j] <= 11'(length - 2 - s);
        end
        check_valid[0]    <= 1'b1;
        check_record[0]   <= k;
        check_index[0][0] <= s;
        check_index[0][1] <= length - 2 - s;
        @(posedge clk);
        check_valid[0] <= 1'b0;
      end

      // The snapshot path reads the first pairs through the lane 0 ports,
      // three channels a cycle
      snap_read <= 1'b1;
      for (int s = 0; s <= length - 2 && s < 32; s += 2) begin
        for (int g = 0; g < 11; g++) begin
          snap_index      <= 11'(s);
          snap_group      <= 4'(g);
          snap_valid[0]   <= 1'b1;
          snap_record[0]  <= k;
          snap_sample[0]  <= s;
          snap_channel[0] <= 3 * g;
          @(posedge clk);
        end
      end
      snap_read     <= 1'b0;
      snap_valid[0] <= 1'b0;

      // The buffer select must hold until the last snapshot word is out
      repeat (7) @(posedge clk);
    end
  end

  // Snapshot word checks six cycles after each index
  logic snap_valid [7];
  int   snap_record [7];
  int   snap_sample [7];
  int   snap_channel [7];
  int   snap_checked = 0;

  initial snap_valid[0] = 1'b0;

  always @(posedge clk) begin
    for (int d = 1; d < 7; d++) begin
      snap_valid[d]   <= snap_valid[d-1];
      snap_record[d]  <= snap_record[d-1];
      snap_sample[d]  <= snap_sample[d-1];
      snap_channel[d] <= snap_channel[d-1];
    end
    if (snap_valid[6]) begin
      int length;
      length = int'(tag_field(snap_record[6], 8));
      for (int c = 0; c < 3 && snap_channel[6] + c < NUM_CHANNELS; c++) begin
        int at;
        at = record_base[snap_record[6]] + (snap_channel[6] + c) * length + snap_sample[6];
        if (snap_words[c] !== {data[at + 1], data[at]}) begin
          if (errors < 20)
            $display("record %0d snapshot channel %0d pair %0d: %08h want %08h", snap_record[6],
                     snap_channel[6] + c, snap_sample[6], snap_words[c], {data[at + 1], data[at]});
          errors++;
        end
        snap_checked++;
      end
    end
  end

  always @(posedge clk) begin
    for (int d = 1; d < 4; d++) begin
      check_valid[d]  <= check_valid[d-1];
      check_record[d] <= check_record[d-1];
      check_index[d]  <= check_index[d-1];
    end
    if (check_valid[3]) begin
      int k;
      int length;
      k      = check_record[3];
      length = int'(tag_field(k, 8));
      for (int lane = 0; lane < 2; lane++) begin
        for (int j = 0; j < NUM_CHANNELS; j++) begin
          logic [31:0] want;
          int          at;
          at   = record_base[k] + j * length + check_index[3][lane];
          want = check_index[3][lane] % 2 ? {data[at], data[at + 1]} : {data[at + 1], data[at]};
          if (read_pair[lane][j] !== want) begin
            if (errors < 20)
              $display("record %0d lane %0d channel %0d index %0d: pair %08h want %08h",
                       k, lane, j, check_index[3][lane], read_pair[lane][j], want);
            errors++;
          end
          pairs_checked++;
        end
      end
    end
  end

  initial check_valid[0] = 1'b0;

  task automatic finish_check();
    if (done_count != FIRING_COUNT || open_count != FIRING_COUNT) begin
      $display("FAIL tb_record_buffers: %0d records opened, %0d done, %0d expected",
               open_count, done_count, FIRING_COUNT);
      errors++;
    end
    if (errors != 0) $fatal(1, "FAIL tb_record_buffers: %0d errors", errors);
    if (snap_checked == 0) $fatal(1, "FAIL tb_record_buffers: no snapshot word checked");
    $display("PASS tb_record_buffers: %0d records, %0d pairs and %0d snapshot words checked",
             done_count, pairs_checked, snap_checked);
    $finish;
  endtask

  initial begin
    #50ms;
    $fatal(1, "FAIL tb_record_buffers: timeout");
  end

endmodule
