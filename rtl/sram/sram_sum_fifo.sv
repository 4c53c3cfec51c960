// ===========================================================================
// sram_sum_fifo.sv
// Dual-clock FIFO of frame sums in block RAM
// ===========================================================================

// The storage is one block RAM, instantiated for its output register, which
// synthesis never selects. WIDTH must be at most 36 and ADDR_WIDTH at most 9.

module sram_sum_fifo #(
  parameter int WIDTH      = 36,
  parameter int ADDR_WIDTH = 4
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [WIDTH-1:0]    wr_data,
  output logic [ADDR_WIDTH:0] wr_free,

  input  logic                rd_clk,
  input  logic                rd_rst,
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [WIDTH-1:0]    rd_data
);

  logic                  wr_accept;
  logic [ADDR_WIDTH-1:0] wr_address;
  logic                  ram_read;
  logic [ADDR_WIDTH-1:0] ram_address;
  logic                  arriving;
  logic [WIDTH-1:0]      ram_data;
  logic                  out_take;

  sram_fifo_control #(
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_control (
    .wr_clk      (wr_clk),
    .wr_rst      (wr_rst),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_accept   (wr_accept),
    .wr_address  (wr_address),
    .wr_free     (wr_free),
    .rd_clk      (rd_clk),
    .rd_rst      (rd_rst),
    .ram_read    (ram_read),
    .ram_address (ram_address),
    .arriving    (arriving),
    .out_valid   (rd_valid),
    .out_take    (out_take)
  );

  // -------------------------------------------------------------------------
  // Storage, read data two cycles after ram_read
  // -------------------------------------------------------------------------
  logic [35:0] write_word, read_word;
  logic [8:0]  write_row, read_row;

  assign write_word = 36'(wr_data);
  assign write_row  = 9'(wr_address);
  assign read_row   = 9'(ram_address);
  assign ram_data   = read_word[WIDTH-1:0];

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_high;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_high = ^(read_word >> WIDTH);

  PDPW16KD #(
    .DATA_WIDTH_W (36),
    .DATA_WIDTH_R (36),
    .REGMODE      ("OUTREG"),
    .RESETMODE    ("SYNC"),
    .GSR          ("DISABLED")
  ) u_ram (
    .DI0  (write_word[0]),  .DI1  (write_word[1]),  .DI2  (write_word[2]),  .DI3  (write_word[3]),
    .DI4  (write_word[4]),  .DI5  (write_word[5]),  .DI6  (write_word[6]),  .DI7  (write_word[7]),
    .DI8  (write_word[8]),  .DI9  (write_word[9]),  .DI10 (write_word[10]), .DI11 (write_word[11]),
    .DI12 (write_word[12]), .DI13 (write_word[13]), .DI14 (write_word[14]), .DI15 (write_word[15]),
    .DI16 (write_word[16]), .DI17 (write_word[17]), .DI18 (write_word[18]), .DI19 (write_word[19]),
    .DI20 (write_word[20]), .DI21 (write_word[21]), .DI22 (write_word[22]), .DI23 (write_word[23]),
    .DI24 (write_word[24]), .DI25 (write_word[25]), .DI26 (write_word[26]), .DI27 (write_word[27]),
    .DI28 (write_word[28]), .DI29 (write_word[29]), .DI30 (write_word[30]), .DI31 (write_word[31]),
    .DI32 (write_word[32]), .DI33 (write_word[33]), .DI34 (write_word[34]), .DI35 (write_word[35]),
    .ADW0 (write_row[0]), .ADW1 (write_row[1]), .ADW2 (write_row[2]), .ADW3 (write_row[3]),
    .ADW4 (write_row[4]), .ADW5 (write_row[5]), .ADW6 (write_row[6]), .ADW7 (write_row[7]),
    .ADW8 (write_row[8]),
    .BE0 (1'b1), .BE1 (1'b1), .BE2 (1'b1), .BE3 (1'b1),
    .CEW (wr_accept), .CLKW (wr_clk), .CSW0 (1'b0), .CSW1 (1'b0), .CSW2 (1'b0),
    .ADR0 (1'b0), .ADR1 (1'b0), .ADR2 (1'b0), .ADR3 (1'b0), .ADR4 (1'b0),
    .ADR5 (read_row[0]), .ADR6 (read_row[1]), .ADR7 (read_row[2]), .ADR8 (read_row[3]),
    .ADR9 (read_row[4]), .ADR10 (read_row[5]), .ADR11 (read_row[6]), .ADR12 (read_row[7]),
    .ADR13 (read_row[8]),
    .CER (ram_read), .OCER (1'b1), .CLKR (rd_clk), .CSR0 (1'b0), .CSR1 (1'b0), .CSR2 (1'b0),
    .RST (1'b0),
    .DO0  (read_word[0]),  .DO1  (read_word[1]),  .DO2  (read_word[2]),  .DO3  (read_word[3]),
    .DO4  (read_word[4]),  .DO5  (read_word[5]),  .DO6  (read_word[6]),  .DO7  (read_word[7]),
    .DO8  (read_word[8]),  .DO9  (read_word[9]),  .DO10 (read_word[10]), .DO11 (read_word[11]),
    .DO12 (read_word[12]), .DO13 (read_word[13]), .DO14 (read_word[14]), .DO15 (read_word[15]),
    .DO16 (read_word[16]), .DO17 (read_word[17]), .DO18 (read_word[18]), .DO19 (read_word[19]),
    .DO20 (read_word[20]), .DO21 (read_word[21]), .DO22 (read_word[22]), .DO23 (read_word[23]),
    .DO24 (read_word[24]), .DO25 (read_word[25]), .DO26 (read_word[26]), .DO27 (read_word[27]),
    .DO28 (read_word[28]), .DO29 (read_word[29]), .DO30 (read_word[30]), .DO31 (read_word[31]),
    .DO32 (read_word[32]), .DO33 (read_word[33]), .DO34 (read_word[34]), .DO35 (read_word[35])
  );

  // -------------------------------------------------------------------------
  // Output queue
  // -------------------------------------------------------------------------
  logic [3:0][WIDTH-1:0] out_queue;
  logic [1:0]            out_write;
  logic [1:0]            out_read;

  assign out_take = rd_valid && rd_ready;
  assign rd_data  = out_queue[out_read];

  always_ff @(posedge rd_clk) begin
    if (arriving) out_queue[out_write] <= ram_data;
    if (rd_rst) begin
      out_write <= '0;
      out_read  <= '0;
    end else begin
      if (arriving) out_write <= out_write + 1'b1;
      if (out_take) out_read  <= out_read + 1'b1;
    end
  end

endmodule
