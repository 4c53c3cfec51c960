// ===========================================================================
// path_delay_gen.sv
// Path-delay generator, two lanes of exact trackers
// ===========================================================================

module path_delay_gen
  import wfd_pkg::*;
(
  input  logic                                                     clk_img,
  input  logic                                                     rst_img,
  input  logic                                                     rst_settings,

  input  commit_word_t                                             commit_word,
  input  commit_control_t                                          commit_control,
  output logic                                                     geometry_busy,
  output logic [3:0]                                               geometry_status,
  output logic                                                     geometry_valid,
  output logic [GEN_W-1:0]                                         active_generation,

  input  logic                                                     pass_start,
  input  logic [4:0]                                               pass_element,
  input  logic [GEN_W-1:0]                                         pass_generation,
  output logic                                                     pass_busy,
  input  logic [NUM_IMG_LANES-1:0]                                 issue_enable,

  output logic [NUM_IMG_LANES-1:0]                                 pd_valid,
  output logic [NUM_IMG_LANES-1:0][COL_W-1:0]                      pd_column,
  output logic [NUM_IMG_LANES-1:0][ROW_W-1:0]                      pd_row,
  output logic [NUM_IMG_LANES-1:0]                                 pd_last,
  output logic [NUM_IMG_LANES-1:0][NUM_CHANNELS-1:0][DELAY_W-1:0]  pd_rx_delay,
  output logic [NUM_IMG_LANES-1:0][DELAY_W-1:0]                    pd_tx_delay
);

  // -------------------------------------------------------------------------
  // Pass start
  // -------------------------------------------------------------------------
  // The lanes start one cycle after the strobe, when a pending geometry of
  // this generation has become the active one. A strobe during a pass ends
  // that pass where it stands, which is how a pass is cut short.
  logic                     launch;
  logic [4:0]               launch_element;
  logic [NUM_IMG_LANES-1:0] lane_done;

  always_ff @(posedge clk_img) begin
    launch <= pass_start;
    if (pass_start) begin
      launch_element <= pass_element;
      pass_busy      <= 1'b1;
    end else if (!launch && &lane_done) begin
      pass_busy <= 1'b0;
    end
    if (rst_img) begin
      launch    <= 1'b0;
      pass_busy <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Geometry
  // -------------------------------------------------------------------------
  logic                    active_bank;
  logic [5:0]              active_groups;
  logic [7:0]              active_rows;
  logic [27:0]             active_z0_squared;

  logic                    element_write, column_write, column_lane, row_write;
  logic [4:0]              element_index;
  logic [5:0]              column_index;
  logic [7:0]              row_index;
  logic [QPOS_W-1:0]       element_position, column_position;
  logic [20:0]             row_increment;

  geometry_converter converter (
    .clk(clk_img), .rst(rst_img), .rst_settings,
    .commit_word, .commit_control, .geometry_busy, .geometry_status,
    .geometry_valid, .pass_start, .pass_generation, .active_generation,
    .active_bank, .active_groups, .active_rows, .active_z0_squared,
    .element_write, .element_index, .element_position,
    .column_write, .column_lane, .column_index, .column_position,
    .row_write, .row_index, .row_increment);

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------
  for (genvar lane = 0; lane < NUM_IMG_LANES; lane++) begin : lanes
    delay_lane #(.LANE(lane)) lane_unit (
      .clk(clk_img), .rst(rst_img),
      .element_write, .element_index, .element_position,
      .column_write, .column_lane, .column_index, .column_position,
      .row_write, .row_index, .row_increment,
      .start(launch), .transmit_element(launch_element),
      .active_bank, .active_groups, .active_rows, .active_z0_squared,
      .issue_enable(issue_enable[lane]), .done(lane_done[lane]),
      .pd_valid(pd_valid[lane]), .pd_column(pd_column[lane]), .pd_row(pd_row[lane]),
      .pd_last(pd_last[lane]), .pd_rx_delay(pd_rx_delay[lane]),
      .pd_tx_delay(pd_tx_delay[lane]));
  end

endmodule
