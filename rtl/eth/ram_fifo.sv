// ===========================================================================
// ram_fifo.sv
// Dual-clock block RAM FIFO, first word fall-through
// ===========================================================================

// The RAM output register feeds a second register that drives rd_data, so
// the RAM's slow output reaches only that register. A word can leave on every
// read cycle. The far pointers are decoded a cycle late and wr_ready keeps one spare
// slot, so no flag depends on the Gray decoder in the same cycle. rd_level
// may read low and wr_level may read low by up to two words.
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

  function automatic logic [ADDR_WIDTH:0] from_gray(input logic [ADDR_WIDTH:0] g);
    logic [ADDR_WIDTH:0] b;
    b[ADDR_WIDTH] = g[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // -------------------------------------------------------------------------
  // Write side
  // -------------------------------------------------------------------------
  logic                write;
  logic [ADDR_WIDTH:0] used;

  sync_bit #(.WIDTH(ADDR_WIDTH + 1)) u_taken_sync (
    .clk(wr_clk), .rst(wr_rst), .d(taken_gray), .q(taken_gray_at_wr));

  // The room flag is set in reset, so the port takes a word in the first
  // cycle after its reset ends, and the reset itself masks it before that.
  logic wr_room;

  assign wr_ready = wr_room && !wr_rst;
  assign write    = wr_valid && wr_ready;
  assign used  = wr_bin - taken_bin_at_wr;

  always_ff @(posedge wr_clk) begin
    if (write) storage[wr_bin[ADDR_WIDTH-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin          <= '0;
      wr_gray         <= '0;
      taken_bin_at_wr <= '0;
      wr_room         <= 1'b1;
      wr_level        <= '0;
    end else begin
      taken_bin_at_wr <= from_gray(taken_gray_at_wr);
      wr_room         <= used < (ADDR_WIDTH + 1)'(DEPTH - 1);
      wr_level        <= used;
      if (write) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read side
  // -------------------------------------------------------------------------
  logic             fetch;
  logic             move;
  logic             take;
  logic             ram_full;
  logic             stage_full;
  logic [WIDTH-1:0] ram_data;

  sync_bit #(.WIDTH(ADDR_WIDTH + 1)) u_wr_sync (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));

  assign take     = stage_full && rd_ready;
  assign move     = ram_full && (!stage_full || rd_ready);
  assign fetch    = !rd_rst && (wr_bin_at_rd != fetch_bin) && (!ram_full || move);
  assign rd_valid = stage_full;

  always_ff @(posedge rd_clk) begin
    if (fetch) ram_data <= storage[fetch_bin[ADDR_WIDTH-1:0]];
    if (move)  rd_data  <= ram_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      wr_bin_at_rd <= '0;
      fetch_bin    <= '0;
      taken_bin    <= '0;
      taken_gray   <= '0;
      ram_full     <= 1'b0;
      stage_full   <= 1'b0;
      rd_level     <= '0;
    end else begin
      wr_bin_at_rd <= from_gray(wr_gray_at_rd);
      rd_level     <= wr_bin_at_rd - taken_bin - {{ADDR_WIDTH{1'b0}}, take};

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
