// ===========================================================================
// sram_bank.sv
// ZBT bank controller with read-modify-write pipeline
// ===========================================================================

module sram_bank #(
  parameter int BANK             = 0,
  parameter int CLOCK_DELAY_TAPS = 100,
  parameter int READ_DELAY_TAPS  = 66
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        stream_rst,

  // accumulator rows
  input  logic        row_valid,
  output logic        row_ready,
  input  logic [71:0] row_data,

  // peak-hold updates
  input  logic        peak_valid,
  output logic        peak_ready,
  input  logic        peak_last,
  input  logic [12:0] peak_word,
  input  logic [15:0] peak_amplitude,

  // frame reads
  input  logic        frame_start,
  input  logic        frame_region,
  input  logic [14:0] frame_pixels,
  input  logic        frame_credit,
  output logic        frame_data_valid,
  output logic [35:0] frame_data,

  // snapshot copy and readout, port queue head in bit 0 and the entry
  // behind it in bit 1
  input  logic [1:0]  snap_read,
  input  logic [1:0]  snap_write,
  output logic        snap_ready,
  input  logic [20:0] snap_address,
  input  logic [35:0] snap_write_data,
  output logic        snap_data_valid,
  output logic [35:0] snap_data,
  input  logic        readout_enable,

  // control and status
  input  logic        hold,
  output logic        pass_done,
  output logic        writes_idle,
  output logic        protocol_error,

  // pins
  output logic        sram_clk,
  output logic [20:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_cen,
  output logic        sram_wen,
  output logic        sram_adv,
  output logic [3:0]  sram_bwn
);

  import wfd_pkg::*;

  // Cycles from a read-modify-write's read decision to its write decision.
  // The read data reach read_q seven cycles after the decision, and the two
  // adder stages and the write data register then fill the three cycles
  // between a write's decision and its data phase.
  localparam int WRITE_OFFSET = 7;
  localparam int SLOT_PERIOD  = 12;
  localparam int WRITE_AGES   = 5;   // a write has reached the SRAM six cycles on

  typedef enum logic [1:0] {
    TAG_RMW,
    TAG_FRAME,
    TAG_SNAP
  } tag_t;

  // -------------------------------------------------------------------------
  // Hold and resets
  // -------------------------------------------------------------------------
  // hold passes two registers here, because it comes from across the die,
  // and the drain allows for both before it trusts writes_idle. The second
  // register also stays set while this bank has writes pending. That changes
  // nothing, since hold falls only once the writes are done, but it keeps
  // synthesis from merging the register with those of the other banks.
  logic hold_meta;
  logic hold_q;

  always_ff @(posedge clk) begin
    hold_meta <= hold;
    hold_q    <= hold_meta || (hold_q && !writes_idle);
  end

  // The resets are registered here too, for the same reason and with the
  // same care against merging. A reset that would otherwise end while hold
  // is still set lasts until hold falls, two cycles at most. The link reset
  // passes a plain register first, so nothing but wire lies between it and
  // the central reset register. It then starts and ends a cycle later, when
  // the row FIFO and the peak-hold unit ahead of this bank are already in
  // reset and hold no word for it.
  logic rst_q;
  logic stream_rst_meta;
  logic stream_rst_q;

  always_ff @(posedge clk) begin
    rst_q           <= rst || (rst_q && hold_q);
    stream_rst_meta <= stream_rst;
    stream_rst_q    <= stream_rst_meta || (stream_rst_q && hold_q);
  end

  // -------------------------------------------------------------------------
  // Accumulator rows
  // -------------------------------------------------------------------------
  // Rows arrive through a plain register, since the row FIFO lies across
  // the die, and then wait in a two-entry buffer whose head is a fixed
  // register, so the unpacker needs no row select. The ready flop is
  // written with the space left after this cycle's moves, counting a row
  // as arriving whenever the ready is set. While the head stays, a row is
  // then taken every other cycle, which is as fast as the unpacker splits
  // rows of two writes.
  logic [71:0] row;
  logic [71:0] row_spare;
  logic [71:0] row_incoming;
  logic        row_present;
  logic        spare_valid;
  logic        row_accept;
  logic        spare_next;
  logic        slot0_done;
  logic [35:0] slot0, slot1;
  logic        row_marker;
  logic        use_slot1;
  logic [34:0] slot;
  logic        last_slot;
  logic        unpack;

  always_ff @(posedge clk) begin
    row_incoming <= row_data;
    row_accept   <= !stream_rst_q && row_valid && row_ready;
  end

  assign slot0      = row[35:0];
  assign slot1      = row[71:36];
  assign row_marker = !slot0[35] && !slot1[35];
  assign use_slot1  = slot0_done || !slot0[35];
  assign slot       = use_slot1 ? slot1[34:0] : slot0[34:0];
  assign last_slot  = row_marker || use_slot1 || !slot1[35];

  // -------------------------------------------------------------------------
  // Operation queue
  // -------------------------------------------------------------------------
  // Rows are split into single operations, already classified and
  // addressed, in a three-entry queue of flops whose head is entry 0. An
  // operation taken by the select stage leaves the queue one cycle later,
  // from the flop popped, and in that cycle the select stage looks at entry
  // 1 instead. Neither the pop nor the refill then waits on a grant within
  // the cycle. The queue is refilled while entry 2 is free, which still
  // lets one operation leave every cycle. Each entry's kind is also kept
  // in flags that include its valid bit, for the select stage.
  typedef struct packed {
    logic        open;
    logic        close;
    logic        write;
    logic        rmw;
    logic        region;
    logic        first;
    logic [20:0] address;
    logic [21:0] sum;
  } op_t;

  op_t [2:0]   queue;
  logic [2:0]  queue_valid;
  op_t [2:0]   queue_next;
  logic [2:0]  queue_valid_next;
  logic [1:0]  kind_open;
  logic [1:0]  kind_close;
  logic [1:0]  kind_write;
  logic [1:0]  kind_rmw;
  logic        popped;
  logic        stream_open;
  logic        stream_region;
  logic        stream_first;
  logic        stream_error;
  op_t         unpacked;
  logic        unpacked_valid;
  logic        push;
  logic        release_row;
  logic        op_take;

  assign spare_next = (row_present && !release_row && (spare_valid || row_accept)) ||
                      (release_row && spare_valid && row_accept);

  assign unpack      = row_present && !queue_valid[2];
  assign push        = unpack && unpacked_valid;
  assign release_row = unpack && last_slot;

  always_comb begin
    unpacked        = '0;
    unpacked_valid  = 1'b0;
    unpacked.region = slot0[33];
    unpacked.first  = slot0[32];
    if (row_marker) begin
      unpacked_valid = 1'b1;
      unpacked.close = slot0[34];
      unpacked.open  = !slot0[34];
    end else if (stream_open) begin
      unpacked_valid   = 1'b1;
      unpacked.write   = stream_first;
      unpacked.rmw     = !stream_first;
      unpacked.address = (stream_region ? SRAM_ACC1_BASE : SRAM_ACC0_BASE) | 21'(slot[34:22]);
      unpacked.sum     = slot[21:0];
    end
  end

  // Row moves
  always_ff @(posedge clk) begin
    if (!row_present || release_row) row <= spare_valid ? row_spare : row_incoming;
    if (row_accept) row_spare <= row_incoming;
  end

  // An empty entry loads the unpacked operation whether or not it is
  // pushed, so the entry load depends on registers and the unpacker only.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      queue_next[i] = queue[i];
      if (popped || !queue_valid[i])
        queue_next[i] = (popped && i < 2 && queue_valid[(i + 1) % 3]) ? queue[(i + 1) % 3] : unpacked;
      if (popped)
        queue_valid_next[i] = (i < 2 && queue_valid[(i + 1) % 3]) || (push && queue_valid[i]);
      else
        queue_valid_next[i] = queue_valid[i] || (push && (i == 0 || queue_valid[(i + 2) % 3]));
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
    for (int i = 0; i < 2; i++) begin
      kind_open[i]  <= !stream_rst_q && queue_valid_next[i] && queue_next[i].open;
      kind_close[i] <= !stream_rst_q && queue_valid_next[i] && queue_next[i].close;
      kind_write[i] <= !stream_rst_q && queue_valid_next[i] && queue_next[i].write;
      kind_rmw[i]   <= !stream_rst_q && queue_valid_next[i] && queue_next[i].rmw;
    end
  end

  // The streams restart on a link reset while the pipeline tables run on,
  // so accesses already selected still complete. slot0_done is written as
  // one logic term, without a set or reset of its own, because the placer
  // put the flop with its own control set 40 tiles from its logic.
  always_ff @(posedge clk)
    slot0_done <= !stream_rst_q && !release_row && (unpack || slot0_done);

  always_ff @(posedge clk) begin
    if (stream_rst_q) begin
      row_present   <= 1'b0;
      spare_valid   <= 1'b0;
      row_ready     <= 1'b1;
      queue_valid   <= '0;
      popped        <= 1'b0;
      stream_open   <= 1'b0;
      stream_region <= 1'b0;
      stream_first  <= 1'b0;
      stream_error  <= 1'b0;
    end else begin
      row_present <= (row_present && !release_row) || spare_valid || row_accept;
      spare_valid <= spare_next;
      row_ready   <= !spare_next && !(((row_present && !release_row) || spare_valid || row_accept) &&
                                      row_ready);

      if (unpack && row_marker) begin
        if (slot0[34] != stream_open) stream_error <= 1'b1;
        stream_open   <= !slot0[34];
        stream_region <= slot0[33];
        stream_first  <= slot0[32];
      end
      if (unpack && !unpacked_valid) stream_error <= 1'b1;

      queue_valid <= queue_valid_next;
      popped      <= op_take;
    end
  end

  // -------------------------------------------------------------------------
  // Frame reads of this bank
  // -------------------------------------------------------------------------
  // This bank holds pixels BANK, BANK + 3, BANK + 6 and so on, at words 0,
  // 1, 2. Each read needs a credit for a place in the merge queue, and the
  // credit comes back when the merge takes the word. The request is a flop
  // that drops for a cycle after each grant, and the counters step a cycle
  // after the grant, so the arbiter never waits on them.
  localparam int FRAME_CREDITS = 8;

  logic        frame_busy;
  logic        frame_valid;
  logic        frame_request;
  logic        frame_taken;
  logic        frame_step;
  logic        frame_read_region;
  logic [14:0] frame_left;
  logic [12:0] frame_word;
  logic [20:0] frame_address;
  logic [3:0]  frame_credits;
  logic        frame_last_word;
  logic        frame_first_busy;
  logic [14:0] frame_first_left;
  logic [14:0] frame_pixels_q;
  logic        frame_start_q;
  logic        frame_region_q;
  logic        frame_credit_q;
  logic        lock_valid;
  logic        lock_region;
  logic        grant_frame;

  assign lock_valid  = frame_busy;
  assign lock_region = frame_read_region;

  // What the request would be after this cycle's step if no read were
  // granted now
  assign frame_request = frame_busy && !(frame_step && frame_last_word) &&
                         (frame_taken ? (frame_credits > 4'd1) : (frame_credits != '0));

  // The region is kept here and the pixels left are counted down, so no
  // compare reaches back to the central reader. A frame start drops the
  // step of a read granted with it, but not its credit. The start, region
  // and pixel count pass a plain register each on their way from the
  // reader, so this bank starts its reads a cycle after frame_start, and a
  // credit returned counts a cycle late, which only holds a read back. The
  // pixel count comes a cycle ahead of the start, so the first counts are
  // registered here from its copy and the start only loads them.
  always_ff @(posedge clk) begin
    frame_pixels_q   <= frame_pixels;
    frame_region_q   <= frame_region;
    frame_start_q    <= !stream_rst_q && frame_start;
    frame_credit_q   <= !stream_rst_q && frame_credit;
    frame_first_busy <= 15'(BANK) < frame_pixels_q;
    frame_first_left <= frame_pixels_q - 15'(BANK);
  end

  always_ff @(posedge clk) begin
    if (stream_rst_q) begin
      frame_busy    <= 1'b0;
      frame_valid   <= 1'b0;
      frame_taken   <= 1'b0;
      frame_step    <= 1'b0;
      frame_credits <= 4'(FRAME_CREDITS);
    end else begin
      frame_taken   <= grant_frame;
      frame_step    <= grant_frame && !frame_start_q;
      frame_credits <= frame_credits - 4'(frame_taken) + 4'(frame_credit_q);
      if (frame_start_q) begin
        frame_busy        <= frame_first_busy;
        frame_valid       <= 1'b0;
        frame_read_region <= frame_region_q;
        frame_left        <= frame_first_left;
        frame_word        <= '0;
      end else begin
        if (frame_step) begin
          frame_left <= frame_left - 15'd3;
          frame_word <= frame_word + 1'b1;
          if (frame_last_word) frame_busy <= 1'b0;
        end
        frame_valid <= frame_request && !grant_frame;
      end
    end
    frame_last_word <= (frame_left[14:2] == '0);
    frame_address   <= (frame_read_region ? SRAM_ACC1_BASE : SRAM_ACC0_BASE) | 21'(frame_word);
  end

  // -------------------------------------------------------------------------
  // Pipeline tables
  // -------------------------------------------------------------------------
  // Index k holds the access decided k cycles ago.
  logic [WRITE_OFFSET:1]        reserve_valid;
  logic [WRITE_OFFSET:1]        reserve_peak;
  logic [WRITE_OFFSET:1][20:0]  reserve_address;
  logic [WRITE_OFFSET:1][21:0]  reserve_operand;

  logic [WRITE_OFFSET:1]        read_valid;
  tag_t [WRITE_OFFSET:1]        read_tag;

  logic [WRITE_AGES:1]          write_valid;
  logic [WRITE_AGES:1]          write_acc;
  logic [WRITE_AGES:1]          write_peak;

  logic [35:0]                  read_q;

  // -------------------------------------------------------------------------
  // Readout slot
  // -------------------------------------------------------------------------
  // The slot is kept at phase 0. While the readout is enabled no write lands
  // on phase 11 or 0, so the readout read never needs a turnaround. The
  // slot is used only after every write reserved before the enable has left.
  // The port's enable level is registered here straight into the flags,
  // which describe the phase of the next cycle, the one that the select
  // stage decides for. The phase is a one-hot ring, and each flag is set
  // from the ring bit one step before the phase it stands for.
  localparam int SLOT_NEXT    = SLOT_PERIOD - 2;
  localparam int WRITE_NEXT   = SLOT_PERIOD - 3;
  localparam int RESERVE_NEXT = (2 * SLOT_PERIOD - 3 - WRITE_OFFSET) % SLOT_PERIOD;

  logic [SLOT_PERIOD-1:0] phase;
  logic                   readout_on;
  logic                   read_block;
  logic                   reserve_block;
  logic                   write_block;
  logic                   slot_open;
  logic [3:0]             armed_count;
  logic                   armed_next;

  assign armed_next = readout_on && (armed_count >= 4'(WRITE_OFFSET));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase         <= SLOT_PERIOD'(1);
      readout_on    <= 1'b0;
      read_block    <= 1'b0;
      reserve_block <= 1'b0;
      write_block   <= 1'b0;
      slot_open     <= 1'b0;
      armed_count   <= '0;
    end else begin
      phase         <= {phase[SLOT_PERIOD-2:0], phase[SLOT_PERIOD-1]};
      readout_on    <= readout_enable;
      read_block    <= readout_enable && phase[SLOT_NEXT];
      reserve_block <= readout_enable && (phase[SLOT_NEXT] || phase[RESERVE_NEXT] ||
                                          phase[RESERVE_NEXT + 1]);
      write_block   <= readout_enable && (phase[WRITE_NEXT] || phase[WRITE_NEXT + 1]);
      slot_open     <= readout_enable && phase[SLOT_NEXT] && armed_next;
      if (!readout_on)                              armed_count <= '0;
      else if (armed_count != 4'(WRITE_OFFSET + 1)) armed_count <= armed_count + 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Select stage
  // -------------------------------------------------------------------------
  // The access of the next cycle is chosen here and held in the decision
  // register. The decision register stands in for the state that its own
  // access will change: a write there blocks a read for turnaround, and a
  // write or reservation there keeps END and the peak-hold frame marker
  // waiting. The reserved write is seen one table entry early.
  //
  // Every source is popped by a register a cycle after its grant. The
  // operation queue and the snapshot port then offer the entry behind the
  // one taken, and the peak-hold stream is not served in that cycle. The
  // access taken therefore still stands at the head of its source in the
  // decision cycle, where its address and data are picked.
  logic        reserved_next;
  logic        free;
  logic        read_ok;
  logic        reserve_ok;
  logic        write_ok;
  logic        snap_taken;
  logic        snap_reads;
  logic        snap_writes;
  logic        peak_taken;
  logic        peak_update;
  logic        peak_marker;
  logic        grant_readout;
  logic        grant_peak;
  logic        take_peak_last;
  logic        take_end;
  logic        grant_acc_write;
  logic        grant_acc_read;
  logic        grant_snap;
  logic        acc_writes_pending;
  logic        peak_writes_pending;

  logic        decide_valid;
  logic        decide_write;
  logic        decide_reserve;
  logic        decide_peak;
  logic        decide_acc;
  logic        decide_acc_pending;
  logic        decide_peak_pending;
  tag_t        decide_tag;
  logic        decide_reserved;
  logic        decide_snap;
  logic        decide_frame;

  assign reserved_next = reserve_valid[WRITE_OFFSET-1];
  assign read_ok       = !decide_write && !read_block;
  assign reserve_ok    = !decide_write && !reserve_block;
  assign write_ok      = !write_block;
  assign snap_reads    = snap_taken ? snap_read[1] : snap_read[0];
  assign snap_writes   = snap_taken ? snap_write[1] : snap_write[0];

  // The peak-hold head is registered here on its way from the shared unit,
  // so it is a cycle old, and the shared unit registers the ready before it
  // pops. The stream is therefore not served for three cycles after a
  // grant, while the ready, the pop and the new head come through.
  logic peak_taken_before;

  always_ff @(posedge clk) begin
    if (stream_rst_q) begin
      peak_update       <= 1'b0;
      peak_marker       <= 1'b0;
      peak_taken_before <= 1'b0;
    end else begin
      peak_update       <= peak_valid && !peak_last && !peak_taken && !peak_taken_before;
      peak_marker       <= peak_valid && peak_last && !peak_taken && !peak_taken_before;
      peak_taken_before <= peak_taken;
    end
  end

  // free is a register holding the next cycle's value of
  // !reserve_valid[WRITE_OFFSET-1] && !hold_q.
  always_ff @(posedge clk) begin
    free <= (rst_q || !reserve_valid[WRITE_OFFSET-2]) && !(hold_meta || (hold_q && !writes_idle));
  end

  // The conditions are grouped so that each grant is three LUTs deep.
  // higher stands for a readout, peak-hold or frame read that wants the
  // cycle, acc_ready and snap_ready for the operation queue's candidate and
  // the snapshot port's candidate being allowed in it.
  logic select_readout;
  logic select_peak;
  logic select_frame;
  logic higher;
  logic op_write_next;
  logic op_rmw_next;
  logic acc_ready;
  logic snap_ready_now;
  logic read_ok_idle;
  logic end_ok;
  logic [1:0] entry_lock;
  logic [1:0] entry_other;
  logic op_other;
  logic op_acc;
  logic op_writes;

  assign select_readout = slot_open && !decide_write && snap_reads;
  assign select_peak    = peak_update && !peak_taken && reserve_ok;
  assign select_frame   = frame_valid && read_ok;
  assign higher         = select_readout || select_peak || select_frame;

  assign op_write_next  = popped ? kind_write[1] : kind_write[0];
  assign op_rmw_next    = popped ? kind_rmw[1] : kind_rmw[0];
  assign acc_ready      = (op_write_next && write_ok) || (op_rmw_next && reserve_ok);
  assign read_ok_idle   = read_ok && !readout_on;
  assign snap_ready_now = (snap_writes && write_ok) || (snap_reads && read_ok_idle);

  always_comb begin
    grant_readout   = free && select_readout;
    grant_peak      = free && !select_readout && select_peak;
    take_peak_last  = !hold_q && !peak_taken && peak_marker && !peak_writes_pending &&
                      !decide_peak_pending;
    grant_frame     = free && !select_readout && !select_peak && select_frame;
    grant_acc_write = free && !higher && op_write_next && write_ok;
    grant_acc_read  = free && !higher && op_rmw_next && reserve_ok;
  end

  // OPEN and END need no cycle of the SRAM and are taken beside any access.
  assign end_ok = !hold_q && !acc_writes_pending && !decide_acc_pending;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_lock[i]  = queue[i].first && lock_valid && (lock_region == queue[i].region);
      entry_other[i] = (kind_open[i] && !hold_q && !entry_lock[i]) || (kind_close[i] && end_ok);
    end
  end

  assign op_other  = popped ? entry_other[1] : entry_other[0];
  assign take_end  = popped ? (kind_close[1] && end_ok) : (kind_close[0] && end_ok);
  assign op_acc    = free && !higher && acc_ready;
  assign op_take   = op_other || op_acc;
  assign op_writes = op_write_next;

  assign grant_snap = free && !higher && !acc_ready && snap_ready_now;

  // -------------------------------------------------------------------------
  // Decision register
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_q) begin
      decide_valid        <= 1'b0;
      decide_write        <= 1'b0;
      decide_reserve      <= 1'b0;
      decide_acc_pending  <= 1'b0;
      decide_peak_pending <= 1'b0;
      snap_taken          <= 1'b0;
      peak_taken          <= 1'b0;
    end else begin
      // The OR of the grants, written flat so that free and the candidates
      // meet only once
      decide_valid        <= reserved_next ||
                             (free && (higher || acc_ready || snap_ready_now));
      decide_write        <= reserved_next || grant_acc_write || (grant_snap && snap_writes);
      decide_reserve      <= grant_peak || grant_acc_read;
      decide_acc_pending  <= reserved_next ? !reserve_peak[WRITE_OFFSET-1] : op_acc;
      decide_peak_pending <= (reserved_next && reserve_peak[WRITE_OFFSET-1]) || grant_peak;
      snap_taken          <= grant_readout || grant_snap;
      peak_taken          <= grant_peak || take_peak_last;
    end

    decide_peak     <= reserved_next ? reserve_peak[WRITE_OFFSET-1] : grant_peak;
    decide_acc      <= reserved_next ? !reserve_peak[WRITE_OFFSET-1] : op_writes;
    decide_reserved <= reserved_next;
    decide_snap     <= grant_readout || grant_snap;
    decide_frame    <= grant_frame;
  end

  assign peak_ready = peak_taken;
  assign snap_ready = snap_taken;

  // The access is picked from the head of its source. A reserved write
  // takes its address from the table entry that has just come of age.
  logic [20:0] decide_address;
  logic [35:0] decide_data;
  logic [21:0] decide_operand;

  always_comb begin
    if (decide_snap)       decide_tag = TAG_SNAP;
    else if (decide_frame) decide_tag = TAG_FRAME;
    else                   decide_tag = TAG_RMW;

    if (decide_reserved)  decide_address = reserve_address[WRITE_OFFSET];
    else if (decide_snap) decide_address = snap_address;
    else if (decide_peak) decide_address = SRAM_PEAK_BASE | 21'(peak_word);
    else if (decide_frame) decide_address = frame_address;
    else                  decide_address = queue[0].address;

    decide_data    = decide_snap ? snap_write_data : 36'(signed'(queue[0].sum));
    decide_operand = decide_peak ? 22'(peak_amplitude) : queue[0].sum;
  end

  // -------------------------------------------------------------------------
  // Pending writes
  // -------------------------------------------------------------------------
  // The pending flags are registered from the tables as they will stand
  // after this cycle's decision, so the select stage sees a flop. They miss
  // the access in the decision register, which the select stage adds.
  always_ff @(posedge clk) begin
    logic acc_next, peak_next, any_next;
    acc_next  = decide_reserve && !decide_peak;
    peak_next = decide_reserve && decide_peak;
    any_next  = decide_reserve || (decide_valid && decide_write);
    if (decide_valid && decide_write && decide_acc)  acc_next  = 1'b1;
    if (decide_valid && decide_write && decide_peak) peak_next = 1'b1;
    for (int k = 1; k < WRITE_OFFSET; k++) begin
      if (reserve_valid[k] && !reserve_peak[k]) acc_next  = 1'b1;
      if (reserve_valid[k] &&  reserve_peak[k]) peak_next = 1'b1;
      if (reserve_valid[k])                     any_next  = 1'b1;
    end
    for (int k = 1; k < WRITE_AGES; k++) begin
      if (write_valid[k] && write_acc[k])  acc_next  = 1'b1;
      if (write_valid[k] && write_peak[k]) peak_next = 1'b1;
      if (write_valid[k])                  any_next  = 1'b1;
    end
    if (rst_q) begin
      acc_writes_pending  <= 1'b0;
      peak_writes_pending <= 1'b0;
      writes_idle         <= 1'b1;
    end else begin
      acc_writes_pending  <= acc_next;
      peak_writes_pending <= peak_next;
      writes_idle         <= !any_next;
    end
  end

  // -------------------------------------------------------------------------
  // Pass end and protocol errors
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    pass_done <= !stream_rst_q && take_end;
    if (rst_q) protocol_error <= 1'b0;
    else if (stream_error) protocol_error <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Tables
  // -------------------------------------------------------------------------
  logic grant_reserved;

  assign grant_reserved = reserve_valid[WRITE_OFFSET];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      reserve_valid <= '0;
      read_valid    <= '0;
      write_valid   <= '0;
    end else begin
      reserve_valid <= {reserve_valid[WRITE_OFFSET-1:1], decide_reserve};
      read_valid    <= {read_valid[WRITE_OFFSET-1:1], decide_valid && !decide_write};
      write_valid   <= {write_valid[WRITE_AGES-1:1], decide_valid && decide_write};
    end
  end

  always_ff @(posedge clk) begin
    reserve_peak    <= {reserve_peak[WRITE_OFFSET-1:1], decide_peak};
    reserve_address <= {reserve_address[WRITE_OFFSET-1:1], decide_address};
    reserve_operand <= {reserve_operand[WRITE_OFFSET-1:1], decide_operand};
    read_tag        <= {read_tag[WRITE_OFFSET-1:1], decide_tag};
    write_acc       <= {write_acc[WRITE_AGES-1:1], decide_acc};
    write_peak      <= {write_peak[WRITE_AGES-1:1], decide_peak};
  end

  // -------------------------------------------------------------------------
  // Command register
  // -------------------------------------------------------------------------
  logic        command_select;
  logic        command_write;
  logic [20:0] command_address;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      command_select <= 1'b0;
      command_write  <= 1'b0;
    end else begin
      command_select <= decide_valid;
      command_write  <= decide_write;
    end
    command_address <= decide_address;
  end

  // -------------------------------------------------------------------------
  // Write data
  // -------------------------------------------------------------------------
  // A write's data must sit in write_q three cycles after its decision. A
  // read-modify-write takes those cycles for its add or maximum, split at
  // bit 18 so that no carry chain is longer than 19 bits.
  logic        stage1_valid, stage2_valid;
  logic        stage1_merge;
  logic        stage1_peak;
  logic [35:0] stage1_data, stage2_data;
  logic [18:0] stage1_low;
  logic [17:0] stage1_high_a, stage1_high_b;
  logic        stage1_keep_old;
  logic [35:0] stage1_old;
  logic [35:0] operand_wide;
  logic [35:0] write_q;
  logic        drive_n_q;

  assign operand_wide = reserve_peak[WRITE_OFFSET] ? 36'(reserve_operand[WRITE_OFFSET][15:0])
                                                   : 36'(signed'(reserve_operand[WRITE_OFFSET]));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      drive_n_q    <= 1'b1;
    end else begin
      stage1_valid <= decide_valid && decide_write;
      stage2_valid <= stage1_valid;
      drive_n_q    <= !stage2_valid;
    end

    // Stage 1
    stage1_merge    <= grant_reserved;
    stage1_peak     <= reserve_peak[WRITE_OFFSET];
    stage1_data     <= decide_data;
    stage1_low      <= {1'b0, read_q[17:0]} + {1'b0, operand_wide[17:0]};
    stage1_high_a   <= read_q[35:18];
    stage1_high_b   <= operand_wide[35:18];
    stage1_keep_old <= read_q[15:0] >= operand_wide[15:0];
    stage1_old      <= read_q;
    if (grant_reserved && reserve_peak[WRITE_OFFSET]) stage1_data <= operand_wide;

    // Stage 2
    if (!stage1_merge)
      stage2_data <= stage1_data;
    else if (stage1_peak)
      stage2_data <= stage1_keep_old ? stage1_old : stage1_data;
    else
      stage2_data <= {stage1_high_a + stage1_high_b + 18'(stage1_low[18]), stage1_low[17:0]};

    write_q <= stage2_data;
  end

  // -------------------------------------------------------------------------
  // Read returns
  // -------------------------------------------------------------------------
  logic [35:0] pin_read_data;

  // Frame words leave through a register, since the merge sits far from
  // the banks.
  always_ff @(posedge clk) begin
    read_q           <= pin_read_data;
    frame_data       <= read_q;
    frame_data_valid <= !stream_rst_q && read_valid[WRITE_OFFSET] && (read_tag[WRITE_OFFSET] == TAG_FRAME);
  end

  assign snap_data        = read_q;
  assign snap_data_valid  = read_valid[WRITE_OFFSET] && (read_tag[WRITE_OFFSET] == TAG_SNAP);

  // -------------------------------------------------------------------------
  // Pins
  // -------------------------------------------------------------------------
  sram_pins #(
    .CLOCK_DELAY_TAPS (CLOCK_DELAY_TAPS),
    .READ_DELAY_TAPS  (READ_DELAY_TAPS)
  ) u_pins (
    .clk        (clk),
    .rst        (rst_q),
    .select     (command_select),
    .write      (command_write),
    .address    (command_address),
    .write_data (write_q),
    .drive_n    (drive_n_q),
    .read_data  (pin_read_data),
    .sram_clk   (sram_clk),
    .sram_addr  (sram_addr),
    .sram_dq    (sram_dq),
    .sram_cen   (sram_cen),
    .sram_wen   (sram_wen),
    .sram_adv   (sram_adv),
    .sram_bwn   (sram_bwn)
  );

endmodule
