// ===========================================================================
// reset_sync.sv
// Asynchronous-assert, synchronous-release reset
// ===========================================================================

module reset_sync #(
  parameter int STAGES = 3,
  // Copies of the last stage, each set and released in the same cycle as
  // rst, so that every unit can take a reset placed near it
  parameter int COPIES = 0
) (
  input  logic                      clk,
  input  logic                      arst,
  output logic                      rst,
  output logic [(COPIES > 0 ? COPIES : 1)-1:0] rst_copy
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge arst) begin
    if (arst) chain <= '1;
    else      chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst = chain[STAGES-1];

  // The copies would be merged into one flip-flop without keep
  if (COPIES > 0) begin : g_copies
    for (genvar k = 0; k < COPIES; k++) begin : g_copy
      (* keep *) always_ff @(posedge clk or posedge arst) begin
        if (arst) rst_copy[k] <= 1'b1;
        else      rst_copy[k] <= chain[STAGES-2];
      end
    end
  end else begin : g_no_copies
    assign rst_copy = 1'b0;
  end

endmodule
