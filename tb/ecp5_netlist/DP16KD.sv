// ===========================================================================
// DP16KD.sv
// Behavioural ECP5 16 Kb true dual-port block RAM
// ===========================================================================

`timescale 1ps/1ps

// The array is held as 1,024 rows of 18 bits, the x18 view. Narrower ports
// take their word from the low address bits within a row, and the 1, 2 and
// 4-bit views skip the two parity bits (8 and 17). In x18 mode ADx1 and
// ADx0 are the byte write enables of bits 17:9 and 8:0.
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INITVAL_FORMAT      = "HEX",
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
  // Port A
  input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  wire DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  wire CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
  output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
  output wire DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  // Port B
  input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
  input  wire DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  wire CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
  output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output wire DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  logic [17:0] rows [1024];

  // -------------------------------------------------------------------------
  // Initial contents
  // -------------------------------------------------------------------------
  function automatic logic [319:0] init_block(input int index);
    case (index)
       0: return INITVAL_00;
       1: return INITVAL_01;
       2: return INITVAL_02;
       3: return INITVAL_03;
       4: return INITVAL_04;
       5: return INITVAL_05;
       6: return INITVAL_06;
       7: return INITVAL_07;
       8: return INITVAL_08;
       9: return INITVAL_09;
      10: return INITVAL_0A;
      11: return INITVAL_0B;
      12: return INITVAL_0C;
      13: return INITVAL_0D;
      14: return INITVAL_0E;
      15: return INITVAL_0F;
      16: return INITVAL_10;
      17: return INITVAL_11;
      18: return INITVAL_12;
      19: return INITVAL_13;
      20: return INITVAL_14;
      21: return INITVAL_15;
      22: return INITVAL_16;
      23: return INITVAL_17;
      24: return INITVAL_18;
      25: return INITVAL_19;
      26: return INITVAL_1A;
      27: return INITVAL_1B;
      28: return INITVAL_1C;
      29: return INITVAL_1D;
      30: return INITVAL_1E;
      31: return INITVAL_1F;
      32: return INITVAL_20;
      33: return INITVAL_21;
      34: return INITVAL_22;
      35: return INITVAL_23;
      36: return INITVAL_24;
      37: return INITVAL_25;
      38: return INITVAL_26;
      39: return INITVAL_27;
      40: return INITVAL_28;
      41: return INITVAL_29;
      42: return INITVAL_2A;
      43: return INITVAL_2B;
      44: return INITVAL_2C;
      45: return INITVAL_2D;
      46: return INITVAL_2E;
      47: return INITVAL_2F;
      48: return INITVAL_30;
      49: return INITVAL_31;
      50: return INITVAL_32;
      51: return INITVAL_33;
      52: return INITVAL_34;
      53: return INITVAL_35;
      54: return INITVAL_36;
      55: return INITVAL_37;
      56: return INITVAL_38;
      57: return INITVAL_39;
      58: return INITVAL_3A;
      59: return INITVAL_3B;
      60: return INITVAL_3C;
      61: return INITVAL_3D;
      62: return INITVAL_3E;
      63: return INITVAL_3F;
      default: return '0;
    endcase
  endfunction

  initial begin : load
    logic [319:0] block;
    for (int row = 0; row < 1024; row++) begin
      block     = init_block(row / 16);
      rows[row] = block[(row % 16) * 20 +: 18];
    end
  end

  // -------------------------------------------------------------------------
  // Word views of a row
  // -------------------------------------------------------------------------
  function automatic logic [15:0] packed_data(input logic [17:0] row);
    return {row[16:9], row[7:0]};
  endfunction

  function automatic logic [17:0] read_word(input logic [17:0] row, input logic [13:0] address,
                                            input int width);
    logic [15:0] bits;
    bits = packed_data(row);
    case (width)
      18:      return row;
      9:       return {9'd0, address[3] ? row[17:9] : row[8:0]};
      4:       return {14'd0, bits[address[3:2] * 4 +: 4]};
      2:       return {16'd0, bits[address[3:1] * 2 +: 2]};
      default: return {17'd0, bits[address[3:0]]};
    endcase
  endfunction

  function automatic logic [17:0] write_word(input logic [17:0] row, input logic [13:0] address,
                                             input int width, input logic [17:0] data);
    logic [17:0] result;
    logic [15:0] bits;
    result = row;
    bits   = packed_data(row);
    case (width)
      18: begin
        if (address[0]) result[8:0]  = data[8:0];
        if (address[1]) result[17:9] = data[17:9];
      end
      9: begin
        if (address[3]) result[17:9] = data[8:0];
        else            result[8:0]  = data[8:0];
      end
      4:       bits[address[3:2] * 4 +: 4] = data[3:0];
      2:       bits[address[3:1] * 2 +: 2] = data[1:0];
      default: bits[address[3:0]]          = data[0];
    endcase
    if (width < 9) result = {row[17], bits[15:8], row[8], bits[7:0]};
    return result;
  endfunction

  function automatic logic [2:0] chip_select(input logic [39:0] decode);
    return {decode[23:16] == "1", decode[15:8] == "1", decode[7:0] == "1"};
  endfunction

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire        select_a  = {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A);
  logic [17:0] latch_a  = '0;
  logic [17:0] output_a = '0;

  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        select_b  = {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B);
  logic [17:0] latch_b  = '0;
  logic [17:0] output_b = '0;

  // In the x36 mode that synthesis uses for a 36-bit simple dual-port
  // memory, port A writes DIA and DIB into the two rows of a word, with
  // byte enables on ADA3 to ADA0, and port B reads the word onto DOA and DOB.
  logic [17:0] latch_b_high  = '0;
  logic [17:0] output_b_high = '0;

  task automatic wide_write();
    logic [8:0]  word;
    logic [17:0] low;
    logic [17:0] high;
    word = address_a[13:5];
    low  = rows[{word, 1'b0}];
    high = rows[{word, 1'b1}];
    if (address_a[0]) low[8:0]   = data_in_a[8:0];
    if (address_a[1]) low[17:9]  = data_in_a[17:9];
    if (address_a[2]) high[8:0]  = data_in_b[8:0];
    if (address_a[3]) high[17:9] = data_in_b[17:9];
    rows[{word, 1'b0}] <= low;
    rows[{word, 1'b1}] <= high;
  endtask

  // One task per port holds the clock-edge behaviour, and generate picks
  // the edge and the reset sensitivity, so no clock passes through an
  // expression that would delay it by a delta cycle.
  task automatic port_a_edge();
    if (REGMODE_A == "OUTREG" && OCEA) output_a <= RSTA ? '0 : latch_a;
    if (RSTA) latch_a <= '0;
    else if (DATA_WIDTH_A == 36) begin
      if (CEA && select_a && WEA) wide_write();
    end else if (CEA && select_a) begin
      if (WEA) begin
        rows[address_a[13:4]] <= write_word(rows[address_a[13:4]], address_a, DATA_WIDTH_A, data_in_a);
        if (WRITEMODE_A == "WRITETHROUGH")
          latch_a <= read_word(write_word(rows[address_a[13:4]], address_a, DATA_WIDTH_A, data_in_a),
                                address_a, DATA_WIDTH_A);
        else if (WRITEMODE_A == "READBEFOREWRITE")
          latch_a <= read_word(rows[address_a[13:4]], address_a, DATA_WIDTH_A);
      end else begin
        latch_a <= read_word(rows[address_a[13:4]], address_a, DATA_WIDTH_A);
      end
    end
  endtask

  task automatic port_a_reset();
    latch_a  <= '0;
    output_a <= '0;
  endtask

  if (RESETMODE == "ASYNC" && CLKAMUX == "INV") begin : g_port_a_async_fall
    always @(negedge CLKA or posedge RSTA)
      if (RSTA) port_a_reset();
      else        port_a_edge();
  end else if (RESETMODE == "ASYNC") begin : g_port_a_async_rise
    always @(posedge CLKA or posedge RSTA)
      if (RSTA) port_a_reset();
      else        port_a_edge();
  end else if (CLKAMUX == "INV") begin : g_port_a_fall
    always @(negedge CLKA) port_a_edge();
  end else begin : g_port_a_rise
    always @(posedge CLKA) port_a_edge();
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    (DATA_WIDTH_B == 36) ? ((REGMODE_B == "OUTREG") ? output_b : latch_b)
                         : ((REGMODE_A == "OUTREG") ? output_a : latch_a);

  task automatic port_b_edge();
    if (REGMODE_B == "OUTREG" && OCEB) begin
      output_b      <= RSTB ? '0 : latch_b;
      output_b_high <= RSTB ? '0 : latch_b_high;
    end
    if (RSTB) begin
      latch_b      <= '0;
      latch_b_high <= '0;
    end else if (DATA_WIDTH_B == 36) begin
      if (CEB && select_b) begin
        latch_b      <= rows[{address_b[13:5], 1'b0}];
        latch_b_high <= rows[{address_b[13:5], 1'b1}];
      end
    end else if (CEB && select_b) begin
      if (WEB) begin
        rows[address_b[13:4]] <= write_word(rows[address_b[13:4]], address_b, DATA_WIDTH_B, data_in_b);
        if (WRITEMODE_B == "WRITETHROUGH")
          latch_b <= read_word(write_word(rows[address_b[13:4]], address_b, DATA_WIDTH_B, data_in_b),
                                address_b, DATA_WIDTH_B);
        else if (WRITEMODE_B == "READBEFOREWRITE")
          latch_b <= read_word(rows[address_b[13:4]], address_b, DATA_WIDTH_B);
      end else begin
        latch_b <= read_word(rows[address_b[13:4]], address_b, DATA_WIDTH_B);
      end
    end
  endtask

  task automatic port_b_reset();
    latch_b       <= '0;
    output_b      <= '0;
    latch_b_high  <= '0;
    output_b_high <= '0;
  endtask

  if (RESETMODE == "ASYNC" && CLKBMUX == "INV") begin : g_port_b_async_fall
    always @(negedge CLKB or posedge RSTB)
      if (RSTB) port_b_reset();
      else        port_b_edge();
  end else if (RESETMODE == "ASYNC") begin : g_port_b_async_rise
    always @(posedge CLKB or posedge RSTB)
      if (RSTB) port_b_reset();
      else        port_b_edge();
  end else if (CLKBMUX == "INV") begin : g_port_b_fall
    always @(negedge CLKB) port_b_edge();
  end else begin : g_port_b_rise
    always @(posedge CLKB) port_b_edge();
  end

  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    (DATA_WIDTH_B == 36) ? ((REGMODE_B == "OUTREG") ? output_b_high : latch_b_high)
                         : ((REGMODE_B == "OUTREG") ? output_b : latch_b);

endmodule
