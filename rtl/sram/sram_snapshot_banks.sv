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

  localparam int READ_CREDITS = 8;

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

  // -------------------------------------------------------------------------
  // Copy writes
  // -------------------------------------------------------------------------
  logic [2:0]       write_request;
  logic [2:0][18:0] write_offset;
  logic [2:0][31:0] write_data;

  sram_copy_writes u_writes (
    .clk           (clk),
    .rst           (rst),
    .copy_valid    (copy_valid),
    .copy_hold     (copy_hold),
    .copy_data     (copy_data),
    .copy_done     (copy_done),
    .port_ready    (port_ready),
    .port_idle     (port_idle),
    .write_request (write_request),
    .write_offset  (write_offset),
    .write_data    (write_data)
  );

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
      port_address[b]    = write_request[b] ? (SRAM_SNAP_BASE | 21'(write_offset[b]))
                                            : issue_address[b];
      port_write_data[b] = 36'(write_data[b]);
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
