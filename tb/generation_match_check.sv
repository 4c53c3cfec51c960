// ===========================================================================
// generation_match_check.sv
// Registered generation compare of the grid size in wfd_top
// ===========================================================================

`timescale 1ps/1ps

// wfd_top registers the compare of env_generation with applied_generation
// a cycle ahead, from the values that both words take. From the cycle after
// the first power-up reset cycle on, the register must equal the compare of
// the words themselves in every cycle.
module generation_match_check (
  input logic                      clk,
  input logic                      rst,
  input logic [wfd_pkg::GEN_W-1:0] env_generation,
  input logic [wfd_pkg::GEN_W-1:0] applied_generation,
  input logic                      generation_match,
  input logic                      start_taken
);

  logic   reset_seen = 1'b0;
  longint cycles     = 0;
  int     starts     = 0;
  int     matched    = 0;

  // A failure stops the run, so that no passing summary is printed
  always @(posedge clk) begin
    if (reset_seen) begin
      assert (generation_match == (env_generation == applied_generation))
        else $fatal(1, "FAIL %m: generation_match %b, env_generation %0d, applied_generation %0d",
                    generation_match, env_generation, applied_generation);
      cycles++;
      if (start_taken) begin
        starts++;
        if (generation_match) matched++;
      end
    end
    if (rst) reset_seen <= 1'b1;
  end

endmodule

// ---------------------------------------------------------------------------
// Binding
// ---------------------------------------------------------------------------
// A bind to a module that is not compiled is ignored without a warning, so
// the testbench names the instance below to read its counts.
bind wfd_top generation_match_check u_generation_match_check (
  .clk                (clk_img),
  .rst                (rst_power_up_img),
  .env_generation     (env_generation),
  .applied_generation (applied_generation),
  .generation_match   (generation_match),
  .start_taken        (env_start_valid && env_start_ready));
