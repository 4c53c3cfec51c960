// ===========================================================================
// sram_peak_banks.sv
// Peak-hold updates and readout reads per bank
// ===========================================================================

module sram_peak_banks
  import wfd_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // fold entries: END, first fold, bank, word, amplitude
  input  logic                entry_valid,
  output logic                entry_ready,
  input  logic [32:0]         entry_data,
  output logic                fold_done,

  // readout of the held image in pixel order
  input  logic                read_start,
  input  logic [14:0]         read_pixels,
  output logic                word_valid,
  input  logic                word_ready,
  output logic [15:0]         word_data,

  // bank controllers
  output logic [2:0]          bank_peak_valid,
  input  logic [2:0]          bank_peak_ready,
  output logic [2:0]          bank_peak_last,
  output logic [2:0][12:0]    bank_peak_word,
  output logic [2:0][15:0]    bank_peak_amplitude,

  output logic [2:0]          port_valid,
  input  logic [2:0]          port_ready,
  output logic [2:0]          port_write,
  output logic [2:0][20:0]    port_address,
  output logic [2:0][35:0]    port_write_data,
  input  logic [2:0]          port_data_valid,
  input  logic [2:0][35:0]    port_data,
  input  logic [2:0]          port_idle,
  output logic [2:0]          readout_enable,
  output logic                reader_error
);

  localparam int QUEUE_DEPTH  = 4;
  localparam int READ_CREDITS = 8;

  // Cycles after the last END is taken until every write of the fold is in
  // the SRAM. A write is there six cycles after its decision.
  localparam int SETTLE_CYCLES = 8;

  typedef struct packed {
    logic        last;
    logic        first;
    logic [12:0] word;
    logic [15:0] amplitude;
  } update_t;

  // -------------------------------------------------------------------------
  // Entries into per-bank queues
  // -------------------------------------------------------------------------
  // An END goes to all three queues at once, every other entry to its own
  // bank's queue. The head of each queue is copied into a register, so that
  // the bank's peak-hold port and snapshot port see flops. The stage hands
  // its entry to a register per bank, which pushes it in the next cycle,
  // because the queues lie at their banks, and it reads their room flags
  // through registers. The stage then waits two cycles, so that the room
  // flags it reads count that push.
  update_t [2:0][QUEUE_DEPTH-1:0] queue;
  logic    [2:0][1:0]             queue_write;
  logic    [2:0][1:0]             queue_read;
  logic    [2:0][2:0]             queue_count;
  logic    [2:0]                  queue_room;
  logic    [2:0]                  queue_push;
  update_t [2:0]                  incoming;
  logic                           stage_taken;
  logic    [2:0]                  queue_pop;
  update_t [2:0]                  head;
  logic    [2:0]                  head_valid;
  update_t                        entry_update;
  logic                           stage_valid;
  logic    [32:0]                 stage_data;
  logic                           stage_take;
  logic                           stage_go;
  logic    [2:0]                  stage_needs;
  logic                           spare_valid;
  logic    [32:0]                 spare_data;

  // Entry register and its spare, so that the FIFO's read handshake sees
  // flops only
  assign entry_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!stage_valid || stage_take) begin
      stage_valid <= spare_valid || entry_valid;
      spare_valid <= 1'b0;
    end else if (entry_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end

    if (!stage_valid || stage_take) stage_data <= spare_valid ? spare_data : entry_data;
    else if (!spare_valid)          spare_data <= entry_data;
  end

  // Whether the stage may go is written a cycle ahead from the entry that
  // stays in it, so the take is a flop and its decode sees flops only. An
  // entry loaded into an empty stage therefore waits a cycle longer.
  assign stage_needs = stage_data[32] ? 3'b111 : 3'b001 << stage_data[30:29];
  assign stage_take  = stage_go;

  assign entry_update.last      = stage_data[32];
  assign entry_update.first     = stage_data[31];
  assign entry_update.word      = stage_data[28:16];
  assign entry_update.amplitude = stage_data[15:0];

  always_ff @(posedge clk) begin
    stage_go <= !rst && stage_valid && !stage_take && !stage_taken &&
                &(~stage_needs | queue_room);
  end

  always_ff @(posedge clk) begin
    stage_taken <= !rst && stage_take;
    for (int b = 0; b < 3; b++) begin
      queue_push[b] <= !rst && stage_take && stage_needs[b];
      incoming[b]   <= entry_update;
    end
  end

  // The free place at the write pointer is written whenever there is one,
  // so that only the pointer waits on the push.
  for (genvar b = 0; b < 3; b++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_room[b]) queue[b][queue_write[b]] <= incoming[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      queue_room  <= '1;
    end else begin
      for (int b = 0; b < 3; b++) begin
        logic push;
        logic pop;
        push = queue_push[b];
        pop  = queue_pop[b];
        if (push) queue_write[b] <= queue_write[b] + 1'b1;
        if (pop)  queue_read[b]  <= queue_read[b] + 1'b1;
        queue_count[b] <= queue_count[b] + 3'(push) - 3'(pop);
        queue_room[b]  <= pop || (queue_count[b] < 3'(QUEUE_DEPTH - 1)) ||
                          (queue_count[b] == 3'(QUEUE_DEPTH - 1) && !push);
      end
    end
  end

  // The head is a copy of the entry at the read pointer. It is loaded in
  // the cycle after a pop, or after a push into an empty queue, so nothing
  // waits on the pop, and its kind is registered with it. Neither the bank
  // nor the port can use the head in those cycles anyway.
  logic [2:0] head_compare;
  logic [2:0] head_plain;

  function automatic logic compare_kind(input logic last, input logic first);
    return last || !first;
  endfunction

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      update_t [QUEUE_DEPTH-1:0] entries;
      update_t                   next;
      logic                      filled;
      entries = queue[b];
      next    = entries[queue_read[b]];
      filled  = (queue_count[b] != '0);

      if (!head_valid[b]) head[b] <= next;
      if (rst || queue_pop[b]) begin
        head_valid[b]   <= 1'b0;
        head_compare[b] <= 1'b0;
        head_plain[b]   <= 1'b0;
      end else if (!head_valid[b]) begin
        head_valid[b]   <= filled;
        head_compare[b] <= filled && compare_kind(next.last, next.first);
        head_plain[b]   <= filled && !compare_kind(next.last, next.first);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Queue heads to the banks
  // -------------------------------------------------------------------------
  // A compare fold goes to the bank's read-maximum-write path, and the END
  // behind it waits there until those writes are out. A first fold writes
  // its amplitudes as plain words through the port instead.
  logic [2:0] fold_write;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_peak_valid[b]     = head_compare[b];
      bank_peak_last[b]      = head[b].last;
      bank_peak_word[b]      = head[b].word;
      bank_peak_amplitude[b] = head[b].amplitude;
      fold_write[b]          = head_plain[b];
    end
  end

  // The handshakes with the bank and the port are registered before they
  // pop the queue, because both come from across the die. Neither of them
  // takes the head again in the cycle after: the bank leaves the peak-hold
  // stream alone for three cycles, and the port offers its next place to
  // another user.
  logic [2:0] update_taken;
  logic [2:0] write_taken;
  logic [2:0] end_taken;

  always_ff @(posedge clk) begin
    update_taken <= rst ? '0 : (bank_peak_valid & bank_peak_ready);
    end_taken    <= rst ? '0 : (bank_peak_valid & bank_peak_ready & bank_peak_last);
    write_taken  <= rst ? '0 : (fold_write & port_ready);
  end

  always_comb begin
    for (int b = 0; b < 3; b++)
      queue_pop[b] = head_valid[b] && (update_taken[b] || write_taken[b]);
  end

  // -------------------------------------------------------------------------
  // Fold done
  // -------------------------------------------------------------------------
  // The plain writes of a first fold may still wait in the snapshot port
  // queues when the ENDs are taken, so the settle time starts only once
  // none of them is left there.
  logic [2:0] end_seen;
  logic       ends_taken;
  logic       ports_idle;
  logic [3:0] settle;

  // The idle flags are registered in the banks' ports and again here, so a
  // write shows two cycles after it has entered its port. That is safe
  // because a bank takes its END at least three cycles after the last plain
  // write ahead of it has entered its port.
  always_ff @(posedge clk) begin
    fold_done  <= 1'b0;
    ports_idle <= &port_idle;
    if (rst) begin
      end_seen   <= '0;
      ends_taken <= 1'b0;
      settle     <= '0;
    end else begin
      // The ENDs seen are cleared by a mask in the data rather than a
      // reset, so the compare of all three does not drive the reset pins.
      end_seen <= (end_seen | end_taken) & {3{!(&(end_seen | end_taken))}};
      if (&(end_seen | end_taken)) ends_taken <= 1'b1;

      if (ends_taken && ports_idle) begin
        ends_taken <= 1'b0;
        settle     <= 4'(SETTLE_CYCLES);
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
        if (settle == 4'd1) fold_done <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Readout reads
  // -------------------------------------------------------------------------
  // As for a frame read, bank b reads pixels b, b + 3 and so on at words 0,
  // 1, 2, and each read needs a credit for a place in the merge queue.
  logic              merge_start;
  logic [14:0]       merge_pixels;
  logic [2:0]        merge_credit;
  logic [2:0]        read_busy;
  logic [2:0][14:0]  read_left;
  logic [2:0]        read_last;
  logic [2:0]        read_near;
  logic [2:0][12:0]  read_word;
  logic [2:0][3:0]   read_credits;
  logic [2:0]        read_request;
  logic [2:0]        read_grant;

  // Each bank's read request is a register that is set for the next cycle
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      port_valid[b]      = fold_write[b] || read_request[b];
      port_write[b]      = fold_write[b];
      port_address[b]    = SRAM_PEAK_BASE | 21'(fold_write[b] ? head[b].word : read_word[b]);
      port_write_data[b] = 36'(head[b].amplitude);
    end
  end

  // left <= 6 as a bit test, which keeps it out of the carry chains
  function automatic logic at_most_six(input logic [14:0] left);
    return (left[14:3] == '0) && (left[2:0] != 3'd7);
  endfunction

  // The pixels left from the bank's next one are counted down, and whether
  // the next read is its last is a flag set a read ahead, so a grant meets
  // no adder or compare. The flag is taken from read_near, the bit test of
  // the count registered a cycle after it steps. That is safe because the
  // port never grants two reads in a row, so the count has stood a cycle
  // at every grant. The grant is registered, as the pop above, and the
  // counters step in the cycle after it. The first values are formed from
  // the held pixel count in the cycle of the merge start, and the reads
  // begin a cycle later.
  logic [2:0]       read_begin;
  logic [2:0]       first_busy;
  logic [2:0]       first_last;
  logic [2:0][14:0] first_left;

  // A copy of the start per bank, kept apart in synthesis, so that the
  // reset and enable of each bank's counters come from a flop beside them
  for (genvar b = 0; b < 3; b++) begin : g_begin
    (* keep *)
    always_ff @(posedge clk) read_begin[b] <= !rst && merge_start;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      first_busy[b] <= 15'(b) < merge_pixels;
      first_last[b] <= (merge_pixels[14:3] == '0) && (merge_pixels[2:0] <= 3'(b + 3));
      first_left[b] <= merge_pixels - 15'(b);
    end
  end

  always_ff @(posedge clk) begin
    read_grant <= rst ? '0 : (read_request & ~fold_write & port_ready);
    for (int b = 0; b < 3; b++) begin
      read_near[b] <= at_most_six(read_left[b]);
      if (rst) begin
        read_busy[b]    <= 1'b0;
        read_request[b] <= 1'b0;
        read_credits[b] <= 4'(READ_CREDITS);
      end else begin
        read_credits[b] <= read_credits[b] - 4'(read_grant[b]) + 4'(merge_credit[b]);
        if (read_begin[b]) begin
          read_busy[b]    <= first_busy[b];
          read_request[b] <= first_busy[b] && (read_credits[b] != '0 || merge_credit[b]);
          read_left[b]    <= first_left[b];
          read_last[b]    <= first_last[b];
          read_word[b]    <= '0;
        end else if (read_grant[b]) begin
          read_left[b]    <= read_left[b] - 15'd3;
          read_last[b]    <= read_near[b];
          read_word[b]    <= read_word[b] + 1'b1;
          read_busy[b]    <= !read_last[b];
          read_request[b] <= !read_last[b] && (read_credits[b] > 4'd1 || merge_credit[b]);
        end else begin
          read_request[b]    <= read_busy[b] && (read_credits[b] != '0 || merge_credit[b]);
        end
      end
    end
  end

  // The port's copy of the busy flags is a register of its own, kept
  // apart in synthesis, so that it is placed at the port while the counters
  // stay here. It switches in the same cycle as read_busy.
  for (genvar b = 0; b < 3; b++) begin : g_readout
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)                readout_enable[b] <= 1'b0;
      else if (read_begin[b]) readout_enable[b] <= first_busy[b];
      else if (read_grant[b]) readout_enable[b] <= !read_last[b];
    end
  end

  logic [2:0][15:0] held_data;

  always_comb for (int b = 0; b < 3; b++) held_data[b] = 16'(port_data[b]);

  sram_peak_merge #(
    .WIDTH   (16),
    .CREDITS (READ_CREDITS)
  ) u_merge (
    .clk         (clk),
    .rst         (rst),
    .start       (read_start),
    .start_words (read_pixels),
    .bank_start  (merge_start),
    .bank_words  (merge_pixels),
    .credit      (merge_credit),
    .data_valid  (port_data_valid),
    .data        (held_data),
    .out_valid   (word_valid),
    .out_ready   (word_ready),
    .out_data    (word_data),
    .merge_error (reader_error)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  always_comb begin
    unused_bits = 1'b0;
    for (int b = 0; b < 3; b++) unused_bits ^= ^(port_data[b] >> 16);
  end
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
