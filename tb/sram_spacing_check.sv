// ===========================================================================
// sram_spacing_check.sv
// Read grant and frame start spacing in sram
// ===========================================================================

`timescale 1ps/1ps

// The peak-hold and snapshot engines load their last-read flags from a
// count that settles a cycle after it steps, so a bank granted reads in two
// consecutive cycles would end its reads on a stale flag. The frame reader
// gets its starts through a word handshake, which cannot deliver two words
// in consecutive cycles, and no longer flags such a pair itself.
module strobe_spacing_check #(
  parameter int    WIDTH = 3,
  parameter string NAME  = "strobe"
) (
  input logic             clk,
  input logic             rst,
  input logic [WIDTH-1:0] strobe
);

  logic [WIDTH-1:0] strobe_last = '0;
  int               strobes     = 0;

  // A failure stops the run, so that no passing summary is printed
  always @(posedge clk) begin
    if (!rst) begin
      assert ((strobe & strobe_last) == '0)
        else $fatal(1, "FAIL %m: %s %b in the clock cycle after %b", NAME, strobe, strobe_last);
      strobes += $countones(strobe);
    end
    strobe_last <= rst ? '0 : strobe;
  end

endmodule

// ---------------------------------------------------------------------------
// Bindings
// ---------------------------------------------------------------------------
// A bind to a module that is not compiled is ignored without a warning, so
// each testbench names the instances below to read their counts.
bind sram_peak_banks strobe_spacing_check #(
  .WIDTH (3),
  .NAME  ("peak readout grant")
) u_grant_spacing (
  .clk (clk), .rst (rst), .strobe (read_grant));

bind sram_snapshot_banks strobe_spacing_check #(
  .WIDTH (3),
  .NAME  ("snapshot block grant")
) u_grant_spacing (
  .clk (clk), .rst (rst), .strobe (issue_grant));

bind sram_frame_reader strobe_spacing_check #(
  .WIDTH (1),
  .NAME  ("frame start")
) u_start_spacing (
  .clk (clk), .rst (rst), .strobe (start));
