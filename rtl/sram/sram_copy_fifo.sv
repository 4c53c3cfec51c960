// ===========================================================================
// sram_copy_fifo.sv
// Dual-clock FIFO of snapshot copy entries in block RAM
// ===========================================================================

// The read stage of the block RAM and its output register form a two-entry
// pipeline that stops while rd_hold is high, so the entry on rd_data stays
// until it is taken. rd_hold must come from registers, because it drives
// the clock enables of the block RAMs. The pointers cross as in
// sram_fifo_control, through a sync_bit and a two-step Gray decode.
module sram_copy_fifo #(
  parameter int WIDTH = 121
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [9:0]       wr_free,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_hold,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_WIDTH = 9;
  localparam int DEPTH      = 1 << ADDR_WIDTH;
  localparam int RAMS       = (WIDTH + 35) / 36;

  logic [WIDTH-1:0]         write_data;
  logic [RAMS*36-1:0]       write_word;
  logic [RAMS*36-1:0]       read_word;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [RAMS*36-WIDTH-1:0] unused_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word  = (RAMS*36)'(write_data);
  assign rd_data     = read_word[WIDTH-1:0];
  assign unused_bits = read_word[RAMS*36-1:WIDTH];

  logic [ADDR_WIDTH:0] wr_bin, wr_gray, wr_bin_plus, wr_gray_plus;
  logic [ADDR_WIDTH:0] rd_bin, rd_gray, rd_bin_plus, rd_gray_plus;
  logic [ADDR_WIDTH:0] rd_gray_at_wr, rd_fold_at_wr, rd_bin_at_wr;
  logic [ADDR_WIDTH:0] wr_gray_at_rd, wr_fold_at_rd, wr_bin_at_rd;

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] b);
    return b ^ (b >> 1);
  endfunction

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
  logic             wr_accept;
  logic             write_stage;

  sync_bit #(.WIDTH(ADDR_WIDTH + 1)) u_rd_sync (
    .clk (wr_clk), .rst (wr_rst), .d (rd_gray), .q (rd_gray_at_wr));

  // An accepted word is registered before it is written, so the clock
  // enables of the block RAMs come straight from a flop. The free count
  // may then miss the words of the two cycles before, so a write needs
  // three free words.
  assign wr_accept = wr_valid && wr_ready;
  assign wr_ready  = (wr_free > 10'd2) && !wr_rst;

  always_ff @(posedge wr_clk) begin
    write_stage <= wr_accept;
    write_data  <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      rd_fold_at_wr <= '0;
      rd_bin_at_wr  <= '0;
      wr_free       <= 10'(DEPTH);
    end else begin
      rd_fold_at_wr <= gray_fold(rd_gray_at_wr);
      rd_bin_at_wr  <= fold_to_binary(rd_fold_at_wr);
      wr_free       <= 10'((rd_bin_at_wr - wr_bin) ^ (ADDR_WIDTH + 1)'(DEPTH));
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      wr_bin_plus  <= (ADDR_WIDTH + 1)'(1);
      wr_gray_plus <= to_gray((ADDR_WIDTH + 1)'(1));
    end else if (write_stage) begin
      wr_bin       <= wr_bin_plus;
      wr_gray      <= wr_gray_plus;
      wr_bin_plus  <= wr_bin_plus + 1'b1;
      wr_gray_plus <= to_gray(wr_bin_plus + 1'b1);
    end
  end

  // -------------------------------------------------------------------------
  // Read side
  // -------------------------------------------------------------------------
  logic                  ram_has_word;
  logic                  word_at_rd;
  logic                  word_at_rd_plus;
  logic                  read_before;
  logic                  ram_read;
  logic                  read_valid;
  logic                  read_advance;
  logic                  output_advance;
  logic [ADDR_WIDTH-1:0] ram_address;
  logic [ADDR_WIDTH-1:0] wr_address;

  sync_bit #(.WIDTH(ADDR_WIDTH + 1)) u_wr_sync (
    .clk (rd_clk), .rst (rd_rst), .d (wr_gray), .q (wr_gray_at_rd));

  // Both pointer compares are registers, and the read of the cycle before
  // picks one, so the read and both clock enables are two LUTs over flops.
  assign ram_has_word   = read_before ? word_at_rd_plus : word_at_rd;
  assign output_advance = !rd_valid || !rd_hold;
  assign read_advance   = !read_valid || !rd_valid || !rd_hold;
  assign ram_read       = ram_has_word && read_advance;
  assign ram_address    = rd_bin[ADDR_WIDTH-1:0];
  assign wr_address     = wr_bin[ADDR_WIDTH-1:0];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      wr_fold_at_rd   <= '0;
      wr_bin_at_rd    <= '0;
      word_at_rd      <= 1'b0;
      word_at_rd_plus <= 1'b0;
      read_before     <= 1'b0;
      rd_bin          <= '0;
      rd_gray         <= '0;
      rd_bin_plus     <= (ADDR_WIDTH + 1)'(1);
      rd_gray_plus    <= to_gray((ADDR_WIDTH + 1)'(1));
      read_valid      <= 1'b0;
      rd_valid        <= 1'b0;
    end else begin
      wr_fold_at_rd   <= gray_fold(wr_gray_at_rd);
      wr_bin_at_rd    <= fold_to_binary(wr_fold_at_rd);
      word_at_rd      <= wr_bin_at_rd != rd_bin;
      word_at_rd_plus <= wr_bin_at_rd != rd_bin_plus;
      read_before     <= ram_read;
      if (ram_read) begin
        rd_bin       <= rd_bin_plus;
        rd_gray      <= rd_gray_plus;
        rd_bin_plus  <= rd_bin_plus + 1'b1;
        rd_gray_plus <= to_gray(rd_bin_plus + 1'b1);
      end
      if (read_advance)   read_valid <= ram_read;
      if (output_advance) rd_valid   <= read_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Storage
  // -------------------------------------------------------------------------
  // The block RAMs are instantiated for their output register, which
  // synthesis never selects and without which the read data come 4.3 ns
  // after the clock.
  for (genvar r = 0; r < RAMS; r++) begin : g_ram
    logic [35:0] write_slice;
    logic [35:0] read_slice;

    assign write_slice           = write_word[36*r +: 36];
    assign read_word[36*r +: 36] = read_slice;

    PDPW16KD #(
      .DATA_WIDTH_W (36),
      .DATA_WIDTH_R (36),
      .REGMODE      ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .GSR          ("DISABLED")
    ) u_ram (
      .DI0   (write_slice[0]),
      .DI1   (write_slice[1]),
      .DI2   (write_slice[2]),
      .DI3   (write_slice[3]),
      .DI4   (write_slice[4]),
      .DI5   (write_slice[5]),
      .DI6   (write_slice[6]),
      .DI7   (write_slice[7]),
      .DI8   (write_slice[8]),
      .DI9   (write_slice[9]),
      .DI10  (write_slice[10]),
      .DI11  (write_slice[11]),
      .DI12  (write_slice[12]),
      .DI13  (write_slice[13]),
      .DI14  (write_slice[14]),
      .DI15  (write_slice[15]),
      .DI16  (write_slice[16]),
      .DI17  (write_slice[17]),
      .DI18  (write_slice[18]),
      .DI19  (write_slice[19]),
      .DI20  (write_slice[20]),
      .DI21  (write_slice[21]),
      .DI22  (write_slice[22]),
      .DI23  (write_slice[23]),
      .DI24  (write_slice[24]),
      .DI25  (write_slice[25]),
      .DI26  (write_slice[26]),
      .DI27  (write_slice[27]),
      .DI28  (write_slice[28]),
      .DI29  (write_slice[29]),
      .DI30  (write_slice[30]),
      .DI31  (write_slice[31]),
      .DI32  (write_slice[32]),
      .DI33  (write_slice[33]),
      .DI34  (write_slice[34]),
      .DI35  (write_slice[35]),
      .ADW0  (wr_address[0]),
      .ADW1  (wr_address[1]),
      .ADW2  (wr_address[2]),
      .ADW3  (wr_address[3]),
      .ADW4  (wr_address[4]),
      .ADW5  (wr_address[5]),
      .ADW6  (wr_address[6]),
      .ADW7  (wr_address[7]),
      .ADW8  (wr_address[8]),
      .BE0   (1'b1),
      .BE1   (1'b1),
      .BE2   (1'b1),
      .BE3   (1'b1),
      .CEW   (write_stage),
      .CLKW  (wr_clk),
      .CSW0  (1'b0),
      .CSW1  (1'b0),
      .CSW2  (1'b0),
      .ADR0  (1'b0),
      .ADR1  (1'b0),
      .ADR2  (1'b0),
      .ADR3  (1'b0),
      .ADR4  (1'b0),
      .ADR5  (ram_address[0]),
      .ADR6  (ram_address[1]),
      .ADR7  (ram_address[2]),
      .ADR8  (ram_address[3]),
      .ADR9  (ram_address[4]),
      .ADR10 (ram_address[5]),
      .ADR11 (ram_address[6]),
      .ADR12 (ram_address[7]),
      .ADR13 (ram_address[8]),
      .CER   (read_advance),
      .OCER  (output_advance),
      .CLKR  (rd_clk),
      .CSR0  (1'b0),
      .CSR1  (1'b0),
      .CSR2  (1'b0),
      .RST   (1'b0),
      .DO0   (read_slice[0]),
      .DO1   (read_slice[1]),
      .DO2   (read_slice[2]),
      .DO3   (read_slice[3]),
      .DO4   (read_slice[4]),
      .DO5   (read_slice[5]),
      .DO6   (read_slice[6]),
      .DO7   (read_slice[7]),
      .DO8   (read_slice[8]),
      .DO9   (read_slice[9]),
      .DO10  (read_slice[10]),
      .DO11  (read_slice[11]),
      .DO12  (read_slice[12]),
      .DO13  (read_slice[13]),
      .DO14  (read_slice[14]),
      .DO15  (read_slice[15]),
      .DO16  (read_slice[16]),
      .DO17  (read_slice[17]),
      .DO18  (read_slice[18]),
      .DO19  (read_slice[19]),
      .DO20  (read_slice[20]),
      .DO21  (read_slice[21]),
      .DO22  (read_slice[22]),
      .DO23  (read_slice[23]),
      .DO24  (read_slice[24]),
      .DO25  (read_slice[25]),
      .DO26  (read_slice[26]),
      .DO27  (read_slice[27]),
      .DO28  (read_slice[28]),
      .DO29  (read_slice[29]),
      .DO30  (read_slice[30]),
      .DO31  (read_slice[31]),
      .DO32  (read_slice[32]),
      .DO33  (read_slice[33]),
      .DO34  (read_slice[34]),
      .DO35  (read_slice[35])
    );
  end

endmodule
