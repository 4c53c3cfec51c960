// ===========================================================================
// memory_fifo.sv
// Dual-clock FIFOs with synthesized block RAM storage
// ===========================================================================

module memory_fifo (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        arst,
  input  logic        a_valid,
  input  logic [17:0] a_data,
  output logic        a_ready,
  output logic        b_valid,
  output logic [17:0] b_data
);

  logic rst_a;
  logic rst_b;

  reset_sync u_rst_a (.clk(clk_a), .arst(arst), .rst(rst_a));
  reset_sync u_rst_b (.clk(clk_b), .arst(arst), .rst(rst_b));

  ram_fifo #(.WIDTH(18), .ADDR_WIDTH(9)) u_fifo (
    .wr_clk   (clk_a),
    .wr_rst   (rst_a),
    .wr_valid (a_valid),
    .wr_ready (a_ready),
    .wr_data  (a_data),
    .wr_level (),
    .rd_clk   (clk_b),
    .rd_rst   (rst_b),
    .rd_valid (b_valid),
    .rd_ready (1'b1),
    .rd_data  (b_data),
    .rd_level ()
  );

endmodule

// Block RAM written in one domain and read in the other with no pointer
// synchronizer
module memory_unsynchronized (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [17:0] a_data,
  input  logic [8:0]  b_address,
  output logic [17:0] b_data
);

  (* ram_style = "block" *) logic [17:0] storage [512];

  always_ff @(posedge clk_a)
    if (a_write) storage[a_address] <= a_data;

  always_ff @(posedge clk_b) b_data <= storage[b_address];

endmodule
