// ===========================================================================
// sram_fifo_control.sv
// Pointers, synchronizers and output queue of a dual-clock FIFO
// ===========================================================================

// The storage sits in the FIFO module around this one and reads two cycles
// after ram_read. The pointers cross through a sync_bit and one more flop,
// while the link reset crosses through a sync_bit and its own register, so
// a side always sees the other side's reset before the pointer that the
// reset cleared.
module sram_fifo_control #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  output logic                  wr_accept,
  output logic [ADDR_WIDTH-1:0] wr_address,
  output logic [ADDR_WIDTH:0]   wr_free,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  ram_read,
  output logic [ADDR_WIDTH-1:0] ram_address,
  output logic                  arriving,
  output logic                  out_valid,
  input  logic                  out_take
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [ADDR_WIDTH:0] wr_bin, wr_gray, wr_bin_plus, wr_gray_plus;
  logic [ADDR_WIDTH:0] rd_bin, rd_gray, rd_bin_plus, rd_gray_plus;
  logic [ADDR_WIDTH:0] rd_gray_at_wr, rd_fold_at_wr, rd_bin_at_wr;
  logic [ADDR_WIDTH:0] wr_gray_at_rd, wr_fold_at_rd, wr_bin_at_rd;

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] b);
    return b ^ (b >> 1);
  endfunction

  // Gray to binary takes two register steps. The first folds each group of
  // four bits from its top, the second XORs in the groups above, so neither is
  // more than one LUT deep where a single step was a chain of six.
  function automatic logic [ADDR_WIDTH:0] gray_fold(input logic [ADDR_WIDTH:0] g);
    logic [ADDR_WIDTH:0] f;
    for (int i = ADDR_WIDTH; i >= 0; i--)
      f[i] = (i % 4 == 3 || i == ADDR_WIDTH) ? g[i] : g[i] ^ f[i+1];
    return f;
  endfunction

  function automatic logic [ADDR_WIDTH:0] fold_to_binary(input logic [ADDR_WIDTH:0] f);
    logic [ADDR_WIDTH:0] b;
    for (int i = 0; i <= ADDR_WIDTH; i++) begin
      b[i] = f[i];
      for (int k = (i / 4 + 1) * 4; k <= ADDR_WIDTH; k += 4) b[i] = b[i] ^ f[k];
    end
    return b;
  endfunction

  // -------------------------------------------------------------------------
  // Write side
  // -------------------------------------------------------------------------
  sync_bit #(.WIDTH(ADDR_WIDTH + 1)) u_rd_sync (
    .clk (wr_clk), .rst (wr_rst), .d (rd_gray), .q (rd_gray_at_wr));

  // The free count comes from registers only and may miss the write of the
  // cycle before, so a write needs two free words. It is set to the whole
  // depth in reset, so the port takes a word in the first cycle after its
  // reset ends, and the reset masks it before that.
  assign wr_accept  = wr_valid && wr_ready;
  // The compare is a register of its own, written with the same count as
  // wr_free, so the ready is one LUT over flops.
  logic                wr_room;
  logic                wr_step;
  logic [ADDR_WIDTH:0] wr_free_next;

  // The pointers step without the reset term, because their reset comes
  // first anyway and the link reset arrives late from across the die.
  assign wr_step    = wr_valid && wr_room;
  assign wr_ready   = wr_room && !wr_rst;
  assign wr_address = wr_bin[ADDR_WIDTH-1:0];

  assign wr_free_next = (rd_bin_at_wr - wr_bin) ^ (ADDR_WIDTH + 1)'(DEPTH);

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      rd_fold_at_wr <= '0;
      rd_bin_at_wr  <= '0;
      wr_free       <= (ADDR_WIDTH + 1)'(DEPTH);
      wr_room       <= 1'b1;
    end else begin
      rd_fold_at_wr <= gray_fold(rd_gray_at_wr);
      rd_bin_at_wr  <= fold_to_binary(rd_fold_at_wr);
      wr_free       <= wr_free_next;
      wr_room       <= wr_free_next > (ADDR_WIDTH + 1)'(1);
    end
  end

  // The incremented pointer and its Gray code wait in registers, so a write
  // only selects them.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      wr_bin_plus  <= (ADDR_WIDTH + 1)'(1);
      wr_gray_plus <= to_gray((ADDR_WIDTH + 1)'(1));
    end else if (wr_step) begin
      wr_bin       <= wr_bin_plus;
      wr_gray      <= wr_gray_plus;
      wr_bin_plus  <= wr_bin_plus + 1'b1;
      wr_gray_plus <= to_gray(wr_bin_plus + 1'b1);
    end
  end

  // -------------------------------------------------------------------------
  // Read side
  // -------------------------------------------------------------------------
  // Words are fetched ahead into a four-entry output queue while it has
  // room for them and for those on their way. The fetch decision uses
  // registers only: the words in use, and both possible pointer compares.
  // out_valid is a register too, written with the count after this cycle.
  logic       ram_has_word;
  logic       word_at_rd;
  logic       word_at_rd_plus;
  logic       read_before;
  logic [1:0] in_flight;
  logic [2:0] out_count;
  logic [2:0] in_use;

  sync_bit #(.WIDTH(ADDR_WIDTH + 1)) u_wr_sync (
    .clk (rd_clk), .rst (rd_rst), .d (wr_gray), .q (wr_gray_at_rd));

  // The pointer compares are registered on their own, against the read
  // pointer and the one after it, and the read of the cycle before picks
  // between them, so the fetch decision is one LUT over flops and no
  // compare waits on it. ram_has_word compares the write pointer of the
  // cycle before with the read pointer now, as a register did before.
  assign ram_has_word = read_before ? word_at_rd_plus : word_at_rd;
  assign ram_read    = ram_has_word && !in_use[2];
  assign ram_address = rd_bin[ADDR_WIDTH-1:0];
  assign arriving    = in_flight[1];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      wr_fold_at_rd <= '0;
      wr_bin_at_rd  <= '0;
      word_at_rd      <= 1'b0;
      word_at_rd_plus <= 1'b0;
      read_before     <= 1'b0;
      rd_bin        <= '0;
      rd_gray       <= '0;
      rd_bin_plus   <= (ADDR_WIDTH + 1)'(1);
      rd_gray_plus  <= to_gray((ADDR_WIDTH + 1)'(1));
      in_flight     <= '0;
      out_count     <= '0;
      out_valid     <= 1'b0;
      in_use        <= '0;
    end else begin
      wr_fold_at_rd <= gray_fold(wr_gray_at_rd);
      wr_bin_at_rd  <= fold_to_binary(wr_fold_at_rd);
      word_at_rd      <= wr_bin_at_rd != rd_bin;
      word_at_rd_plus <= wr_bin_at_rd != rd_bin_plus;
      read_before     <= ram_read;
      if (ram_read) begin
        rd_bin       <= rd_bin_plus;
        rd_gray      <= rd_gray_plus;
        rd_bin_plus  <= rd_bin_plus + 1'b1;
        rd_gray_plus <= to_gray(rd_bin_plus + 1'b1);
      end
      in_flight <= {in_flight[0], ram_read};
      out_count <= out_count + 3'(in_flight[1]) - 3'(out_take);
      out_valid <= in_flight[1] || (out_count > 3'd1) || (out_count == 3'd1 && !out_take);
      in_use    <= in_use + 3'(ram_read) - 3'(out_take);
    end
  end

endmodule
