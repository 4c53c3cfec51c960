// ===========================================================================
// block_fifo.sv
// Word stream through a block RAM between two clocks
// ===========================================================================

module block_fifo #(
  parameter bit SYNC_POINTER = 1'b1
) (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        arst,
  input  logic        a_valid,
  input  logic [35:0] a_data,
  output logic        b_valid,
  output logic [35:0] b_data
);

  logic rst_a;
  logic rst_b;

  reset_sync u_rst_a (.clk(clk_a), .arst(arst), .rst(rst_a));
  reset_sync u_rst_b (.clk(clk_b), .arst(arst), .rst(rst_b));

  // Write side
  logic [4:0] write_bin;
  logic [4:0] write_gray;

  always_ff @(posedge clk_a) begin
    if (rst_a) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (a_valid) begin
      write_bin  <= write_bin + 1'b1;
      write_gray <= (write_bin + 1'b1) ^ ((write_bin + 1'b1) >> 1);
    end
  end

  // Read side
  logic [4:0] write_gray_at_b;
  logic [4:0] read_bin;
  logic [4:0] read_gray;
  logic       read;

  if (SYNC_POINTER) begin : g_sync
    sync_bit #(.WIDTH(5)) u_write_sync (
      .clk(clk_b), .rst(rst_b), .d(write_gray), .q(write_gray_at_b));
  end else begin : g_direct
    always_ff @(posedge clk_b) write_gray_at_b <= write_gray;
  end

  assign read_gray = read_bin ^ (read_bin >> 1);
  assign read      = write_gray_at_b != read_gray;

  always_ff @(posedge clk_b) begin
    if (rst_b) read_bin <= '0;
    else if (read) read_bin <= read_bin + 1'b1;
    b_valid <= read;
  end

  // Storage
  for (genvar r = 0; r < 1; r++) begin : g_ram
    logic [35:0] q;

    PDPW16KD #(
      .DATA_WIDTH_W (36),
      .DATA_WIDTH_R (36),
      .REGMODE      ("NOREG"),
      .RESETMODE    ("SYNC"),
      .GSR          ("DISABLED")
    ) u_ram (
      .DI0 (a_data[0]),  .DI1 (a_data[1]),  .DI2 (a_data[2]),  .DI3 (a_data[3]),
      .DI4 (a_data[4]),  .DI5 (a_data[5]),  .DI6 (a_data[6]),  .DI7 (a_data[7]),
      .DI8 (a_data[8]),  .DI9 (a_data[9]),  .DI10(a_data[10]), .DI11(a_data[11]),
      .DI12(a_data[12]), .DI13(a_data[13]), .DI14(a_data[14]), .DI15(a_data[15]),
      .DI16(a_data[16]), .DI17(a_data[17]), .DI18(a_data[18]), .DI19(a_data[19]),
      .DI20(a_data[20]), .DI21(a_data[21]), .DI22(a_data[22]), .DI23(a_data[23]),
      .DI24(a_data[24]), .DI25(a_data[25]), .DI26(a_data[26]), .DI27(a_data[27]),
      .DI28(a_data[28]), .DI29(a_data[29]), .DI30(a_data[30]), .DI31(a_data[31]),
      .DI32(a_data[32]), .DI33(a_data[33]), .DI34(a_data[34]), .DI35(a_data[35]),
      .ADW0(write_bin[0]), .ADW1(write_bin[1]), .ADW2(write_bin[2]), .ADW3(write_bin[3]),
      .ADW4(1'b0), .ADW5(1'b0), .ADW6(1'b0), .ADW7(1'b0), .ADW8(1'b0),
      .BE0(1'b1), .BE1(1'b1), .BE2(1'b1), .BE3(1'b1),
      .CEW(a_valid), .CLKW(clk_a), .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0),
      .ADR0(1'b0), .ADR1(1'b0), .ADR2(1'b0), .ADR3(1'b0), .ADR4(1'b0),
      .ADR5(read_bin[0]), .ADR6(read_bin[1]), .ADR7(read_bin[2]), .ADR8(read_bin[3]),
      .ADR9(1'b0), .ADR10(1'b0), .ADR11(1'b0), .ADR12(1'b0), .ADR13(1'b0),
      .CER(read), .OCER(1'b1), .CLKR(clk_b), .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0),
      .RST(1'b0),
      .DO0 (q[0]),  .DO1 (q[1]),  .DO2 (q[2]),  .DO3 (q[3]),  .DO4 (q[4]),  .DO5 (q[5]),
      .DO6 (q[6]),  .DO7 (q[7]),  .DO8 (q[8]),  .DO9 (q[9]),  .DO10(q[10]), .DO11(q[11]),
      .DO12(q[12]), .DO13(q[13]), .DO14(q[14]), .DO15(q[15]), .DO16(q[16]), .DO17(q[17]),
      .DO18(q[18]), .DO19(q[19]), .DO20(q[20]), .DO21(q[21]), .DO22(q[22]), .DO23(q[23]),
      .DO24(q[24]), .DO25(q[25]), .DO26(q[26]), .DO27(q[27]), .DO28(q[28]), .DO29(q[29]),
      .DO30(q[30]), .DO31(q[31]), .DO32(q[32]), .DO33(q[33]), .DO34(q[34]), .DO35(q[35])
    );

    always_ff @(posedge clk_b) b_data <= q;
  end

endmodule

// The same stream with the write pointer taken straight into the read side
module block_fifo_unsynchronized (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        arst,
  input  logic        a_valid,
  input  logic [35:0] a_data,
  output logic        b_valid,
  output logic [35:0] b_data
);

  block_fifo #(.SYNC_POINTER(1'b0)) u_fifo (.*);

endmodule
