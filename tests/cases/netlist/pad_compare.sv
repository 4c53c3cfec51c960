// ===========================================================================
// pad_compare.sv
// BB model against the BIDIR TRELLIS_IO that replaces it
// ===========================================================================

`timescale 1ps/1ps

module pad_compare;

  logic i       = 1'b0;
  logic t       = 1'b1;
  logic drive   = 1'b0;
  logic value   = 1'b0;

  wire  pad_rtl, pad_netlist;
  wire  o_rtl, o_netlist;

  // Board side of each pad
  assign pad_rtl     = drive ? value : 1'bz;
  assign pad_netlist = drive ? value : 1'bz;

  BB u_rtl (
    .I (i),
    .T (t),
    .O (o_rtl),
    .B (pad_rtl)
  );

  TRELLIS_IO #(
    .DIR ("BIDIR")
  ) u_netlist (
    .B (pad_netlist),
    .I (i),
    .T (t),
    .O (o_netlist)
  );

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------
  // Phases of driving out and reading in alternate with a gap longer than
  // the output delay, so the board never drives against the buffer.
  int mismatches = 0;
  int compared   = 0;

  initial begin
    repeat (200) begin
      t = 1'b0;
      repeat (20) begin
        #($urandom_range(1000, 6000));
        i = $urandom;
      end
      t = 1'b1;
      #8000;
      drive = 1'b1;
      repeat (20) begin
        #($urandom_range(1000, 6000));
        value = $urandom;
      end
      drive = 1'b0;
      #8000;
    end
    $display("COMPARE %0d mismatches in %0d samples", mismatches, compared);
    $finish;
  end

  // -------------------------------------------------------------------------
  // Compare
  // -------------------------------------------------------------------------
  always begin
    #100;
    compared++;
    if (pad_rtl !== pad_netlist || o_rtl !== o_netlist) begin
      mismatches++;
      if (mismatches < 10)
        $display("%0t pad rtl %b netlist %b, O rtl %b netlist %b", $time, pad_rtl, pad_netlist,
                 o_rtl, o_netlist);
    end
  end

endmodule
