// ===========================================================================
// zbt_sram.sv
// Pipelined no-bus-turnaround SRAM, 2M x 36
// ===========================================================================

`timescale 1ps/1ps

module zbt_sram #(
  parameter        NAME      = "sram",
  parameter int    T_CO_PS   = 3200,   // clock to read data valid
  parameter int    T_DOH_PS  = 1000,   // read data hold after the next clock
  parameter int    T_CLZ_PS  = 1000,   // clock to bus driven
  parameter int    T_CHZ_PS  = 3000,   // clock to bus released
  parameter int    T_S_PS    = 1400,   // input setup
  parameter int    T_H_PS    = 400,    // input hold
  parameter int    T_LOOP_PS = 0       // trace delay there and back, added to every output
) (
  input  wire        clk,
  input  wire [20:0] addr,
  inout  wire [35:0] dq,
  input  wire        cen,
  input  wire        wen,
  input  wire        adv,
  input  wire [3:0]  bwn
);

  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  typedef struct packed {
    logic [1:0]  op;
    logic [20:0] address;
    logic [3:0]  bytes;
  } access_t;

  // -------------------------------------------------------------------------
  // Storage and counts
  // -------------------------------------------------------------------------
  // Icarus has no associative arrays, so there the low 16 address bits
  // select a plain array.
`ifdef __ICARUS__
  logic [35:0] memory [0:65535];
  logic        written [0:65535];
  function automatic logic stored(input logic [20:0] address);
    stored = written[address[15:0]] === 1'b1;
  endfunction
  function automatic logic [35:0] fetch(input logic [20:0] address);
    fetch = memory[address[15:0]];
  endfunction
  task automatic store(input logic [20:0] address, input logic [35:0] value);
    memory[address[15:0]]  = value;
    written[address[15:0]] = 1'b1;
  endtask
