// ===========================================================================
// delay_tracker.sv
// Exact one-way delay tracker, one ring per element
// ===========================================================================

module delay_tracker (
  input  logic        clk,

  input  logic        store_enable,
  input  logic [1:0]  store_address,
  input  logic [30:0] store_state,

  input  logic [1:0]  fetch_address,
  input  logic        load,
  input  logic [20:0] increment,

  output logic [14:0] delay
);

  // Carry-cell functions, indexed by {d, c, b, a}
  localparam logic [15:0] CARRY_IN_ZERO = 16'h0000;   // first half, no carry
  localparam logic [15:0] CARRY_IN_ONE  = 16'h000F;   // first half, c high
  localparam logic [15:0] SELECT_ADD    = 16'h665A;   // (d ? b : c) + a
  localparam logic [15:0] SUBTRACT      = 16'h9696;   // c - a with b high
  localparam logic [15:0] CARRY_TAP     = 16'hFFFF;   // s = ~carry, carry on
  localparam logic [15:0] INCREMENT     = 16'hAAAA;   // a + carry
  localparam logic [15:0] CARRY_OUT     = 16'h0000;   // s = carry

  // -------------------------------------------------------------------------
  // Start states of the next two groups
  // -------------------------------------------------------------------------
  // The lane's controls and the read address come from a register shared by
  // eight trackers, and the start state is read straight into the adder, so
  // the tracker holds no copy of either.
  (* ram_style = "distributed" *) logic [30:0] start_state [4];
  logic [30:0] fetched;

  always_ff @(posedge clk)
    if (store_enable) start_state[store_address] <= store_state;

  assign fetched = start_state[fetch_address];

  // -------------------------------------------------------------------------
  // Column ring, two slots
  // -------------------------------------------------------------------------
  // The ring holds the coarse root a = floor(d/64) and the excess
  // X = R^2 - (64a)^2 of both slots, so that a row step needs one trial
  // subtraction of (64a + 64)^2 - (64a)^2. The fine root is formed outside
  // the loop. The row sum of one slot and the head of the other are the
  // whole ring, so the head is also the tail.
  logic [8:0]  coarse_head;
  logic [21:0] excess_head;
  logic [8:0]  sum_coarse;
  logic [22:0] sum_excess;

  // Row step, with the start state selected inside the adder
  localparam logic [16*24-1:0] ADD_FUNCTIONS = {CARRY_OUT, {22{SELECT_ADD}}, CARRY_IN_ZERO};

  logic [23:0] add_a, add_b, add_c, add_d;

  // The carry links the chains of the tracker into four columns of cells,
  // whose last carries have no user. A column holds only chains that work
  // in the same or in neighbouring cycles, so that the timing path along
  // the carry, which is never active, stays short. Sums of the carry-in
  // halves and the trial bit that an accepted carry clears are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  link;
  logic [23:0] add_s;
  logic [21:0] carry_s;
  logic [10:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */

  // Unused inputs are tied high, which costs no routing.
  assign add_a = {2'b10, increment, 1'b1};
  assign add_b = {1'b1, fetched[21:0], 1'b1};
  assign add_c = {1'b1, excess_head, 1'b1};
  assign add_d = {1'b1, {22{load}}, 1'b1};

  carry_chain #(.HALVES(24), .INIT(ADD_FUNCTIONS)) row_adder (
    .carry_in(1'b0), .a(add_a), .b(add_b), .c(add_c), .d(add_d), .s(add_s),
    .carry_out(link[0]));

  // Coarse carry, a trial of X' - (8192a + 4096) and a + carry in one chain
  localparam logic [16*22-1:0] CARRY_FUNCTIONS =
    {{9{INCREMENT}}, CARRY_TAP, {11{SUBTRACT}}, CARRY_IN_ONE};

  logic [21:0] carry_a, carry_b, carry_c, carry_d;
  logic        carry;
  logic [8:0]  coarse_next;

  assign carry_a = {sum_coarse, 1'b1, 1'b0, sum_coarse, 1'b1, 1'b1};
  assign carry_b = '1;
  assign carry_c = {9'h1FF, 1'b1, sum_excess[22:12], 1'b1};
  assign carry_d = '1;

  carry_chain #(.HALVES(22), .INIT(CARRY_FUNCTIONS)) coarse_carry (
    .carry_in(link[0]), .a(carry_a), .b(carry_b), .c(carry_c), .d(carry_d), .s(carry_s),
    .carry_out(link[1]));

  assign trial       = carry_s[11:1];
  assign carry       = ~carry_s[12];
  assign coarse_next = carry_s[21:13];

  always_ff @(posedge clk) begin
    sum_coarse <= load ? fetched[30:22] : coarse_head;
    sum_excess <= add_s[23:1];

    coarse_head <= coarse_next;
    excess_head <= carry ? {trial[9:0], sum_excess[11:0]} : sum_excess[21:0];
  end

  // -------------------------------------------------------------------------
  // Fine root, non-restoring, two steps per stage
  // -------------------------------------------------------------------------
  // Step b adds or subtracts {root above b, sign, 1} << 2b on 18 - b bits of
  // the remainder. The remainder after step b fits in b + 18 signed bits,
  // and bit b of the root is set when it is not negative.
  logic [12:0] step_5;
  logic [13:0] step_4;
  logic [14:0] step_3;
  logic [15:0] step_2;
  logic [16:0] step_1;

  // Only the root bit of the last step is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] step_0;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [10:0] root_a;
  logic [12:0] root_b;
  logic [20:0] remainder_a;
  logic [18:0] remainder_b;

  root_step #(.WIDTH(13), .FIRST(1'b1)) fine_5 (
    .carry_in(1'b0), .remainder({1'b0, excess_head[21:10]}), .root(coarse_head),
    .result(step_5), .carry_out(link[2]));
  root_step #(.WIDTH(14)) fine_4 (
    .carry_in(link[2]), .remainder({step_5[11:0], excess_head[9:8]}),
    .root({coarse_head, step_5[12]}), .result(step_4), .carry_out(link[3]));

  always_ff @(posedge clk) begin
    root_a      <= {coarse_head, step_5[12], step_4[13]};
    remainder_a <= {step_4[12:0], excess_head[7:0]};
  end

  root_step #(.WIDTH(15)) fine_3 (
    .carry_in(1'b0), .remainder(remainder_a[20:6]), .root(root_a),
    .result(step_3), .carry_out(link[4]));
  root_step #(.WIDTH(16)) fine_2 (
    .carry_in(link[4]), .remainder({step_3[13:0], remainder_a[5:4]}),
    .root({root_a, step_3[14]}), .result(step_2), .carry_out(link[5]));

  always_ff @(posedge clk) begin
    root_b      <= {root_a, step_3[14], step_2[15]};
    remainder_b <= {step_2[14:0], remainder_a[3:0]};
  end

  root_step #(.WIDTH(17)) fine_1 (
    .carry_in(1'b0), .remainder(remainder_b[18:2]), .root(root_b),
    .result(step_1), .carry_out(link[6]));
  root_step #(.WIDTH(18)) fine_0 (
    .carry_in(link[6]), .remainder({step_1[15:0], remainder_b[1:0]}),
    .root({root_b, step_1[16]}), .result(step_0), .carry_out(link[7]));

  always_ff @(posedge clk) delay <= {root_b, step_1[16], step_0[17]};

endmodule
