// ===========================================================================
// sram_snapshot_port.sv
// Peak-hold and snapshot users of one bank's snapshot port
// ===========================================================================

// The peak-hold unit goes first. Accesses wait in a queue of two registers,
// so the bank sees flops only and its grant reaches no user. Reads return in
// the queue's order, and a second queue of owners routes each returning word.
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

  // bank controller
  output logic        bank_valid,
  input  logic        bank_ready,
  output logic        bank_write,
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
  // The bank's grant only moves the read slot and clears a valid flag, so
  // that it drives few flops.
  access_t [1:0] entry;
  logic    [1:0] entry_valid;
  logic    [1:0] arriving;
  logic    [1:0] leaving;
  logic          write_slot;
  logic          read_slot;
  logic          full;
  logic          push;
  access_t       incoming;

  assign full       = &entry_valid;
  assign push       = (peak_valid || snap_valid) && !full;
  assign peak_ready = peak_valid && !full;
  assign snap_ready = !peak_valid && snap_valid && !full;
  assign incoming   = peak_valid ? {1'b0, peak_write, peak_address, peak_write_data}
                                 : {1'b1, snap_write, snap_address, snap_write_data};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      arriving[k] = push && (write_slot == 1'(k));
      leaving[k]  = bank_valid && (read_slot == 1'(k));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) if (arriving[k]) entry[k] <= incoming;
    if (rst) begin
      entry_valid <= '0;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      bank_valid  <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++)
        entry_valid[k] <= arriving[k] || (entry_valid[k] && !(leaving[k] && bank_ready));
      bank_valid <= push || full || (bank_valid && !bank_ready);
      write_slot <= write_slot ^ push;
      read_slot  <= read_slot ^ (bank_valid && bank_ready);
    end
  end

  // The write flag in front is a register of its own, because it takes
  // part in the bank's grant.
  always_ff @(posedge clk) begin
    logic [1:0] next_write;
    for (int k = 0; k < 2; k++) next_write[k] = arriving[k] ? incoming.write : entry[k].write;
    bank_write <= (bank_valid && bank_ready) ? next_write[!read_slot] : next_write[read_slot];
  end

  assign bank_address    = entry[read_slot].address;
  assign bank_write_data = entry[read_slot].data;

  always_comb begin
    peak_idle = 1'b1;
    snap_idle = 1'b1;
    for (int k = 0; k < 2; k++) begin
      if (entry_valid[k] && entry[k].write && !entry[k].snap) peak_idle = 1'b0;
      if (entry_valid[k] && entry[k].write &&  entry[k].snap) snap_idle = 1'b0;
    end
  end

  // The readout stays enabled until its last read has left the queue, so
  // that every readout read is granted in the readout slot.
  always_ff @(posedge clk) begin
    if (rst) bank_readout <= 1'b0;
    else     bank_readout <= peak_readout || snap_readout ||
                             (entry_valid[0] && !entry[0].write) ||
                             (entry_valid[1] && !entry[1].write);
  end

  // -------------------------------------------------------------------------
  // Owners
  // -------------------------------------------------------------------------
  // A read is entered a cycle after it joins the access queue, 1 for the
  // snapshot, and the owner of the oldest read in flight is in bit 0. No
  // read returns that early. Returning words are registered on their way to
  // the owner.
  logic [OWNERS-1:0]         owner;
  logic [$clog2(OWNERS):0]   owner_count;
  logic                      owner_any;
  logic                      queued_read;
  logic                      queued_snap;

  always_ff @(posedge clk) begin
    queued_read <= !rst && push && !incoming.write;
    queued_snap <= incoming.snap;
    read_data   <= bank_data;
    if (rst) begin
      owner           <= '0;
      owner_count     <= '0;
      owner_any       <= 1'b0;
      owner_error     <= 1'b0;
      peak_data_valid <= 1'b0;
      snap_data_valid <= 1'b0;
    end else begin
      logic [OWNERS-1:0]       next_owner;
      logic [$clog2(OWNERS):0] next_count;
      next_owner = owner;
      next_count = owner_count;
      if (bank_data_valid && owner_any) begin
        next_owner = next_owner >> 1;
        next_count = next_count - 1'b1;
      end
      if (queued_read) begin
        next_owner[next_count[$clog2(OWNERS)-1:0]] = queued_snap;
        next_count = next_count + 1'b1;
      end
      if (bank_data_valid && !owner_any) owner_error <= 1'b1;
      owner           <= next_owner;
      owner_count     <= next_count;
      owner_any       <= (next_count != '0);
      peak_data_valid <= bank_data_valid && owner_any && !owner[0];
      snap_data_valid <= bank_data_valid && owner_any && owner[0];
    end
  end

endmodule
