// ===========================================================================
// delay_lane.sv
// One lane of 32 trackers, issue control and setup
// ===========================================================================

module delay_lane
  import wfd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  element_write,
  input  logic [4:0]                            element_index,
  input  logic [QPOS_W-1:0]                     element_position,
  input  logic                                  column_write,
  input  logic                                  column_lane,
  input  logic [5:0]                            column_index,
  input  logic [QPOS_W-1:0]                     column_position,
  input  logic                                  row_write,
  input  logic [7:0]                            row_index,
  input  logic [20:0]                           row_increment,

  input  logic                                  start,
  input  logic [4:0]                            transmit_element,
  input  logic                                  active_bank,
  input  logic [5:0]                            active_groups,
  input  logic [7:0]                            active_rows,
  input  logic [27:0]                           active_z0_squared,
  input  logic                                  issue_enable,
  output logic                                  done,

  output logic                                  pd_valid,
  output logic [COL_W-1:0]                      pd_column,
  output logic [ROW_W-1:0]                      pd_row,
  output logic                                  pd_last,
  output logic [NUM_CHANNELS-1:0][DELAY_W-1:0]  pd_rx_delay,
  output logic [DELAY_W-1:0]                    pd_tx_delay
);

  localparam int TAG_DEPTH = 6;      // decision to the cycle before the tracker output

  // -------------------------------------------------------------------------
  // Row increments, both banks
  // -------------------------------------------------------------------------
  // Two tables of at most 18 bits keep each block RAM in its 18-bit mode,
  // since the cell models of the netlist testbench have no 36-bit mode.
  logic [10:0] increment_low  [512];
  logic [9:0]  increment_high [512];
  logic [20:0] increment_read;

  // -------------------------------------------------------------------------
  // Slot state
  // -------------------------------------------------------------------------
  // The state of the two slots turns in a ring like the trackers, with
  // the slot at the issue point in position 0. Everything the visit needs
  // is worked out a cycle ahead from position 1, so that the issue decision
  // is one gate behind issue_enable. loaded counts the groups a slot has
  // loaded, and row is the row it emits at its next issued visit. Row 0 is
  // the visit that loads the start state of the next column.
  typedef struct packed {
    logic [5:0] loaded;
    logic [7:0] row;
  } slot_t;

  slot_t [1:0]     slot_ring;
  logic [1:0][5:0] slot_loaded, slot_written;
  logic            slot;
  logic [5:0]      groups;
  logic [7:0]      last_row;
  logic [6:0]      lane_base;
  logic            waiting, running;
  logic [1:0]      slots_done;

  // Visit of the slot in position 0, prepared the cycle before
  logic            need_load, ready, finishing, last_slot;
  logic [4:0]      column_group;
  logic [7:0]      emit_row;
  slot_t           advanced;

  logic            issue, final_pixel;

  assign groups    = active_groups;
  assign last_row  = active_rows - 8'd1;
  assign lane_base = LANE == 0 ? 7'd0 : {active_groups, 1'b0};

  assign issue       = running && ready && issue_enable;
  assign final_pixel = issue && finishing && last_slot;

  always_ff @(posedge clk) begin
    if (row_write) begin
      increment_low[{~active_bank, row_index}]  <= row_increment[10:0];
      increment_high[{~active_bank, row_index}] <= row_increment[20:11];
    end
    increment_read <= {increment_high[{active_bank, slot_ring[1].row}],
                       increment_low[{active_bank, slot_ring[1].row}]};
  end

  always_ff @(posedge clk) begin
    slot_t coming;
    coming = slot_ring[1];

    need_load    <= coming.row == '0;
    ready        <= coming.row != '0 ||
                    (coming.loaded != groups && slot_written[!slot] != coming.loaded);
    finishing    <= coming.row == last_row && coming.loaded == groups;
    last_slot    <= slots_done == 2'd1;
    column_group <= 5'(coming.row == '0 ? coming.loaded : coming.loaded - 6'd1);
    emit_row     <= coming.row;
    advanced.loaded <= coming.row == '0 ? coming.loaded + 6'd1 : coming.loaded;
    advanced.row    <= coming.row == '0       ? 8'd1 :
                       coming.row == last_row ? 8'd0 : coming.row + 8'd1;

    slot_ring[0] <= slot_ring[1];
    slot_ring[1] <= issue ? advanced : slot_ring[0];

    slot <= !slot;
    if (issue && need_load) slot_loaded[slot] <= slot_loaded[slot] + 6'd1;
    if (issue && finishing) slots_done <= slots_done + 2'd1;
    if (issue && finishing) last_slot <= slots_done == 2'd0;

    // Every geometry has at least four groups per lane. The first visit
    // waits until two are stored and falls on slot 0, so that a pass
    // without holds keeps the order.
    if (waiting && slot && slot_written[1] >= 6'd2) waiting <= 1'b0;

    if (start) begin
      slot_ring   <= '0;
      slot        <= '0;
      slot_loaded <= '0;
      slots_done  <= '0;
      waiting     <= groups != '0;
    end

    if (rst) waiting <= 1'b0;
  end

  // running is written as one logic term, so that synthesis gives the flop
  // no reset of its own, which the placer put far from its logic
  always_ff @(posedge clk)
    running <= !rst && !start && !final_pixel &&
               (running || (waiting && slot && slot_written[1] >= 6'd2));

  // -------------------------------------------------------------------------
  // Setup engine
  // -------------------------------------------------------------------------
  logic [31:0]      store_enable;
  logic [3:0][1:0]  store_address;
  logic [3:0][30:0] store_state;

  setup_engine #(.LANE(LANE)) setup (
    .clk, .rst,
    .element_write, .element_index, .element_position,
    .column_write, .column_lane, .column_index, .column_position,
    .start, .active_bank, .groups, .z0_squared(active_z0_squared),
    .slot_loaded, .slot_written,
    .store_enable, .store_address, .store_state);

  // -------------------------------------------------------------------------
  // Control broadcast
  // -------------------------------------------------------------------------
  // One copy of the controls for each group of eight trackers, so that no
  // control net spans the whole lane. keep stops synthesis from merging the
  // copies again. The trackers use these registers directly, two cycles
  // after the issue decision.
  logic             load_next;
  logic [20:0]      increment_next;
  logic [1:0]       fetch_next;
  logic [3:0]       load;
  logic [3:0][20:0] increment;
  logic [3:0][1:0]  fetch;

  always_ff @(posedge clk) begin
    load_next      <= issue && need_load;
    increment_next <= issue && !need_load ? increment_read : '0;
    fetch_next     <= {slot_ring[0].loaded[0], slot};
  end

  for (genvar group = 0; group < 4; group++) begin : g_control
    (* keep *) always_ff @(posedge clk) begin
      load[group]      <= load_next;
      increment[group] <= increment_next;
      fetch[group]     <= fetch_next;
    end
  end

  // -------------------------------------------------------------------------
  // Trackers, one per receive element
  // -------------------------------------------------------------------------
  logic [NUM_CHANNELS-1:0][DELAY_W-1:0] delay;
  logic [NUM_CHANNELS-1:0]              transmit;

  for (genvar element = 0; element < NUM_CHANNELS; element++) begin : trackers
    delay_tracker tracker (
      .clk,
      .store_enable(store_enable[element]),
      .store_address(store_address[element / 8]),
      .store_state(store_state[element / 8]),
      .fetch_address(fetch[element / 8]),
      .load(load[element / 8]),
      .increment(increment[element / 8]),
      .delay(delay[element]));
  end

  // -------------------------------------------------------------------------
  // Pixel tags and outputs
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic             valid;
    logic             last;
    logic [COL_W-1:0] column;
    logic [ROW_W-1:0] row;
  } tag_t;

  // Packed and shifted whole elements, because Icarus can neither select a
  // field of an unpacked array element nor assign one of a variable element.
  tag_t [TAG_DEPTH:1]   tag;
  logic [DELAY_W-1:0]   transmit_any;

  // The tracker registers are the receive delays. The transmit delay is
  // the registered OR of the masked tracker outputs, so it follows them by
  // one cycle, and the lanes of delay-and-sum take it one cycle later.
  always_comb begin
    transmit_any = '0;
    for (int element = 0; element < NUM_CHANNELS; element++)
      if (transmit[element]) transmit_any |= delay[element];
  end

  assign pd_rx_delay = delay;

  always_ff @(posedge clk) begin
    tag[1].valid  <= issue;
    tag[1].last   <= final_pixel;
    tag[1].column <= lane_base + {column_group, slot};
    tag[1].row    <= emit_row;
    if (rst || start) tag[1].valid <= 1'b0;

    for (int stage = 2; stage <= TAG_DEPTH; stage++) begin
      tag_t moved;
      moved = tag[stage-1];
      if (rst || start) moved.valid = 1'b0;
      tag[stage] <= moved;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      for (int element = 0; element < NUM_CHANNELS; element++)
        transmit[element] <= transmit_element == 5'(element);

    pd_valid    <= tag[TAG_DEPTH].valid;
    pd_last     <= tag[TAG_DEPTH].valid && tag[TAG_DEPTH].last;
    pd_column   <= tag[TAG_DEPTH].column;
    pd_row      <= tag[TAG_DEPTH].row;
    pd_tx_delay <= transmit_any;

    if (rst || start) begin
      pd_valid <= 1'b0;
      pd_last  <= 1'b0;
    end
  end

  // A lane without geometry has nothing to emit and is done at once.
  always_ff @(posedge clk) begin
    if (pd_last) done <= 1'b1;
    if (start) done <= groups == '0;
    if (rst) done <= 1'b1;
  end

endmodule
