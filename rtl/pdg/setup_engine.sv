// ===========================================================================
// setup_engine.sv
// Start states of the next column groups, four ways
// ===========================================================================

module setup_engine
  import wfd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     element_write,
  input  logic [4:0]               element_index,
  input  logic [QPOS_W-1:0]        element_position,
  input  logic                     column_write,
  input  logic                     column_lane,
  input  logic [5:0]               column_index,
  input  logic [QPOS_W-1:0]        column_position,

  input  logic                     start,
  input  logic                     active_bank,
  input  logic [5:0]               groups,
  input  logic [27:0]              z0_squared,
  input  logic [1:0][5:0]          slot_loaded,

  output logic [1:0][5:0]          slot_written,
  output logic [31:0]              store_enable,
  output logic [3:0][1:0]          store_address,
  output logic [3:0][30:0]         store_state
);

  localparam int WAYS  = 4;
  localparam int DEPTH = 9;       // element issue to store

  // -------------------------------------------------------------------------
  // Column positions of this lane, both banks
  // -------------------------------------------------------------------------
  // The block RAM output is registered before use, since its clock-to-out
  // time alone is more than half the cycle.
  logic [QPOS_W-1:0] column_table [128];
  logic [QPOS_W-1:0] column_read, column_here;

  logic              running;
  logic [5:0]        group;
  logic              slot;
  logic [2:0]        element;
  logic              entry_free, issue;

  always_ff @(posedge clk) begin
    if (column_write && column_lane == 1'(LANE))
      column_table[{~active_bank, column_index}] <= column_position;
    if (issue && element == '0)
      column_read <= column_table[{active_bank, group[4:0], slot}];
    column_here <= column_read;
  end

  // -------------------------------------------------------------------------
  // Issue order: group, slot, element
  // -------------------------------------------------------------------------
  // An entry of group g shares its place with group g-2, so it is written
  // only after the slot has loaded that group.
  assign entry_free = group < 6'd2 || slot_loaded[slot] >= group - 6'd1;
  assign issue      = running && (element != '0 || entry_free);

  always_ff @(posedge clk) begin
    if (issue) begin
      element <= element + 3'd1;
      if (element == 3'd7) begin
        slot <= !slot;
        if (slot) begin
          group <= group + 6'd1;
          if (group + 6'd1 == groups) running <= 1'b0;
        end
      end
    end

    if (start) begin
      running <= groups != '0;
      group   <= '0;
      slot    <= '0;
      element <= '0;
    end

    if (rst) running <= 1'b0;
  end

  // -------------------------------------------------------------------------
  // Tag pipeline
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic [5:0] group;
    logic       slot;
    logic [2:0] element;
  } tag_t;

  // Packed and shifted whole elements, because Icarus can neither select a
  // field of an unpacked array element nor assign one of a variable element.
  tag_t [DEPTH:1] tag;

  always_ff @(posedge clk) begin
    tag[1].valid   <= issue;
    tag[1].group   <= group;
    tag[1].slot    <= slot;
    tag[1].element <= element;
    if (rst || start) tag[1].valid <= 1'b0;

    for (int stage = 2; stage <= DEPTH; stage++) begin
      tag_t moved;
      moved = tag[stage-1];
      if (rst || start) moved.valid = 1'b0;
      tag[stage] <= moved;
    end
  end

  // -------------------------------------------------------------------------
  // Ways, eight elements each
  // -------------------------------------------------------------------------
  // Each way squares the signed lateral distance, adds z0^2 and takes the
  // coarse root a = isqrt(R^2 >> 12). The start state is a and
  // X = R^2 - (64a)^2, formed from the root's own remainder.
  for (genvar way = 0; way < WAYS; way++) begin : ways
    logic [QPOS_W-1:0] element_table [16];
    logic signed [QPOS_W-1:0] element_read, element_here;
    logic signed [15:0] lateral, factor;
    logic [28:0]        radius_square;

    // A square of at most 16,382^2 leaves the top bits clear.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      if (element_write && element_index[4:3] == 2'(way))
        element_table[{~active_bank, element_index[2:0]}] <= element_position;
      element_read <= element_table[{active_bank, element}];
    end

    always_ff @(posedge clk) begin
      element_here  <= element_read;
      lateral       <= 16'(element_here) - 16'(signed'(column_here));
      factor        <= lateral;
      product       <= factor * factor;
      radius_square <= {1'b0, product[27:0]} + {1'b0, z0_squared};
    end

    // Coarse root of R^2 >> 12, nine non-restoring steps and a restore,
    // three steps per stage. Step b works on 11 - b bits of the remainder.
    logic [16:0] root_input;
    logic [11:0] tail_input;

    assign root_input = radius_square[28:12];
    assign tail_input = radius_square[11:0];

    for (genvar b = 8; b >= 0; b--) begin : bits
      localparam int WIDTH  = 11 - b;
      localparam int ROOT_W = b == 8 ? 1 : 8 - b;

      logic [WIDTH-1:0]  operand;
      logic [ROOT_W-1:0] root_in;
      logic [WIDTH-1:0]  result;
      logic              carry_in;

      // Root bits from bit b up, the remainder above bit 2b, the dividend
      // bits still to come and the low part of R^2. The carry of the last
      // step of a stage and the dividend after step 0 have no user.
      logic [8:0]        root;
      logic [WIDTH-2:0]  upper;
      logic [11:0]       tail;
      /* verilator lint_off UNUSEDSIGNAL */
      logic              carry_out;
      logic [16:0]       dividend;
      /* verilator lint_on UNUSEDSIGNAL */

      logic [8:0]  root_prior, root_next;
      logic [16:0] dividend_prior;
      logic [11:0] tail_prior;

      if (b == 8) begin : first
        assign operand        = {2'b00, root_input[16]};
        assign root_in        = 1'b0;
        assign carry_in       = 1'b0;
        assign root_prior     = '0;
        assign dividend_prior = root_input;
        assign tail_prior     = tail_input;
        root_step #(.WIDTH(WIDTH), .ROOT_W(ROOT_W), .FIRST(1'b1)) step (
          .carry_in, .remainder(operand), .root(root_in), .result, .carry_out);
      end else begin : later
        assign operand        = {bits[b+1].upper, bits[b+1].dividend[2*b+1:2*b]};
        assign root_in        = bits[b+1].root[8:b+1];
        assign carry_in       = b % 3 == 2 ? 1'b0 : bits[b+1].carry_out;
        assign root_prior     = bits[b+1].root;
        assign dividend_prior = bits[b+1].dividend;
        assign tail_prior     = bits[b+1].tail;
        root_step #(.WIDTH(WIDTH), .ROOT_W(ROOT_W)) step (
          .carry_in, .remainder(operand), .root(root_in), .result, .carry_out);
      end

      assign root_next = root_prior | (9'(result[WIDTH-1]) << b);

      if (b % 3 == 0) begin : staged
        always_ff @(posedge clk) begin
          root     <= root_next;
          upper    <= result[WIDTH-2:0];
          dividend <= dividend_prior;
          tail     <= tail_prior;
        end
      end else begin : direct
        assign root     = root_next;
        assign upper    = result[WIDTH-2:0];
        assign dividend = dividend_prior;
        assign tail     = tail_prior;
      end
    end

    // The root of the last step is exact, its remainder may be negative.
    logic [9:0] remainder;

    /* verilator lint_off UNUSEDSIGNAL */
    logic       restore_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    root_remainder #(.WIDTH(10)) restore (
      .carry_in(1'b0), .remainder(bits[0].upper), .root(bits[0].root),
      .result(remainder), .carry_out(restore_carry));

    always_ff @(posedge clk)
      store_state[way] <= {bits[0].root, remainder, bits[0].tail};
  end

  // -------------------------------------------------------------------------
  // Store
  // -------------------------------------------------------------------------
  // The address goes to eight trackers of each way, one copy per way.
  (* keep *) always_ff @(posedge clk)
    for (int way = 0; way < WAYS; way++)
      store_address[way] <= {tag[DEPTH].group[0], tag[DEPTH].slot};

  always_ff @(posedge clk) begin
    store_enable <= '0;
    for (int way = 0; way < WAYS; way++)
      store_enable[8 * way + int'(tag[DEPTH].element)] <= tag[DEPTH].valid;

    if (tag[DEPTH].valid && tag[DEPTH].element == 3'd7)
      slot_written[tag[DEPTH].slot] <= tag[DEPTH].group + 6'd1;

    if (rst || start) begin
      store_enable <= '0;
      slot_written <= '0;
    end
  end

endmodule
