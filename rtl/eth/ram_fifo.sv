// ===========================================================================
// ram_fifo.sv
// Dual-clock block RAM FIFO, first word fall-through
// ===========================================================================

// The RAM output register feeds a second register that drives rd_data, so
// the RAM's slow output reaches only that register. A word can leave on every
// read cycle. Writes reach the RAM from registers a cycle after they are
// accepted, and both write pointers move on the edge that writes. The far
// pointers are decoded from Gray code in two register steps and the fetch
// decision is taken from a registered comparison, so no flag depends on the
// decoder or a pointer comparison in the same cycle. wr_ready keeps one spare
// slot. Both levels lag the far side by a few cycles, so rd_level may read
// low and wr_level high.
module ram_fifo #(
  parameter int WIDTH      = 18,
  parameter int ADDR_WIDTH = 11
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [WIDTH-1:0]    wr_data,
  output logic [ADDR_WIDTH:0] wr_level,

  input  logic                rd_clk,
  input  logic                rd_rst,
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [WIDTH-1:0]    rd_data,
  output logic [ADDR_WIDTH:0] rd_level
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  // The storage is kept in block RAM even when shallow, because LUT RAM
  // takes three slices per 64 bits.
  (* ram_style = "block" *) logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_WIDTH:0] wr_bin, wr_gray;
  logic [ADDR_WIDTH:0] fetch_bin, taken_bin, taken_gray;
  logic [ADDR_WIDTH:0] taken_gray_at_wr, wr_gray_at_rd;
  logic [ADDR_WIDTH:0] taken_bin_at_wr, wr_bin_at_rd;

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] b);
    return b ^ (b >> 1);
  endfunction

  // Gray decode in two steps. The first XORs each bit with the bits above it
  // inside its group of four, the second adds the group parities above.
  function automatic logic [ADDR_WIDTH:0] group_prefix(input logic [ADDR_WIDTH:0] g);
    logic [ADDR_WIDTH:0] p;
    for (int i = 0; i <= ADDR_WIDTH; i++) begin
      p[i] = 1'b0;
      for (int j = i; j <= ADDR_WIDTH && j < (i | 3) + 1; j++) p[i] ^= g[j];
    end
    return p;
  endfunction

  function automatic logic [ADDR_WIDTH:0] group_finish(input logic [ADDR_WIDTH:0] p);
    logic [ADDR_WIDTH:0] b;
    for (int i = 0; i <= ADDR_WIDTH; i++) begin
      b[i] = p[i];
      for (int j = (i | 3) + 1; j <= ADDR_WIDTH; j += 4) b[i] ^= p[j];
    end
    return b;
  endfunction

  // -------------------------------------------------------------------------
  // Write side
  // -------------------------------------------------------------------------
  logic                  write;
  logic [ADDR_WIDTH:0]   used;
  logic [ADDR_WIDTH:0]   taken_prefix_at_wr;
  logic                  write_q;
  logic [WIDTH-1:0]      write_data;

  sync_bit #(.WIDTH(ADDR_WIDTH + 1)) u_taken_sync (
    .clk(wr_clk), .rst(wr_rst), .d(taken_gray), .q(taken_gray_at_wr));

  // The room flag is set in reset, so the port takes a word in the first
  // cycle after its reset ends, and the reset itself masks it before that.
  logic wr_room;

  assign wr_ready = wr_room && !wr_rst;
  assign write    = wr_valid && wr_ready;

  // The word accepted is held in write_q and write_data for a cycle, and the
  // RAM write and both write pointers move from write_q, so the writer's
  // valid logic reaches one flop. wr_bin then counts the words in the RAM,
  // and the word in write_q is added back for the level and room.
  assign used = wr_bin - taken_bin_at_wr;

  always_ff @(posedge wr_clk) begin
    write_q    <= write;
    write_data <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (write_q) storage[wr_bin[ADDR_WIDTH-1:0]] <= write_data;
  end

  // wr_gray moves on the edge that writes the RAM
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin             <= '0;
      wr_gray            <= '0;
      taken_prefix_at_wr <= '0;
      taken_bin_at_wr    <= '0;
      wr_room            <= 1'b1;
      wr_level           <= '0;
    end else begin
      taken_prefix_at_wr <= group_prefix(taken_gray_at_wr);
      taken_bin_at_wr    <= group_finish(taken_prefix_at_wr);
      wr_room            <= write_q ? used < (ADDR_WIDTH + 1)'(DEPTH - 2)
                                    : used < (ADDR_WIDTH + 1)'(DEPTH - 1);
      wr_level           <= used + (ADDR_WIDTH + 1)'(write_q);
      if (write_q) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read side
  // -------------------------------------------------------------------------
  logic                fetch;
  logic                move;
  logic                take;
  logic                ram_full;
  logic                stage_full;
  logic [WIDTH-1:0]    ram_data;
  logic [ADDR_WIDTH:0] wr_prefix_at_rd;
  logic                fetched;
  logic                ahead_of_fetch;
  logic                ahead_of_next;
  logic                waiting;

  sync_bit #(.WIDTH(ADDR_WIDTH + 1)) u_wr_sync (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));

  // Words waiting in the RAM, from the write pointer of the cycle before
  // compared with fetch_bin and with fetch_bin + 1, picked by the last fetch.
  // The older write pointer can only hold a word back, never invent one.
  assign waiting  = fetched ? ahead_of_next : ahead_of_fetch;

  assign take     = stage_full && rd_ready;
  assign move     = ram_full && (!stage_full || rd_ready);
  assign fetch    = !rd_rst && waiting && (!ram_full || move);
  assign rd_valid = stage_full;

  always_ff @(posedge rd_clk) begin
    if (fetch) ram_data <= storage[fetch_bin[ADDR_WIDTH-1:0]];
    if (move)  rd_data  <= ram_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      wr_prefix_at_rd <= '0;
      wr_bin_at_rd    <= '0;
      fetch_bin       <= '0;
      fetched         <= 1'b0;
      ahead_of_fetch  <= 1'b0;
      ahead_of_next   <= 1'b0;
      taken_bin       <= '0;
      taken_gray      <= '0;
      ram_full        <= 1'b0;
      stage_full      <= 1'b0;
      rd_level        <= '0;
    end else begin
      wr_prefix_at_rd <= group_prefix(wr_gray_at_rd);
      wr_bin_at_rd    <= group_finish(wr_prefix_at_rd);
      rd_level        <= wr_bin_at_rd - taken_bin - {{ADDR_WIDTH{1'b0}}, take};

      fetched        <= fetch;
      ahead_of_fetch <= wr_bin_at_rd != fetch_bin;
      ahead_of_next  <= wr_bin_at_rd != fetch_bin + 1'b1;

      if (fetch) begin
        fetch_bin <= fetch_bin + 1'b1;
        ram_full  <= 1'b1;
      end else if (move) begin
        ram_full  <= 1'b0;
      end

      if (move)          stage_full <= 1'b1;
      else if (rd_ready) stage_full <= 1'b0;

      if (take) begin
        taken_bin  <= taken_bin + 1'b1;
        taken_gray <= to_gray(taken_bin + 1'b1);
      end
    end
  end

endmodule
