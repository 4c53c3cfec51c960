// ===========================================================================
// sram_snapshot_port.sv
// Peak-hold and snapshot users of one bank's snapshot port
// ===========================================================================

// Accesses pass an arrival register and then wait in a queue of three
// registers. The bank sees the head and the entry behind it, and its ready
// is a register that pops the head a cycle after the bank has taken it, so
// the bank looks at the entry behind in that cycle. The users' readies are
// registers too: each cycle the queue offers the next cycle's place to one
// user, the peak-hold unit first while it waits. Reads return in the
// queue's order, and a second queue of owners routes each returning word.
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
  // The head is a fixed register, which the bank reads, and the two places
  // behind it are a ring of two registers with their own full flags and a
  // pointer to the older one. A free place of the ring loads the incoming
  // access every cycle whether or not it is pushed, so its enable is its
  // own flag. Only the head and the flags wait on the bank's ready: the
  // head is enabled by it and takes the older ring place, or the incoming
  // access when the ring is empty, and neither choice depends on the ready.
  access_t       head;
  logic          head_valid;
  access_t [1:0] ring;
  logic    [1:0] ring_full;
  logic          ring_old;
  access_t       incoming;
  access_t       arrival;
  logic          arrival_valid;
  access_t       ring_head;
  logic          push;
  logic          head_free;
  logic          peak_offer;
  logic          ring_any;

  assign head_free  = !head_valid || bank_ready;
  assign peak_offer = peak_ready && peak_valid;
  assign push       = peak_offer || (snap_ready && snap_valid);
  assign incoming   = peak_ready ? {1'b0, peak_write, peak_address, peak_write_data}
                                 : {1'b1, snap_write, snap_address, snap_write_data};
  assign ring_any   = |ring_full;
  assign ring_head  = ring_old ? ring[1] : ring[0];

  // The users lie across the die from the bank side of the port, so an
  // access is registered as it is pushed and joins the queue a cycle later.
  always_ff @(posedge clk) begin
    arrival <= incoming;
    if (rst) arrival_valid <= 1'b0;
    else     arrival_valid <= push;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      if (!ring_full[k]) ring[k] <= arrival;
    if (head_free) head <= ring_any ? ring_head : arrival;
  end

  always_ff @(posedge clk) begin
    logic       take_ring;
    logic       to_ring;
    logic       ring_new;
    logic [1:0] full_next;
    logic       old_next;
    logic       head_valid_next;
    logic       head_write_next;
    logic       behind_valid;
    logic       behind_write;
    logic       block;

    // The ring's older place moves to the head when the head is free. An
    // arrival goes to the ring unless it goes straight to the head. The
    // ring is never full while the head stays and an access arrives, since
    // the readies were set from the places left.
    take_ring = head_free && ring_any;
    to_ring   = arrival_valid && !(head_free && !ring_any);
    ring_new  = ring_any ? !ring_old : ring_old;
    full_next = ring_full;
    if (take_ring) full_next[ring_old] = 1'b0;
    if (to_ring)   full_next[ring_new] = 1'b1;
    old_next  = take_ring ? !ring_old : ring_old;

    head_valid_next = head_free ? (ring_any || arrival_valid) : 1'b1;
    head_write_next = head_free ? (ring_any ? ring_head.write : arrival.write) : head.write;

    // A place is offered for the next cycle only if one is still free when
    // that access arrives, a cycle after its push. An access pushed in this
    // cycle is counted whenever a ready is set, and the head is assumed to
    // stay meanwhile. The ring holds an entry only while the head is valid.
    block = &full_next || (^full_next && (peak_ready || snap_ready));

    // The entry behind the head after this cycle's moves
    if (head_free) begin
      behind_valid = &ring_full || (ring_any && arrival_valid);
      behind_write = &ring_full ? (ring_old ? ring[0].write : ring[1].write) : arrival.write;
    end else begin
      behind_valid = ring_any || arrival_valid;
      behind_write = ring_any ? ring_head.write : arrival.write;
    end

    if (rst) begin
      head_valid <= 1'b0;
      ring_full  <= '0;
      ring_old   <= 1'b0;
      bank_read  <= '0;
      bank_write <= '0;
      peak_ready <= 1'b0;
      snap_ready <= 1'b0;
    end else begin
      head_valid    <= head_valid_next;
      ring_full     <= full_next;
      ring_old      <= old_next;
      bank_read[0]  <= head_valid_next && !head_write_next;
      bank_write[0] <= head_valid_next && head_write_next;
      bank_read[1]  <= behind_valid && !behind_write;
      bank_write[1] <= behind_valid && behind_write;
      peak_ready    <= !block && peak_valid && !peak_offer;
      snap_ready    <= !block && !(peak_valid && !peak_offer);
    end
  end

  logic peak_idle_now;

  // The peak-hold unit ANDs the flags of all three ports across the die,
  // so its flag leaves the port from a register
  always_ff @(posedge clk) peak_idle <= rst || peak_idle_now;

  always_comb begin
    peak_idle_now = !(head_valid && head.write && !head.snap) &&
                    !(arrival_valid && arrival.write && !arrival.snap);
    snap_idle     = !(head_valid && head.write &&  head.snap) &&
                    !(arrival_valid && arrival.write &&  arrival.snap);
    bank_readout = peak_readout || snap_readout || (head_valid && !head.write) ||
                   (arrival_valid && !arrival.write);
    for (int k = 0; k < 2; k++) begin
      if (ring_full[k] && ring[k].write && !ring[k].snap) peak_idle_now = 1'b0;
      if (ring_full[k] && ring[k].write &&  ring[k].snap) snap_idle = 1'b0;
      if (ring_full[k] && !ring[k].write) bank_readout = 1'b1;
    end
  end

  assign bank_address    = head.address;
  assign bank_write_data = head.data;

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
    queued_read   <= !rst && arrival_valid && !arrival.write;
    queued_snap   <= arrival.snap;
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
