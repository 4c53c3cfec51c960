// ===========================================================================
// sram_snapshot_port.sv
// Peak-hold and snapshot users of one bank's snapshot port
// ===========================================================================

// Accesses wait in a queue of three registers. The bank sees the head and
// the entry behind it, and its ready is a register that pops the head a
// cycle after the bank has taken it, so the bank looks at the entry behind
// in that cycle. The users' readies are registers too: each cycle the
// queue offers the next cycle's place to one user, the peak-hold unit
// first while it waits. Reads return in the queue's order, and a second
// queue of owners routes each returning word.
module sram_snapshot_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        peak_valid,
  output logic        peak_ready,
  input  logic        peak_write,
  input  logic [20:0] peak_address,
  input  logic [35:0] peak_write_data,
  output logic        peak_data_valid,
  input  logic        peak_readout,

  input  logic        snap_valid,
  output logic        snap_ready,
  input  logic        snap_write,
  input  logic [20:0] snap_address,
  input  logic [35:0] snap_write_data,
  output logic        snap_data_valid,
  input  logic        snap_readout,
  output logic [35:0] read_data,

  // no write of the user waits in the queue
  output logic        peak_idle,
  output logic        snap_idle,

  // bank controller, head in bit 0 and the entry behind it in bit 1
  output logic [1:0]  bank_read,
  output logic [1:0]  bank_write,
  input  logic        bank_ready,
  output logic [20:0] bank_address,
  output logic [35:0] bank_write_data,
  input  logic        bank_data_valid,
  input  logic [35:0] bank_data,
  output logic        bank_readout,
  output logic        owner_error
);

  localparam int OWNERS = 16;

  typedef struct packed {
    logic        snap;
    logic        write;
    logic [20:0] address;
    logic [35:0] data;
  } access_t;

  // -------------------------------------------------------------------------
  // Access queue
  // -------------------------------------------------------------------------
  access_t [2:0] entry;
  logic    [2:0] entry_valid;
  access_t       incoming;
  logic          pop;
  logic          push;
  logic          peak_offer;

  assign pop        = bank_ready && entry_valid[0];
  assign peak_offer = peak_ready && peak_valid;
  assign push       = peak_offer || (snap_ready && snap_valid);
  assign incoming   = peak_ready ? {1'b0, peak_write, peak_address, peak_write_data}
                                 : {1'b1, snap_write, snap_address, snap_write_data};

  // Entries move up on a pop, and the first free one loads the incoming
  // access whether or not it is pushed.
  always_ff @(posedge clk) begin
    access_t [2:0] moved;
    logic    [2:0] moved_valid;
    access_t [2:0] next;
    logic    [2:0] next_valid;
    for (int k = 0; k < 3; k++) begin
      moved[k]       = (pop && k < 2) ? entry[(k + 1) % 3] : entry[k];
      moved_valid[k] = pop ? (k < 2 && entry_valid[(k + 1) % 3]) : entry_valid[k];
    end
    for (int k = 0; k < 3; k++) begin
      next[k]       = moved_valid[k] ? moved[k] : incoming;
      next_valid[k] = moved_valid[k] || (push && (k == 0 || moved_valid[(k + 2) % 3]));
    end

    entry <= next;
    if (rst) begin
      entry_valid <= '0;
      bank_read   <= '0;
      bank_write  <= '0;
      peak_ready  <= 1'b0;
      snap_ready  <= 1'b0;
    end else begin
      entry_valid <= next_valid;
      for (int k = 0; k < 2; k++) begin
        bank_read[k]  <= next_valid[k] && !next[k].write;
        bank_write[k] <= next_valid[k] && next[k].write;
      end
      peak_ready <= !next_valid[2] && peak_valid && !peak_offer;
      snap_ready <= !next_valid[2] && !(peak_valid && !peak_offer);
    end
  end

  always_comb begin
    peak_idle    = 1'b1;
    snap_idle    = 1'b1;
    bank_readout = peak_readout || snap_readout;
    for (int k = 0; k < 3; k++) begin
      if (entry_valid[k] && entry[k].write && !entry[k].snap) peak_idle = 1'b0;
      if (entry_valid[k] && entry[k].write &&  entry[k].snap) snap_idle = 1'b0;
      if (entry_valid[k] && !entry[k].write) bank_readout = 1'b1;
    end
  end

  assign bank_address    = entry[0].address;
  assign bank_write_data = entry[0].data;

  // -------------------------------------------------------------------------
  // Owners
  // -------------------------------------------------------------------------
  // A read is entered a cycle after it joins the access queue, 1 for the
  // snapshot, and the owner of the oldest read in flight is in bit 0. No
  // read returns that early. Returning words pass two registers on their
  // way to the owner, the first of them taken straight from the bank. The
  // places in use are a thermometer code, so no count is added up.
  logic [OWNERS-1:0] owner;
  logic [OWNERS-1:0] owner_used;
  logic              queued_read;
  logic              queued_snap;
  logic              returned;
  logic [35:0]       returned_data;

  always_ff @(posedge clk) begin
    queued_read   <= !rst && push && !incoming.write;
    queued_snap   <= incoming.snap;
    returned      <= !rst && bank_data_valid;
    returned_data <= bank_data;
    read_data     <= returned_data;
    if (rst) begin
      owner_used      <= '0;
      owner_error     <= 1'b0;
      peak_data_valid <= 1'b0;
      snap_data_valid <= 1'b0;
    end else begin
      for (int i = 0; i < OWNERS; i++) begin
        logic used_after;
        logic below_after;
        logic owner_after;
        used_after  = returned ? (i < OWNERS - 1 && owner_used[(i + 1) % OWNERS]) : owner_used[i];
        below_after = (i == 0) || (returned ? owner_used[i] : owner_used[(i + OWNERS - 1) % OWNERS]);
        owner_after = returned ? owner[(i + 1) % OWNERS] : owner[i];
        owner[i]      <= (queued_read && !used_after && below_after) ? queued_snap : owner_after;
        owner_used[i] <= used_after || (queued_read && below_after);
      end
      if (returned && !owner_used[0]) owner_error <= 1'b1;
      peak_data_valid <= returned && owner_used[0] && !owner[0];
      snap_data_valid <= returned && owner_used[0] && owner[0];
    end
  end

endmodule
