// ===========================================================================
// PDPW16KD.sv
// Behavioural ECP5 pseudo dual-port block RAM, 512 x 36
// ===========================================================================

`timescale 1ps/1ps

// Only the 36-bit write and read widths are modelled, which are the ones the
// design uses. Chip selects are taken as always active, and the initial
// values and clock selects that synthesis writes into a netlist are accepted
// and not used.
module PDPW16KD #(
  parameter integer DATA_WIDTH_W = 36,
  parameter integer DATA_WIDTH_R = 36,
  parameter         REGMODE      = "NOREG",
  parameter         RESETMODE    = "SYNC",
  parameter         GSR          = "ENABLED",
  parameter         CSDECODE_W   = "0b000",
  parameter         CSDECODE_R   = "0b000",
  parameter         ASYNC_RESET_RELEASE = "SYNC",
  parameter         CLKWMUX      = "CLKW",
  parameter         CLKRMUX      = "CLKR",
  parameter         INITVAL_FORMAT = "HEX",
  parameter         INIT_DATA    = "STATIC",
  parameter logic [319:0] INITVAL_00 = 320'h0,
  parameter logic [319:0] INITVAL_01 = 320'h0,
  parameter logic [319:0] INITVAL_02 = 320'h0,
  parameter logic [319:0] INITVAL_03 = 320'h0,
  parameter logic [319:0] INITVAL_04 = 320'h0,
  parameter logic [319:0] INITVAL_05 = 320'h0,
  parameter logic [319:0] INITVAL_06 = 320'h0,
  parameter logic [319:0] INITVAL_07 = 320'h0,
  parameter logic [319:0] INITVAL_08 = 320'h0,
  parameter logic [319:0] INITVAL_09 = 320'h0,
  parameter logic [319:0] INITVAL_0A = 320'h0,
  parameter logic [319:0] INITVAL_0B = 320'h0,
  parameter logic [319:0] INITVAL_0C = 320'h0,
  parameter logic [319:0] INITVAL_0D = 320'h0,
  parameter logic [319:0] INITVAL_0E = 320'h0,
  parameter logic [319:0] INITVAL_0F = 320'h0,
  parameter logic [319:0] INITVAL_10 = 320'h0,
  parameter logic [319:0] INITVAL_11 = 320'h0,
  parameter logic [319:0] INITVAL_12 = 320'h0,
  parameter logic [319:0] INITVAL_13 = 320'h0,
  parameter logic [319:0] INITVAL_14 = 320'h0,
  parameter logic [319:0] INITVAL_15 = 320'h0,
  parameter logic [319:0] INITVAL_16 = 320'h0,
  parameter logic [319:0] INITVAL_17 = 320'h0,
  parameter logic [319:0] INITVAL_18 = 320'h0,
  parameter logic [319:0] INITVAL_19 = 320'h0,
  parameter logic [319:0] INITVAL_1A = 320'h0,
  parameter logic [319:0] INITVAL_1B = 320'h0,
  parameter logic [319:0] INITVAL_1C = 320'h0,
  parameter logic [319:0] INITVAL_1D = 320'h0,
  parameter logic [319:0] INITVAL_1E = 320'h0,
  parameter logic [319:0] INITVAL_1F = 320'h0,
  parameter logic [319:0] INITVAL_20 = 320'h0,
  parameter logic [319:0] INITVAL_21 = 320'h0,
  parameter logic [319:0] INITVAL_22 = 320'h0,
  parameter logic [319:0] INITVAL_23 = 320'h0,
  parameter logic [319:0] INITVAL_24 = 320'h0,
  parameter logic [319:0] INITVAL_25 = 320'h0,
  parameter logic [319:0] INITVAL_26 = 320'h0,
  parameter logic [319:0] INITVAL_27 = 320'h0,
  parameter logic [319:0] INITVAL_28 = 320'h0,
  parameter logic [319:0] INITVAL_29 = 320'h0,
  parameter logic [319:0] INITVAL_2A = 320'h0,
  parameter logic [319:0] INITVAL_2B = 320'h0,
  parameter logic [319:0] INITVAL_2C = 320'h0,
  parameter logic [319:0] INITVAL_2D = 320'h0,
  parameter logic [319:0] INITVAL_2E = 320'h0,
  parameter logic [319:0] INITVAL_2F = 320'h0,
  parameter logic [319:0] INITVAL_30 = 320'h0,
  parameter logic [319:0] INITVAL_31 = 320'h0,
  parameter logic [319:0] INITVAL_32 = 320'h0,
  parameter logic [319:0] INITVAL_33 = 320'h0,
  parameter logic [319:0] INITVAL_34 = 320'h0,
  parameter logic [319:0] INITVAL_35 = 320'h0,
  parameter logic [319:0] INITVAL_36 = 320'h0,
  parameter logic [319:0] INITVAL_37 = 320'h0,
  parameter logic [319:0] INITVAL_38 = 320'h0,
  parameter logic [319:0] INITVAL_39 = 320'h0,
  parameter logic [319:0] INITVAL_3A = 320'h0,
  parameter logic [319:0] INITVAL_3B = 320'h0,
  parameter logic [319:0] INITVAL_3C = 320'h0,
  parameter logic [319:0] INITVAL_3D = 320'h0,
  parameter logic [319:0] INITVAL_3E = 320'h0,
  parameter logic [319:0] INITVAL_3F = 320'h0
) (
  input  wire DI0,  DI1,  DI2,  DI3,  DI4,  DI5,  DI6,  DI7,  DI8,
  input  wire DI9,  DI10, DI11, DI12, DI13, DI14, DI15, DI16, DI17,
  input  wire DI18, DI19, DI20, DI21, DI22, DI23, DI24, DI25, DI26,
  input  wire DI27, DI28, DI29, DI30, DI31, DI32, DI33, DI34, DI35,
  input  wire ADW0, ADW1, ADW2, ADW3, ADW4, ADW5, ADW6, ADW7, ADW8,
  input  wire BE0, BE1, BE2, BE3,
  input  wire CEW, CLKW, CSW0, CSW1, CSW2,
  input  wire ADR0, ADR1, ADR2, ADR3, ADR4, ADR5, ADR6, ADR7, ADR8,
  input  wire ADR9, ADR10, ADR11, ADR12, ADR13,
  input  wire CER, OCER, CLKR, CSR0, CSR1, CSR2, RST,
  output wire DO0,  DO1,  DO2,  DO3,  DO4,  DO5,  DO6,  DO7,  DO8,
  output wire DO9,  DO10, DO11, DO12, DO13, DO14, DO15, DO16, DO17,
  output wire DO18, DO19, DO20, DO21, DO22, DO23, DO24, DO25, DO26,
  output wire DO27, DO28, DO29, DO30, DO31, DO32, DO33, DO34, DO35
);

  logic [35:0] memory [512];
  logic [35:0] latch_q = '0;
  logic [35:0] out_q   = '0;

  wire [35:0] write_data = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27,
                            DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18,
                            DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9,
                            DI8,  DI7,  DI6,  DI5,  DI4,  DI3,  DI2,  DI1,  DI0};
  wire [8:0]  write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  wire [8:0]  read_address  = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
  wire [3:0]  byte_enable   = {BE3, BE2, BE1, BE0};

  // Write port
  always @(posedge CLKW) begin
    if (CEW) begin
      for (int lane = 0; lane < 4; lane++)
        if (byte_enable[lane]) memory[write_address][lane*9 +: 9] <= write_data[lane*9 +: 9];
    end
  end

  // Read port and output register
  always @(posedge CLKR) begin
    if (RST)      latch_q <= '0;
    else if (CER) latch_q <= memory[read_address];
    if (RST)       out_q <= '0;
    else if (OCER) out_q <= latch_q;
  end

  wire [35:0] read_data = (REGMODE == "OUTREG") ? out_q : latch_q;

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27,
          DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18,
          DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9,
          DO8,  DO7,  DO6,  DO5,  DO4,  DO3,  DO2,  DO1,  DO0} = read_data;

endmodule
