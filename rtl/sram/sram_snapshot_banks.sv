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

  logic             entry_take;
  logic             entry_end;
  logic [2:0]       entry_mask;
  logic [1:0]       entry_residue;
  logic [18:0]      entry_base;
  copy_word_t [2:0] arrival;

  assign entry_take    = copy_valid && !copy_hold;
  assign entry_end     = entry_take && copy_data[120];
  assign entry_mask    = copy_data[119:117];
  assign entry_residue = copy_data[116:115];
  assign entry_base    = copy_data[114:96];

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
      word.data   = copy_data[32*b +: 32];
      arrival[b]  = word;
    end
  end

  // -------------------------------------------------------------------------
  // Write queues, two words per bank
  // -------------------------------------------------------------------------
  // The FIFO holds its entry while any queue is full, so a queue never
  // gets a word without room for it, and the hold depends on registers
  // only. A bank that waits holds up the others by two entries at most.
  logic [2:0]       queue_waiting;
  logic [2:0]       queue_full;
  logic [2:0]       write_request;
  copy_word_t [2:0] write_head;

  assign copy_hold = |queue_full;

  for (genvar b = 0; b < 3; b++) begin : g_queue
    copy_word_t head;
    copy_word_t next;
    logic [1:0] count;
    logic       pop;
    logic       push;

    assign push = entry_take && entry_mask[b];
    assign pop  = (count != '0) && port_ready[b];

    always_ff @(posedge clk) begin
      if (count == 2'd0 || (count == 2'd1 && pop)) head <= arrival[b];
      else if (pop)                                head <= next;
      if (push) next <= arrival[b];
      if (rst) count <= '0;
      else     count <= count + 2'(push) - 2'(pop);
    end

    assign write_head[b]    = head;
    assign queue_waiting[b] = (count != '0);
    assign queue_full[b]    = (count == 2'd2);
    assign write_request[b] = queue_waiting[b];
  end

  // -------------------------------------------------------------------------
  // Copy done
  // -------------------------------------------------------------------------
  logic       end_seen;
  logic [3:0] settle;

  always_ff @(posedge clk) begin
    copy_done <= 1'b0;
    if (rst) begin
      end_seen <= 1'b0;
      settle   <= '0;
    end else begin
      if (entry_end) end_seen <= 1'b1;
      if (end_seen && queue_waiting == '0 && &port_idle && settle == '0 && !copy_done) begin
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
  logic [2:0][8:0]   issue_next;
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

  always_ff @(posedge clk) begin
    slot_high <= (21'(read_block[20:9]) << 6) + (21'(read_block[20:9]) << 4);
    slot_low  <= (21'(read_block[20:9]) << 2) + (21'(read_block[20:9]) << 1);
    read_base <= SRAM_SNAP_BASE | (slot_high + slot_low);
    if (read_start) rotate <= mod3(read_block[15:11]);
    issue_start <= !rst && merge_start;
  end

  // Copy writes go ahead of block reads
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      port_valid[b]      = write_request[b] || issue_request[b];
      port_write[b]      = write_request[b];
      port_address[b]    = write_request[b] ? (SRAM_SNAP_BASE | 21'(write_head[b].offset))
                                            : issue_address[b];
      port_write_data[b] = 36'(write_head[b].data);
      issue_grant[b]     = issue_request[b] && !write_request[b] && port_ready[b];
      bank_credit[b]     = merge_credit[virtual_of(2'(b), rotate)];
    end
    for (int v = 0; v < 3; v++) begin
      merge_valid[v] = port_data_valid[physical(2'(v), rotate)];
      merge_data[v]  = 32'(port_data[physical(2'(v), rotate)]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      logic [1:0] v;
      logic       last;
      v    = virtual_of(2'(b), rotate);
      last = (15'(issue_next[b]) + 15'd3 >= merge_pixels);
      if (rst) begin
        issue_busy[b]    <= 1'b0;
        issue_request[b] <= 1'b0;
        issue_credits[b] <= 4'(READ_CREDITS);
      end else begin
        issue_credits[b] <= issue_credits[b] - 4'(issue_grant[b]) + 4'(bank_credit[b]);
        if (issue_start) begin
          issue_busy[b]    <= 15'(v) < merge_pixels;
          issue_request[b] <= (15'(v) < merge_pixels) && (issue_credits[b] != '0 || bank_credit[b]);
          issue_next[b]    <= 9'(v);
          issue_address[b] <= read_base;
        end else if (issue_grant[b]) begin
          issue_next[b]    <= issue_next[b] + 9'd3;
          issue_address[b] <= issue_address[b] + 1'b1;
          issue_busy[b]    <= !last;
          issue_request[b] <= !last && (issue_credits[b] > 4'd1 || bank_credit[b]);
        end else begin
          issue_request[b] <= issue_busy[b] && (issue_credits[b] != '0 || bank_credit[b]);
        end
      end
    end
  end

  assign readout_enable = issue_busy;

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
