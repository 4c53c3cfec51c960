// ===========================================================================
// carry_mix.sv
// Adders and compares of odd and even widths
// ===========================================================================

module carry_mix (
  input  logic [7:0]  a,
  input  logic [7:0]  b,
  input  logic [6:0]  c,
  input  logic [6:0]  d,
  input  logic [9:0]  e,
  input  logic [9:0]  f,
  input  logic [12:0] g,
  output logic [7:0]  sum_even,
  output logic [6:0]  sum_odd,
  output logic [9:0]  difference,
  output logic [12:0] increment,
  output logic        less,
  output logic        at_least
);

  assign sum_even   = a + b;
  assign sum_odd    = c + d;
  assign difference = e - f;
  assign increment  = g + 13'd1;
  assign less       = a < b;
  assign at_least   = e >= f;

endmodule
