// ===========================================================================
// zero_delay_trellis_io.sv
// I/O buffer without the BB cell delays, a model that must fail
// ===========================================================================

`timescale 1ps/1ps

// T high releases the pad. An unconnected T drives, as in the device.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  if (DIR == "OUTPUT" || DIR == "BIDIR") begin : g_drive
    assign B = (T === 1'b1) ? 1'bz : I;
  end

  if (DIR == "INPUT" || DIR == "BIDIR") begin : g_sense
    assign O = B;
  end else begin : g_quiet
    assign O = 1'b0;
  end

endmodule
