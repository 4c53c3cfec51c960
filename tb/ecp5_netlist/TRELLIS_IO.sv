// ===========================================================================
// TRELLIS_IO.sv
// Behavioural ECP5 I/O buffer
// ===========================================================================

`timescale 1ps/1ps

// T high releases the pad. An unconnected T drives, as in the device.
//
// Synthesis turns every BB of the RTL into a BIDIR buffer, so a BIDIR pad
// takes the I/O cell delays of the BB model in tb/ecp5, and the netlist
// meets the SRAM data pins with the timing that the RTL simulation assumes.
// Without them the read data reach the capture register 1.25 ns early and
// the write data drive the bus 3 ns early.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  localparam int OUTPUT_PS = (DIR == "BIDIR") ? 3000 : 0;
  localparam int INPUT_PS  = (DIR == "BIDIR") ? 1250 : 0;

  logic drive_value = 1'b0;
  logic drive_off   = 1'b1;
  logic seen        = 1'b0;

  // The delays take the same form as in the BB model, for the same reasons
`ifdef __ICARUS__
  always @(I or T) begin
    drive_value <= #(OUTPUT_PS) I;
    drive_off   <= #(OUTPUT_PS) (T === 1'b1);
  end

  always @(posedge B or negedge B)
    seen <= #(INPUT_PS) B;
`else
  initial
    forever begin
      @(I or T);
      begin
        automatic logic value = I;
        automatic logic off   = (T === 1'b1);
        if (OUTPUT_PS == 0) begin
          drive_value = value;
          drive_off   = off;
        end else
          fork
            begin
              #(OUTPUT_PS);
              drive_value = value;
              drive_off   = off;
            end
          join_none
      end
    end

  initial
    forever begin
      @(posedge B or negedge B);
      begin
        automatic logic value = B;
        if (INPUT_PS == 0)
          seen = value;
        else
          fork
            begin
              #(INPUT_PS);
              seen = value;
            end
          join_none
      end
    end
`endif

  if (DIR == "OUTPUT" || DIR == "BIDIR") begin : g_drive
    assign B = drive_off ? 1'bz : drive_value;
  end

  if (DIR == "INPUT" || DIR == "BIDIR") begin : g_sense
    assign O = seen;
  end else begin : g_quiet
    assign O = 1'b0;
  end

endmodule
