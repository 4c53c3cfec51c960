// ===========================================================================
// cells.sv
// Logic that maps onto every modelled ECP5 cell
// ===========================================================================

module cells (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        rst_a,
  input  logic        rst_b,

  input  logic        push,
  input  logic [35:0] push_data,
  output logic        push_ready,
  output logic        pop_valid,
  output logic [35:0] pop_data,

  input  logic        write_narrow,
  input  logic [11:0] narrow_address,
  input  logic [3:0]  narrow_data,
  output logic [3:0]  narrow_q,

  input  logic        write_byte,
  input  logic [10:0] byte_address,
  input  logic [8:0]  byte_data,
  output logic [8:0]  byte_q,

  input  logic [1:0]  lane_enable,
  input  logic [9:0]  wide_address,
  input  logic [17:0] wide_data,
  input  logic [9:0]  wide_read_address,
  output logic [17:0] wide_q,

  input  logic [3:0]  word_enable,
  input  logic [8:0]  word_address,
  input  logic [35:0] word_data,
  input  logic [8:0]  word_read_address,
  output logic [35:0] word_q,

  input  logic signed [17:0] factor_a,
  input  logic signed [17:0] factor_b,
  input  logic [15:0]        factor_c,
  input  logic [11:0]        factor_d,
  output logic signed [35:0] signed_product,
  output logic [27:0]        unsigned_product,

  input  logic [6:0]  select,
  input  logic [127:0] choices,
  output logic        chosen,
  output logic [19:0] total
);

  logic [3:0]  narrow_memory [4096];
  logic [8:0]  byte_memory [2048];
  logic [17:0] wide_memory [1024];
  logic [35:0] word_memory [512];

  // Dual-clock FIFO on distributed RAM
  async_fifo #(.WIDTH(36), .ADDR_WIDTH(4)) u_fifo (
    .wr_clk   (clk_a),
    .wr_rst   (rst_a),
    .wr_valid (push),
    .wr_ready (push_ready),
    .wr_data  (push_data),
    .wr_level (),
    .rd_clk   (clk_b),
    .rd_rst   (rst_b),
    .rd_valid (pop_valid),
    .rd_ready (1'b1),
    .rd_data  (pop_data),
    .rd_level ()
  );

  // Block RAM in x4, x9 and x18 with byte enables
  always_ff @(posedge clk_a) begin
    if (write_narrow) narrow_memory[narrow_address] <= narrow_data;
    narrow_q <= narrow_memory[narrow_address];
  end

  always_ff @(posedge clk_a) begin
    if (write_byte) byte_memory[byte_address] <= byte_data;
    byte_q <= byte_memory[byte_address];
  end

  always_ff @(posedge clk_a) begin
    if (lane_enable[0]) wide_memory[wide_address][8:0]  <= wide_data[8:0];
    if (lane_enable[1]) wide_memory[wide_address][17:9] <= wide_data[17:9];
  end

  always_ff @(posedge clk_b) wide_q <= wide_memory[wide_read_address];

  // 36-bit words, which synthesis maps to the x36 mode of DP16KD
  always_ff @(posedge clk_a) begin
    for (int lane = 0; lane < 4; lane++)
      if (word_enable[lane]) word_memory[word_address][9*lane +: 9] <= word_data[9*lane +: 9];
  end

  always_ff @(posedge clk_b) word_q <= word_memory[word_read_address];

  // Multipliers
  always_ff @(posedge clk_a) begin
    signed_product   <= factor_a * factor_b;
    unsigned_product <= factor_c * factor_d;
  end

  // Wide multiplexer and carry chain
  always_ff @(posedge clk_b) begin
    if (rst_b) begin
      chosen <= 1'b0;
      total  <= '0;
    end else begin
      chosen <= choices[select];
      total  <= total + {4'd0, factor_c} - {8'd0, factor_d};
    end
  end

endmodule
