// ===========================================================================
// sram_copy_writes.sv
// Snapshot copy entry and its three bank lanes
// ===========================================================================

module sram_copy_writes (
  input  logic              clk,
  input  logic              rst,

  // copy entries: END, bank mask, q mod 3, slot word, three sample pairs
  input  logic              copy_valid,
  output logic              copy_hold,
  input  logic [120:0]      copy_data,
  output logic              copy_done,

  // snapshot ports, writes only
  input  logic [2:0]        port_ready,
  input  logic [2:0]        port_idle,
  output logic [2:0]        write_request,
  output logic [2:0][18:0]  write_offset,
  output logic [2:0][31:0]  write_data
);

  localparam int LANE_PLACES   = 4;
  localparam int SETTLE_CYCLES = 8;

  // -------------------------------------------------------------------------
  // Copy entry, one word per bank
  // -------------------------------------------------------------------------
  logic                        entry_valid;
  logic [120:0]                entry;
  logic                        spare_valid;
  logic [120:0]                spare;
  logic                        entry_take;
  logic                        entry_end;
  logic [2:0]                  entry_mask;
  logic [2:0]                  popped;
  logic [2:0]                  returned;
  logic [2:0]                  lane_empty;

  // The FIFO's entry is registered first, because the block RAM's output
  // is slow, and a spare register behind it lets the FIFO's hold be a flop.
  // The entry is taken whole, a word to each bank of its mask, once every
  // lane has a free place. The places are counted here, as a thermometer
  // code per bank: a word sent takes one, and the lane hands it back by a
  // registered pulse when its port takes the word. The take thus depends
  // on registers beside the entry only, and no path runs out to a lane and
  // back within a cycle.
  assign copy_hold  = spare_valid;
  assign entry_mask = entry[119:117];
  assign entry_end  = entry_take && entry[120];

  // Take and load, written a cycle ahead
  logic [3:0] entry_load;
  logic [3:0] spare_held;
  logic       valid_next;
  logic [2:0] room_next;
  logic       take_next;

  assign spare_valid = spare_held[3];

  // Room is asked of every bank, masked or not, which keeps the next
  // entry's mask, and so the block RAM's output, off the take. A masked
  // bank gets no word and never runs out of places.
  assign valid_next = entry_load[3] ? (spare_valid || copy_valid) : entry_valid;
  assign take_next  = valid_next && &room_next;

  always_ff @(posedge clk) begin
    entry_take <= !rst && take_next;
    if (rst) begin
      entry_valid <= 1'b0;
      returned    <= '0;
    end else begin
      entry_valid <= valid_next;
      returned    <= popped;
    end
  end

  // Free places per lane
  for (genvar b = 0; b < 3; b++) begin : g_places
    logic [LANE_PLACES-1:0] free;
    logic                   sent;

    assign sent          = entry_take && entry_mask[b];
    assign room_next[b]  = returned[b] || free[1] || (free[0] && !sent);
    assign lane_empty[b] = free[LANE_PLACES-1];

    always_ff @(posedge clk) begin
      if (rst)                       free <= '1;
      else if (sent && !returned[b]) free <= free >> 1;
      else if (returned[b] && !sent) free <= {free[LANE_PLACES-2:0], 1'b1};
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
      entry_load[g] <= rst || !valid_next || take_next;
      if (rst || entry_load[g]) spare_held[g] <= 1'b0;
      else if (copy_valid)      spare_held[g] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (entry_load[g])  entry[HIGH:LOW] <= spare_held[g] ? spare[HIGH:LOW] : copy_data[HIGH:LOW];
      if (!spare_held[g]) spare[HIGH:LOW] <= copy_data[HIGH:LOW];
    end
  end

  // -------------------------------------------------------------------------
  // Lanes, one at each bank
  // -------------------------------------------------------------------------
  logic [2:0] port_empty;

  for (genvar b = 0; b < 3; b++) begin : g_lane
    sram_copy_lane #(
      .BANK (b)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .send          (entry_take && entry_mask[b]),
      .residue       (entry[116:115]),
      .base          (entry[114:96]),
      .data          (entry[32*b +: 32]),
      .popped        (popped[b]),
      .port_ready    (port_ready[b]),
      .port_idle     (port_idle[b]),
      .port_empty    (port_empty[b]),
      .write_request (write_request[b]),
      .write_offset  (write_offset[b]),
      .write_data    (write_data[b])
    );
  end

  // -------------------------------------------------------------------------
  // Copy done
  // -------------------------------------------------------------------------
  logic       lanes_empty;
  logic       ports_idle;
  logic       drained;
  logic [1:0] end_taken;
  logic       end_seen;
  logic [3:0] settle;

  // A word keeps its place for two cycles after it shows in its port's
  // queue, and the port flags reach drained through one register more than
  // the place count, so the two never miss a word between them. The END is
  // seen once its own take shows in the place count that drained was
  // registered from.
  always_ff @(posedge clk) begin
    copy_done   <= 1'b0;
    lanes_empty <= &lane_empty;
    ports_idle  <= &port_empty;
    drained     <= lanes_empty && ports_idle;
    if (rst) begin
      end_taken <= '0;
      end_seen  <= 1'b0;
      settle    <= '0;
    end else begin
      end_taken <= {end_taken[0], entry_end};
      if (end_taken[1]) end_seen <= 1'b1;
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

endmodule
