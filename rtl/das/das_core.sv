// ===========================================================================
// das_core.sv
// Record buffers with both delay-and-sum lanes
// ===========================================================================

module das_core
  import wfd_pkg::*;
(
  input  logic                                                   clk_img,
  input  logic                                                   rst_img,
  input  logic                                                   rst_settings,

  input  logic [NUM_ADCS-1:0]                                    word_valid,
  input  logic [NUM_ADCS-1:0][INDEX_W-1:0]                       word_index,
  input  logic [NUM_ADCS-1:0][95:0]                              word_samples,
  input  logic [NUM_ADCS-1:0]                                    adc_ready,
  input  logic [NUM_ADCS-1:0]                                    adc_lost,
  input  logic [NUM_ADCS-1:0]                                    adc_fault,
  input  logic [NUM_ADCS-1:0]                                    adc_reset,

  input  logic                                                   firing_valid,
  input  firing_event_t                                          firing_event,

  input  commit_word_t                                           commit_word,
  input  commit_control_t                                        commit_control,
  output logic [GEN_W-1:0]                                       record_generation,
  output logic [NUM_IMG_LANES-1:0][GEN_W-1:0]                    das_generation,

  output logic                                                   record_open,
  output logic                                                   record_open_buffer,
  output logic                                                   record_done,
  output record_tag_t                                            record_tag,

  input  logic                                                   read_buffer,
  input  logic                                                   pass_start,
  input  logic [GEN_W-1:0]                                       pass_generation,
  input  logic                                                   pass_cut,

  input  logic [NUM_IMG_LANES-1:0]                               pd_valid,
  input  logic [NUM_IMG_LANES-1:0][COL_W-1:0]                    pd_column,
  input  logic [NUM_IMG_LANES-1:0][ROW_W-1:0]                    pd_row,
  input  logic [NUM_IMG_LANES-1:0]                               pd_last,
  input  logic [NUM_IMG_LANES-1:0][NUM_CHANNELS-1:0][DELAY_W-1:0] pd_rx_delay,
  input  logic [NUM_IMG_LANES-1:0][DELAY_W-1:0]                  pd_tx_delay,

  output logic [NUM_IMG_LANES-1:0]                               das_valid,
  output logic [NUM_IMG_LANES-1:0][COL_W-1:0]                    das_column,
  output logic [NUM_IMG_LANES-1:0][ROW_W-1:0]                    das_row,
  output logic [NUM_IMG_LANES-1:0]                               das_last,
  output logic [NUM_IMG_LANES-1:0][PSUM_W-1:0]                   das_sum,

  input  logic                                                   snap_read,
  input  logic [10:0]                                            snap_index,
  input  logic [3:0]                                             snap_group,
  output logic [2:0][31:0]                                       snap_words,
  output logic [11:0]                                            record_length
);

  logic [1:0][NUM_CHANNELS-1:0][10:0] read_index;
  logic [1:0][NUM_CHANNELS-1:0][31:0] read_pair;

  record_buffers u_records (
    .clk_img            (clk_img),
    .rst_img            (rst_img),
    .rst_settings       (rst_settings),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .word_samples       (word_samples),
    .adc_ready          (adc_ready),
    .adc_lost           (adc_lost),
    .adc_fault          (adc_fault),
    .adc_reset          (adc_reset),
    .firing_valid       (firing_valid),
    .firing_event       (firing_event),
    .commit_word        (commit_word),
    .commit_control     (commit_control),
    .active_generation  (record_generation),
    .record_open        (record_open),
    .record_open_buffer (record_open_buffer),
    .record_done        (record_done),
    .record_tag         (record_tag),
    .read_buffer        (read_buffer),
    .read_index         (read_index),
    .read_pair          (read_pair),
    .snap_read          (snap_read),
    .snap_index         (snap_index),
    .snap_group         (snap_group),
    .snap_words         (snap_words),
    .record_length      (record_length)
  );

  for (genvar lane = 0; lane < NUM_IMG_LANES; lane++) begin : g_lane
    das_lane u_lane (
      .clk_img           (clk_img),
      .rst_img           (rst_img),
      .rst_settings      (rst_settings),
      .commit_word       (commit_word),
      .commit_control    (commit_control),
      .active_generation (das_generation[lane]),
      .pass_start        (pass_start),
      .pass_generation   (pass_generation),
      .pass_cut          (pass_cut),
      .pd_valid          (pd_valid[lane]),
      .pd_column         (pd_column[lane]),
      .pd_row            (pd_row[lane]),
      .pd_last           (pd_last[lane]),
      .pd_rx_delay       (pd_rx_delay[lane]),
      .pd_tx_delay       (pd_tx_delay[lane]),
      .read_index        (read_index[lane]),
      .read_pair         (read_pair[lane]),
      .das_valid         (das_valid[lane]),
      .das_column        (das_column[lane]),
      .das_row           (das_row[lane]),
      .das_last          (das_last[lane]),
      .das_sum           (das_sum[lane])
    );
  end

endmodule
