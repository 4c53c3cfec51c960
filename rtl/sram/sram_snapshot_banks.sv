// ===========================================================================
// sram_snapshot_banks.sv
// Snapshot copy writes and block reads per bank
// ===========================================================================

// A record block of 256 sample pairs has a slot of 86 words in every bank.
// Pair q of the block for channel j lies in bank (j + q) mod 3 at word
// q div 3 of the slot. A copy entry holds channels 3g to 3g+2 of one pair,
// already turned so that field b is the word of bank b, with the slot word
// of channel 3g. Channel 3g+c lies 344·c words further on.
module sram_snapshot_banks
  import wfd_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // copy entries: END, bank mask, q mod 3, slot word, three sample pairs
  input  logic                copy_valid,
  output logic                copy_hold,
  input  logic [120:0]        copy_data,
  output logic                copy_done,

  // block reads: firing, channel, block of the record, pairs
  input  logic                read_start,
  input  logic [20:0]         read_block,
  output logic                word_valid,
  input  logic                word_ready,
  output logic [31:0]         word_data,

  // bank ports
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

  localparam int READ_CREDITS  = 8;
  localparam int SETTLE_CYCLES = 8;

  // (a + b) mod 3 of values below 3 as a table, which keeps it out of the
  // carry chains
  function automatic logic [1:0] add3(input logic [1:0] a, input logic [1:0] b);
    case ({a, b})
      4'h1, 4'h4, 4'hA: return 2'd1;
      4'h2, 4'h5, 4'h8: return 2'd2;
      default:          return 2'd0;
    endcase
  endfunction

  // Channel number mod 3, bit by bit through the same table
  function automatic logic [1:0] mod3(input logic [4:0] value);
    logic [1:0] rest;
    rest = '0;
    for (int k = 4; k >= 0; k--) rest = add3(add3(rest, rest), {1'b0, value[k]});
    return rest;
  endfunction

  // Slot word of channel 3g+c from that of channel 3g, 4·86 words a channel
  function automatic logic [18:0] channel_offset(input logic [1:0] c);
    case (c)
      2'd1:    return 19'd344;
      2'd2:    return 19'd688;
      default: return 19'd0;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Copy entry, one word per bank
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic [18:0] offset;
    logic [31:0] data;
  } copy_word_t;

  logic             entry_valid;
  logic [120:0]     entry;
  logic             spare_valid;
  logic [120:0]     spare;
  logic             entry_take;
  logic             entry_end;
  logic [2:0]       entry_owed;
  logic [1:0]       entry_residue;
  logic [18:0]      entry_base;
  copy_word_t [2:0] arrival;
  logic [2:0]       lane_room;
  logic [2:0]       lane_load;
  logic [2:0]       lane_room_next;

  // The FIFO's entry is registered first, because the block RAM's output
  // is slow and the write queues are spread out to their banks. Each lane
  // takes its word from the register once it has room, and the register
  // moves on when every word is taken, so a load depends on its own lane
  // only. A spare register behind it lets the FIFO's hold be a flop.
  // entry_owed marks the words that their lanes have yet to take.
  assign lane_load     = entry_owed & lane_room;
  assign copy_hold     = spare_valid;
  assign entry_end     = entry_take && entry[120];
  assign entry_residue = entry[116:115];
  assign entry_base    = entry[114:96];

  // Take and load, written a cycle ahead
  logic [3:0] entry_load;
  logic [3:0] spare_held;
  logic       valid_next;
  logic [2:0] owed_next;
  logic [2:0] clear_next;

  assign spare_valid = spare_held[3];

  always_comb begin
    valid_next = entry_load[3] ? (spare_valid || copy_valid) : entry_valid;
    for (int b = 0; b < 3; b++) begin
      logic fresh;
      fresh         = spare_valid ? spare[117 + b] : (copy_valid && copy_data[117 + b]);
      owed_next[b]  = entry_load[3] ? fresh : (entry_owed[b] && !lane_room[b]);
      clear_next[b] = !owed_next[b] || lane_room_next[b];
    end
  end

  always_ff @(posedge clk) begin
    entry_take <= !rst && valid_next && &clear_next;
    if (rst) begin
      entry_valid <= 1'b0;
      entry_owed  <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_owed  <= owed_next;
    end
  end

  // The load and the spare's flag are kept as four register copies, one
  // for the header and one for each bank's word, so that none of them
  // drives more than about 70 loads. Each copy must switch exactly as
  // !entry_valid || entry_take and spare_valid.
  for (genvar g = 0; g < 4; g++) begin : g_entry
    localparam int LOW  = 32 * g;
    localparam int HIGH = (g == 3) ? 120 : 32 * g + 31;

    (* keep *)
    always_ff @(posedge clk) begin
      entry_load[g] <= rst || !valid_next || &clear_next;
      if (rst || entry_load[g]) spare_held[g] <= 1'b0;
      else if (copy_valid)      spare_held[g] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (entry_load[g])  entry[HIGH:LOW] <= spare_held[g] ? spare[HIGH:LOW] : copy_data[HIGH:LOW];
      if (!spare_held[g]) spare[HIGH:LOW] <= copy_data[HIGH:LOW];
    end
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      logic [1:0] channel;
      copy_word_t word;
      case (entry_residue)
        2'd1:    channel = add3(2'(b), 2'd2);
        2'd2:    channel = add3(2'(b), 2'd1);
        default: channel = 2'(b);
      endcase

      // Whole elements only, because Icarus cannot assign a field of one
      // picked by a variable
      word.offset = entry_base + channel_offset(channel);
      word.data   = entry[32*b +: 32];
      arrival[b]  = word;
    end
  end

  // -------------------------------------------------------------------------
  // Lanes and write queues, three words per bank
  // -------------------------------------------------------------------------
  // The word's offset is added as it enters the bank's lane register, so
  // the queue behind it moves registered words only and the port's ready,
  // which comes from the bank's side of the die, reaches the queue flags
  // through one LUT. A queue never gets a word without room for it, and a
  // bank that waits holds up the others by four entries at most.
  logic [2:0]       queue_waiting;
  logic [2:0]       lane_valid;
  logic [2:0]       write_request;
  copy_word_t [2:0] write_head;

  for (genvar b = 0; b < 3; b++) begin : g_queue
    copy_word_t lane;
    copy_word_t head;
    copy_word_t next;
    logic       full;
    logic       waiting;
    logic       pop;
    logic       move;
    logic       lane_next;
    logic       full_unless_pop;

    assign pop  = waiting && port_ready[b];
    assign move = lane_valid[b] && !full;

    // Lane
    always_ff @(posedge clk) begin
      if (lane_room[b]) lane <= arrival[b];
      if (rst) begin
        lane_valid[b] <= 1'b0;
        lane_room[b]  <= 1'b1;
      end else begin
        lane_valid[b] <= lane_next;
        lane_room[b]  <= lane_room_next[b];
      end
    end

    // The room flag ignores a pop in the same cycle, which keeps the port's
    // ready off the entry's take. With the port taking a word every cycle
    // the lane then loads three words in four cycles, still well above the
    // copy's 0.44 entries a cycle.
    assign lane_next         = lane_load[b] || (lane_valid[b] && full);
    assign full_unless_pop   = full || (waiting && lane_valid[b]);
    assign lane_room_next[b] = rst || !lane_next || !full_unless_pop;

    // Queue of two, its count held as the waiting and full flags
    always_ff @(posedge clk) begin
      if (!waiting || port_ready[b]) head <= full ? next : lane;
      if (move) next <= lane;
      if (rst) begin
        full    <= 1'b0;
        waiting <= 1'b0;
      end else if (move && !pop) begin
        full    <= waiting;
        waiting <= 1'b1;
      end else if (pop && !move) begin
        full    <= 1'b0;
        waiting <= full;
      end
    end

    assign write_head[b]    = head;
    assign queue_waiting[b] = waiting;
    assign write_request[b] = waiting;
  end

  // -------------------------------------------------------------------------
  // Copy done
  // -------------------------------------------------------------------------
  logic       end_taken;
  logic       end_seen;
  logic       drained;
  logic [3:0] settle;

  // A word leaves its lane for the queue and its queue for the port in one
  // edge, so the flags registered together never miss a word between them.
  // The END is seen a cycle after its take, once its own words show in the
  // lane flags that drained was registered from.
  always_ff @(posedge clk) begin
    copy_done <= 1'b0;
    drained   <= (queue_waiting == '0) && (lane_valid == '0) && &port_idle;
    end_taken <= !rst && entry_end;
    if (rst) begin
      end_seen <= 1'b0;
      settle   <= '0;
    end else begin
      if (end_taken) end_seen <= 1'b1;
      if (end_seen && drained && settle == '0 && !copy_done) begin
        settle <= 4'(SETTLE_CYCLES);
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
        if (settle == 4'd1) begin
          copy_done <= 1'b1;
          end_seen  <= 1'b0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Block reads
  // -------------------------------------------------------------------------
  // The merge works on virtual banks, v = (b - j) mod 3, so that pair q of
  // the block always comes from virtual bank q mod 3. The reads are counted
  // per physical bank, and each bank's read request is a register that is
  // set for the next cycle.
  logic [20:0]       read_base;
  logic [1:0]        rotate;
  logic              merge_start;
  logic              issue_start;
  logic [14:0]       merge_pixels;
  logic [2:0]        merge_credit;
  logic [2:0]        issue_busy;
  logic [2:0][14:0]  issue_left;
  logic [2:0]        issue_last;
  logic [2:0]        issue_near;
  logic [2:0][20:0]  issue_address;
  logic [2:0][3:0]   issue_credits;
  logic [2:0]        issue_request;
  logic [2:0]        issue_grant;
  logic [2:0]        bank_credit;
  logic [2:0]        merge_valid;
  logic [2:0][31:0]  merge_data;

  function automatic logic [1:0] physical(input logic [1:0] virtual_bank, input logic [1:0] by);
    return add3(virtual_bank, by);
  endfunction

  function automatic logic [1:0] virtual_of(input logic [1:0] bank, input logic [1:0] by);
    return add3(bank, (by == 2'd0) ? 2'd0 : 2'd3 - by);
  endfunction

  // The request word holds until the next request, so the slot base of
  // 86·m words is formed from it in two register steps. The reads start a
  // cycle after the merge, when the base is ready.
  logic [20:0] slot_high;
  logic [20:0] slot_low;

  // The credits are turned to physical banks through a register, which
  // only returns them a cycle later.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) bank_credit[b] <= !rst && merge_credit[virtual_of(2'(b), rotate)];
  end

  always_ff @(posedge clk) begin
    slot_high <= (21'(read_block[20:9]) << 6) + (21'(read_block[20:9]) << 4);
    slot_low  <= (21'(read_block[20:9]) << 2) + (21'(read_block[20:9]) << 1);
    read_base <= SRAM_SNAP_BASE | (slot_high + slot_low);
    if (read_start) rotate <= mod3(read_block[15:11]);
    issue_start <= !rst && merge_start;
  end

  // Copy writes go ahead of block reads. A read's grant is registered, as
  // its request comes from across the die, so the read is not offered in
  // the cycle after it, while its counters step.
  logic [2:0] issue_offer;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      issue_offer[b]     = issue_request[b] && !issue_grant[b];
      port_valid[b]      = write_request[b] || issue_offer[b];
      port_write[b]      = write_request[b];
      port_address[b]    = write_request[b] ? (SRAM_SNAP_BASE | 21'(write_head[b].offset))
                                            : issue_address[b];
      port_write_data[b] = 36'(write_head[b].data);
    end
    for (int v = 0; v < 3; v++) begin
      merge_valid[v] = port_data_valid[physical(2'(v), rotate)];
      merge_data[v]  = 32'(port_data[physical(2'(v), rotate)]);
    end
  end

  // left <= 6 as a bit test, which keeps it out of the carry chains
  function automatic logic at_most_six(input logic [14:0] left);
    return (left[14:3] == '0) && (left[2:0] != 3'd7);
  endfunction

  // The pairs left from the bank's next one are counted down, and whether
  // the next read is its last is a flag set a read ahead. The flag is taken
  // from issue_near, the bit test of the count registered a cycle after it
  // steps, which has settled at every grant because a grant never follows
  // a grant.
  logic [2:0]       start_busy;
  logic [2:0]       start_last;
  logic [2:0][14:0] start_left;

  // The first values are formed in the cycle of the merge start, a cycle
  // before the reads start, so the compares stay off the request. A block
  // holds at most 511 pairs, so only the low nine bits of the count are
  // tested for the last read.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      logic [1:0] v;
      v = virtual_of(2'(b), rotate);
      start_busy[b] <= (merge_pixels[14:2] != '0) || (merge_pixels[1:0] > v);
      start_last[b] <= (merge_pixels[8:3] == '0) && (merge_pixels[2:0] <= 3'(v) + 3'd3);
      start_left[b] <= merge_pixels - 15'(v);
    end
  end

  always_ff @(posedge clk) begin
    issue_grant <= rst ? '0 : (issue_offer & ~write_request & port_ready);
    for (int b = 0; b < 3; b++) begin
      issue_near[b] <= at_most_six(issue_left[b]);
      if (rst) begin
        issue_busy[b]    <= 1'b0;
        issue_request[b] <= 1'b0;
        issue_credits[b] <= 4'(READ_CREDITS);
      end else begin
        issue_credits[b] <= issue_credits[b] - 4'(issue_grant[b]) + 4'(bank_credit[b]);
        if (issue_start) begin
          issue_busy[b]    <= start_busy[b];
          issue_request[b] <= start_busy[b] && (issue_credits[b] != '0 || bank_credit[b]);
          issue_left[b]    <= start_left[b];
          issue_last[b]    <= start_last[b];
          issue_address[b] <= read_base;
        end else if (issue_grant[b]) begin
          issue_left[b]    <= issue_left[b] - 15'd3;
          issue_last[b]    <= issue_near[b];
          issue_address[b] <= issue_address[b] + 1'b1;
          issue_busy[b]    <= !issue_last[b];
          issue_request[b] <= !issue_last[b] && (issue_credits[b] > 4'd1 || bank_credit[b]);
        end else begin
          issue_request[b] <= issue_busy[b] && (issue_credits[b] != '0 || bank_credit[b]);
        end
      end
    end
  end

  // The port's copy of the busy flags is a register of its own, kept
  // apart in synthesis, so that it is placed at the port while the counters
  // stay here. It switches in the same cycle as issue_busy.
  for (genvar b = 0; b < 3; b++) begin : g_readout
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)                 readout_enable[b] <= 1'b0;
      else if (issue_start)    readout_enable[b] <= start_busy[b];
      else if (issue_grant[b]) readout_enable[b] <= !issue_last[b];
    end
  end

  sram_peak_merge #(
    .WIDTH   (32),
    .CREDITS (READ_CREDITS)
  ) u_merge (
    .clk         (clk),
    .rst         (rst),
    .start       (read_start),
    .start_words (15'(read_block[8:0])),
    .bank_start  (merge_start),
    .bank_words  (merge_pixels),
    .credit      (merge_credit),
    .data_valid  (merge_valid),
    .data        (merge_data),
    .out_valid   (word_valid),
    .out_ready   (word_ready),
    .out_data    (word_data),
    .merge_error (reader_error)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  always_comb begin
    unused_bits = 1'b0;
    for (int b = 0; b < 3; b++) unused_bits ^= ^(port_data[b] >> 32);
  end
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