`else
  logic [35:0] memory [int unsigned];
  function automatic logic stored(input logic [20:0] address);
    return memory.exists(address);
  endfunction
  function automatic logic [35:0] fetch(input logic [20:0] address);
    return memory[address];
  endfunction
  task automatic store(input logic [20:0] address, input logic [35:0] value);
    memory[address] = value;
  endtask
`endif

  int reads      = 0;
  int writes     = 0;
  int violations = 0;

  // Last word stored, before and after, for checks of the values written
  int unsigned stores = 0;
  logic [20:0] store_address;
  logic [35:0] store_before, store_after;

  // Never-written words read as a fixed hash of the address
  function automatic logic [35:0] unwritten(input logic [20:0] address);
    logic [63:0] hash;
    hash = {43'd0, address} * 64'h9E37_79B9_7F4A_7C15;
    return hash[63:28];
  endfunction

  function automatic logic [35:0] peek(input logic [20:0] address);
    return stored(address) ? fetch(address) : unwritten(address);
  endfunction

  task automatic violation(input string what);
    violations++;
    if (violations <= 20) $display("[%0t] ERROR %s: %s", $time, NAME, what);
  endtask

  // -------------------------------------------------------------------------
  // Input timing
  // -------------------------------------------------------------------------
  // A change in the same time step as a clock edge comes from a zero-delay
  // register, which in hardware switches after the edge, so the value from
  // before that time step is the one sampled.
  localparam int CONTROL_W = 21 + 1 + 1 + 1 + 4;

  wire  [CONTROL_W-1:0] control = {addr, cen, wen, adv, bwn};
  logic [CONTROL_W-1:0] control_now, control_before;
  longint               control_time = -1, control_prior = -1;
  logic [35:0]          dq_now, dq_before;
  longint               dq_time = -1, dq_prior = -1;
  longint               last_edge = -1;
  bit                   hold_check_dq = 1'b0;

  always @(control) begin
    if ($time != control_time) begin
      control_before = control_now;
      control_prior  = control_time;
      control_time   = $time;
    end
    control_now = control;
    if (last_edge >= 0 && $time != last_edge && $time - last_edge < T_H_PS)
      violation($sformatf("control changed %0d ps after the clock", $time - last_edge));
  end

  // A change made by this model's own drive is not a change of the write
  // data; with the traces moved to the outputs, the own release shows late.
  longint own_change = -1;

  always @(dq) begin
    if ($time == own_change)
      dq_now = dq;
    else if ($time != dq_time) begin
      dq_before = dq_now;
      dq_prior  = dq_time;
      dq_time   = $time;
    end
    if ($time != own_change) dq_now = dq;
    if ($time != own_change && hold_check_dq && $time != last_edge && $time - last_edge < T_H_PS)
      violation($sformatf("write data changed %0d ps after the clock", $time - last_edge));
  end

  // -------------------------------------------------------------------------
  // Pipeline
  // -------------------------------------------------------------------------
  access_t     command;          // taken at the last edge
  access_t     data_phase;       // its data belong to the next edge
  access_t     last_access;
  logic [35:0] drive_value = '0;
  logic        drive       = 1'b0;
  int          edge_count  = 0;
  int unsigned noise       = 32'h2545_F491;

  assign dq = drive ? drive_value : 'z;

  // Read data are unknown between their hold and access times
  function automatic logic [35:0] garbage();
    noise = noise * 32'd1664525 + 32'd1013904223;
    return {noise[3:0], noise ^ 32'h5A5A_A5A5};
  endfunction

  task automatic drive_read(input int this_edge, input bit was_reading, input logic [35:0] value);
    fork
      begin
        #(T_LOOP_PS + (was_reading ? T_DOH_PS : T_CLZ_PS));
        if (edge_count == this_edge) begin
          own_change  = $time;
          drive_value = garbage();
          drive       = 1'b1;
        end
        #(T_CO_PS - (was_reading ? T_DOH_PS : T_CLZ_PS));
        if (edge_count == this_edge) begin
          own_change  = $time;
          drive_value = value;
        end
      end
    join_none
  endtask

  task automatic release_bus(input int this_edge);
    fork
      begin
        #(T_LOOP_PS + T_DOH_PS);
        if (edge_count == this_edge) begin
          own_change  = $time;
          drive_value = garbage();
        end
        #(T_CHZ_PS - T_DOH_PS);
        if (edge_count == this_edge) begin
          own_change = $time;
          drive      = 1'b0;
        end
      end
    join_none
  endtask

  initial begin
    command     = '0;
    data_phase  = '0;
    last_access = '0;
  end

  always @(posedge clk) begin
    logic [CONTROL_W-1:0] sampled;
    longint               settled;
    logic [35:0]          value, old;
    logic [20:0]          address;
    logic                 select_n, write_n, advance;
    logic [3:0]           bytes_n;
    access_t              next;
    bit                   was_reading;

    last_edge = $time;
    edge_count++;

    // Write data of the access two edges back
    if (data_phase.op == OP_WRITE) begin
      if (dq_time == $time) begin
        value   = dq_before;
        settled = dq_prior;
      end else begin
        value   = dq;
        settled = dq_time;
      end
      if (settled >= 0 && $time - settled < T_S_PS)
        violation($sformatf("write data settled %0d ps before the clock", $time - settled));
      if ($isunknown(value))
        violation($sformatf("write data at 0x%06h sampled while undriven", data_phase.address));
      old = peek(data_phase.address);
      store_before = old;
      if (data_phase.bytes[0]) old[8:0]   = value[8:0];
      if (data_phase.bytes[1]) old[17:9]  = value[17:9];
      if (data_phase.bytes[2]) old[26:18] = value[26:18];
      if (data_phase.bytes[3]) old[35:27] = value[35:27];
      store(data_phase.address, old);
      writes++;
      store_address = data_phase.address;
      store_after   = old;
      stores++;
    end
    hold_check_dq = (data_phase.op == OP_WRITE);

    // Command decode
    if (control_time == $time) begin
      sampled = control_before;
      settled = control_prior;
    end else begin
      sampled = control;
      settled = control_time;
    end
    {address, select_n, write_n, advance, bytes_n} = sampled;
    if (settled >= 0 && $time - settled < T_S_PS)
      violation($sformatf("control settled %0d ps before the clock", $time - settled));
    if ($isunknown(sampled))
      violation("unknown control at the clock");

    if (!advance) begin
      next.op      = select_n ? OP_NONE : (write_n ? OP_READ : OP_WRITE);
      next.address = address;
    end else begin
      next         = last_access;
      next.address = {last_access.address[20:2], last_access.address[1:0] + 2'd1};
    end
    next.bytes  = ~bytes_n;
    last_access = next;

    was_reading = (data_phase.op == OP_READ);
    data_phase  = command;
    command     = next;

    // Read data of the access one edge back, valid before the next edge
    if (data_phase.op == OP_READ) begin
      reads++;
      drive_read(edge_count, was_reading, peek(data_phase.address));
    end else if (was_reading)
      release_bus(edge_count);
  end

endmodule
