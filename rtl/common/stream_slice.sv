// ===========================================================================
// stream_slice.sv
// Valid-ready register slice with a registered ready
// ===========================================================================

module stream_slice #(
  parameter int WIDTH = 18
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  // A word that arrives while the output stalls waits in the spare
  // register, so the ready towards the source is a flop.
  assign in_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      if (spare_valid) begin
        out_data    <= spare_data;
        out_valid   <= 1'b1;
        spare_valid <= 1'b0;
      end else begin
        out_data  <= in_data;
        out_valid <= in_valid;
      end
    end else if (in_valid && !spare_valid) begin
      spare_data  <= in_data;
      spare_valid <= 1'b1;
    end
  end

endmodule
