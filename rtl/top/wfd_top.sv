// ===========================================================================
// wfd_top.sv
// Weld flaw detector image, device top level
// ===========================================================================

module wfd_top
  import wfd_pkg::*;
#(
  parameter int ADC_PRESENT_CYCLES = 100_000,    // 1 ms of img before a retrain
  parameter int ADC_SCAN_CYCLES    = 1024,       // img cycles per eye-scan tap
  parameter int ETH_HOLDOFF_CYCLES = 125_000_000,
  parameter int PHY_RESET_CYCLES   = 1_250_000
) (
  input  logic        ref_clk,

  // ADCs
  input  logic [3:0]  adc_dco,
  input  logic [3:0]  adc_fco,
  input  logic [31:0] adc_data,
  output logic        adc_sclk,
  inout  wire         adc_sdio,
  output logic [3:0]  adc_csn,
  output logic        adc_sync,
  output logic        adc_pdn,

  // Pulser and panel
  output logic [31:0] pulse_trig,
  input  logic        interlock_n,
  output logic [3:0]  status_led,

  // SRAM bank A
  output logic        sram_a_clk,
  output logic [20:0] sram_a_addr,
  inout  wire  [35:0] sram_a_dq,
  output logic        sram_a_cen,
  output logic        sram_a_wen,
  output logic        sram_a_adv,
  output logic [3:0]  sram_a_bwn,

  // SRAM bank B
  output logic        sram_b_clk,
  output logic [20:0] sram_b_addr,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_b_cen,
  output logic        sram_b_wen,
  output logic        sram_b_adv,
  output logic [3:0]  sram_b_bwn,

  // SRAM bank C
  output logic        sram_c_clk,
  output logic [20:0] sram_c_addr,
  inout  wire  [35:0] sram_c_dq,
  output logic        sram_c_cen,
  output logic        sram_c_wen,
  output logic        sram_c_adv,
  output logic [3:0]  sram_c_bwn,

  // RGMII PHY
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rstn,
  input  logic        eth_intn,

  // Configuration flash and reload
  output logic        flash_csn,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output wire         reconfig_n
);

  // =========================================================================
  // Clocks and resets
  // =========================================================================
  logic clk_ref, rst_ref, clk_img, rst_img, clk_sram, rst_sram_pll;
  logic [7:0] rst_img_copy;   // rst_img, one copy for each unit that uses it
  logic clk_eth, clk_eth_90, rst_eth, rst_power_up_eth, rst_power_up_img;
  logic pll_locked, reference_lost;

  // Power-on reset from flop initial values, held for 256 ref cycles
  /* verilator lint_off PROCASSINIT */
  logic [7:0] power_on_count = '0;
  logic       power_on_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ref_clk) begin
    if (power_on_count != 8'hFF) power_on_count <= power_on_count + 1'b1;
    power_on_reset <= (power_on_count != 8'hFF);
  end

  // Host resets, eth strobes stretched so every domain sees them
  logic [7:0] host_reset_request;
  logic       reboot_request;
  logic [4:0] img_reset_stretch, eth_reset_stretch;
  logic       img_reset_level, eth_reset_level;

  // The levels are registered, so one flop of eth feeds each crossing
  always_ff @(posedge clk_eth) begin
    if (rst_power_up_eth) begin
      img_reset_stretch <= '0;
      eth_reset_stretch <= '0;
      img_reset_level   <= 1'b0;
      eth_reset_level   <= 1'b0;
    end else begin
      if (host_reset_request[0])       img_reset_stretch <= '1;
      else if (img_reset_stretch != 0) img_reset_stretch <= img_reset_stretch - 1'b1;
      if (host_reset_request[2])       eth_reset_stretch <= '1;
      else if (eth_reset_stretch != 0) eth_reset_stretch <= eth_reset_stretch - 1'b1;
      img_reset_level <= host_reset_request[0] || img_reset_stretch > 5'd1;
      eth_reset_level <= host_reset_request[2] || eth_reset_stretch > 5'd1;
    end
  end

  clock_reset u_clock_reset (
    .ref_clk          (ref_clk),
    .power_on_reset   (power_on_reset),
    .host_reset_img   (img_reset_level),
    .host_reset_eth   (eth_reset_level),
    .clk_ref          (clk_ref),
    .rst_ref          (rst_ref),
    .clk_img          (clk_img),
    .rst_img          (rst_img),
    .rst_img_copy     (rst_img_copy),
    .clk_sram         (clk_sram),
    .rst_sram_pll     (rst_sram_pll),
    .clk_eth          (clk_eth),
    .clk_eth_90       (clk_eth_90),
    .rst_eth          (rst_eth),
    .rst_power_up_eth (rst_power_up_eth),
    .rst_power_up_img (rst_power_up_img),
    .reference_lost   (reference_lost),
    .pll_locked       (pll_locked)
  );

  logic       sram_reset_request_img;
  logic [3:0] adc_reset_request_img;

  pulse_sync u_sram_reset_cross (
    .src_clk (clk_eth), .src_rst (rst_power_up_eth), .src_pulse (host_reset_request[1]),
    .dst_clk (clk_img), .dst_rst (rst_power_up_img), .dst_pulse (sram_reset_request_img));

  for (genvar n = 0; n < NUM_ADCS; n++) begin : g_adc_reset_cross
    pulse_sync u_cross (
      .src_clk (clk_eth), .src_rst (rst_power_up_eth), .src_pulse (host_reset_request[4 + n]),
      .dst_clk (clk_img), .dst_rst (rst_power_up_img), .dst_pulse (adc_reset_request_img[n]));
  end

  // =========================================================================
  // Register bank and commit bus
  // =========================================================================
  logic                         rb_request, rb_write, rb_answer;
  logic [15:0]                  rb_address;
  logic [31:0]                  rb_write_data, rb_read_data;
  logic [1:0]                   rb_status;
  commit_word_t                 commit_word;
  commit_control_t              commit_control;
  logic                         control_run, peak_fold_flagged, peak_scan_start;
  logic                         peak_send, peak_sending;
  logic [31:0]                  peak_counts, snap_status;
  logic                         snapshot_request;
  logic                         record_read, copy_start, copy_abort, copy_done;
  logic [10:0]                  record_index;
  logic [3:0]                   record_group;
  logic [2:0][31:0]             record_words;
  logic [11:0]                  record_length;
  logic [4:0]                   copy_firing;
  logic [FRAME_W-1:0]           frame_closed_number;
  logic [GEN_W-1:0]             frame_closed_generation;
  logic [31:0]                  frames_to_run;
  logic [NUM_ADCS-1:0]          adc_retrain;
  logic                         adc_spi_write, adc_spi_busy, snap_write;
  logic [31:0]                  adc_spi_data, snap_control;
  logic                         geometry_busy;
  logic [3:0]                   geometry_status;
  logic                         geometry_valid;
  logic                         target_request, target_answer, target_late;
  logic [FRAME_W-1:0]           target_frame;
  logic [GEN_W-1:0]             target_generation;

  localparam int NUM_STAGES = 7;
  logic [NUM_STAGES-1:0][GEN_W-1:0] active_generation;

  // ADC and sequencer status
  logic [NUM_ADCS-1:0]          word_valid, adc_ready, adc_lost, adc_fault, adc_in_reset, adc_training;
  logic [NUM_ADCS-1:0][INDEX_W-1:0] word_index;
  logic [NUM_ADCS-1:0][95:0]    word_samples;
  logic [31:0]                  adc_slips, adc_losses;
  logic [NUM_CHANNELS-1:0][6:0] adc_taps;
  logic                         running, sequencer_running;
  logic [FRAME_W-1:0]           frame_number;
  logic                         sram_in_reset, sram_domain_reset;
  frame_flags_t                 last_flags;
  logic [31:0]                  flagged_frames, pass_cut_count;

  reg_bank #(
    .NUM_STAGES (NUM_STAGES)
  ) u_reg_bank (
    .clk               (clk_img),
    .rst               (rst_power_up_img),
    .rst_img           (rst_img_copy[0]),
    .rb_request        (rb_request),
    .rb_write          (rb_write),
    .rb_address        (rb_address),
    .rb_write_data     (rb_write_data),
    .rb_answer         (rb_answer),
    .rb_read_data      (rb_read_data),
    .rb_status         (rb_status),
    .sram_in_reset     (sram_in_reset),
    .adc_in_reset      (adc_in_reset),
    .running           (running),
    .sequencer_running (sequencer_running),
    .adc_ready         (adc_ready),
    .adc_lost          (adc_lost),
    .adc_training      (adc_training),
    .geometry_valid    (geometry_valid),
    .frame             (frame_number),
    .last_flags        (last_flags),
    .flagged_frames    (flagged_frames),
    .pass_cut_count    (pass_cut_count),
    .peak_counts       (peak_counts),
    .peak_sending      (peak_sending),
    .snap_status       (snap_status),
    .adc_slips         (adc_slips),
    .adc_losses        (adc_losses),
    .adc_taps          (adc_taps),
    .adc_spi_read_data ({31'd0, adc_spi_busy}),
    .control_run       (control_run),
    .peak_fold_flagged (peak_fold_flagged),
    .frames_to_run     (frames_to_run),
    .peak_scan_start   (peak_scan_start),
    .peak_send         (peak_send),
    .adc_retrain       (adc_retrain),
    .adc_spi_write     (adc_spi_write),
    .adc_spi_data      (adc_spi_data),
    .snap_write        (snap_write),
    .snap_control      (snap_control),
    .commit_word       (commit_word),
    .commit_control    (commit_control),
    .geometry_busy     (geometry_busy),
    .geometry_status   (geometry_status),
    .target_request    (target_request),
    .target_frame      (target_frame),
    .target_generation (target_generation),
    .target_answer     (target_answer),
    .target_late       (target_late),
    .active_generation (active_generation)
  );

  // Sequencer settings from the commit stream
  logic [15:0] pending_firing_period;
  logic [7:0]  pending_trigger_width;

  always_ff @(posedge clk_img) begin
    if (rst_power_up_img) begin
      pending_firing_period <= 16'd6250;
      pending_trigger_width <= 8'd4;
    end else if (commit_word.valid) begin
      if (commit_word.address == REG_FIRING_PERIOD) pending_firing_period <= commit_word.data[15:0];
      if (commit_word.address == REG_TRIGGER_WIDTH) pending_trigger_width <= commit_word.data[7:0];
    end
  end

  // =========================================================================
  // Firing sequencer
  // =========================================================================
  logic          firing_event_valid;
  firing_event_t firing_event;
  logic          sync_request, sync_answer;
  logic [31:0]   sync_index;

  fire_sequencer u_sequencer (
    .clk_ref              (clk_ref),
    .rst_ref              (rst_ref),
    .clk_img              (clk_img),
    .rst_img              (rst_img),
    .pulse_trig           (pulse_trig),
    .adc_sync             (adc_sync),
    .interlock_n          (interlock_n),
    .run                  (control_run),
    .frames               (frames_to_run),
    .snapshot_request     (snapshot_request),
    .running              (sequencer_running),
    .frame_number         (frame_number),
    .firing_event_valid   (firing_event_valid),
    .firing_event         (firing_event),
    .commit_frame_request (target_request),
    .commit_frame_word    ({target_frame, target_generation, pending_firing_period,
                            pending_trigger_width}),
    .commit_frame_answer  (target_answer),
    .commit_frame_late    (target_late),
    .sync_request         (sync_request),
    .sync_answer          (sync_answer),
    .sync_index           (sync_index)
  );

  // =========================================================================
  // ADC capture
  // =========================================================================
  logic [3:0]      adc_clk, adc_rst;
  logic [3:0][1:0] adc_word_phase;

  adc_capture #(
    .PRESENT_CYCLES      (ADC_PRESENT_CYCLES),
    .SCAN_OBSERVE_CYCLES (ADC_SCAN_CYCLES)
  ) u_adc_capture (
    .clk_img           (clk_img),
    .rst_img           (rst_img),
    .reference_lost    (reference_lost),
    .adc_dco           (adc_dco),
    .adc_fco           (adc_fco),
    .adc_data          (adc_data),
    .adc_sclk          (adc_sclk),
    .adc_sdio          (adc_sdio),
    .adc_csn           (adc_csn),
    .adc_pdn           (adc_pdn),
    .adc_clk           (adc_clk),
    .adc_rst           (adc_rst),
    .adc_word_phase    (adc_word_phase),
    .word_valid        (word_valid),
    .word_index        (word_index),
    .word_samples      (word_samples),
    .adc_ready         (adc_ready),
    .adc_lost          (adc_lost),
    .adc_fault         (adc_fault),
    .adc_reset         (adc_in_reset),
    .adc_reset_request (adc_reset_request_img),
    .retrain_request   (adc_retrain),
    .adc_training      (adc_training),
    .spi_write         (adc_spi_write),
    .spi_select        (adc_spi_data[25:24]),
    .spi_address       (adc_spi_data[22:8]),
    .spi_value         (adc_spi_data[7:0]),
    .spi_busy          (adc_spi_busy),
    .slip_count        (adc_slips),
    .loss_count        (adc_losses),
    .lane_taps         (adc_taps),
    .running           (sequencer_running),
    .firing_valid      (firing_event_valid),
    .firing_last       (firing_event.firing == 5'd31),
    .sync_request      (sync_request),
    .sync_answer       (sync_answer),
    .sync_index        (sync_index)
  );

  // =========================================================================
  // Records, pass control, delays and delay-and-sum
  // =========================================================================
  logic                      record_open, record_open_buffer, record_done;
  record_tag_t               record_tag;
  logic                      read_buffer;
  logic                      pass_start, issue_hold, pass_busy;
  logic [4:0]                pass_element;
  logic [GEN_W-1:0]          pass_generation;
  logic                      pass_open, pass_region, pass_first, pass_close, pass_drained;
  logic                      env_start_valid, env_start_ready, env_region;
  logic                      read_start, read_region, read_busy;
  logic [1:0]                region_stale;
  logic [FRAME_W-1:0]        env_frame;
  logic [GEN_W-1:0]          env_generation;
  logic [GEN_W-1:0]          handoff_generation;
  frame_flags_t              env_flags;
  logic                      frame_closed;
  frame_flags_t              frame_closed_flags;
  logic                      frame_lost;
  logic [FRAME_W-1:0]        frame_lost_number;

  logic [NUM_IMG_LANES-1:0]                                issue_enable;
  logic [NUM_IMG_LANES-1:0]                                pd_valid, pd_last;
  logic [NUM_IMG_LANES-1:0][COL_W-1:0]                     pd_column;
  logic [NUM_IMG_LANES-1:0][ROW_W-1:0]                     pd_row;
  logic [NUM_IMG_LANES-1:0][NUM_CHANNELS-1:0][DELAY_W-1:0] pd_rx_delay;
  logic [NUM_IMG_LANES-1:0][DELAY_W-1:0]                   pd_tx_delay;
  logic [NUM_IMG_LANES-1:0]                                das_valid, das_last;
  logic [NUM_IMG_LANES-1:0][COL_W-1:0]                     das_column;
  logic [NUM_IMG_LANES-1:0][ROW_W-1:0]                     das_row;
  logic [NUM_IMG_LANES-1:0][PSUM_W-1:0]                    das_sum;
  logic [NUM_IMG_LANES-1:0][GEN_W-1:0]                     das_generation;
  logic                                                    sram_reset_seen;

  das_core u_das_core (
    .clk_img            (clk_img),
    .rst_img            (rst_img_copy[1]),
    .rst_settings       (rst_power_up_img),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .word_samples       (word_samples),
    .adc_ready          (adc_ready),
    .adc_lost           (adc_lost),
    .adc_fault          (adc_fault),
    .adc_reset          (adc_in_reset),
    .firing_valid       (firing_event_valid),
    .firing_event       (firing_event),
    .commit_word        (commit_word),
    .commit_control     (commit_control),
    .record_generation  (active_generation[0]),
    .das_generation     (das_generation),
    .record_open        (record_open),
    .record_open_buffer (record_open_buffer),
    .record_done        (record_done),
    .record_tag         (record_tag),
    .read_buffer        (read_buffer),
    .pass_start         (pass_start),
    .pass_generation    (pass_generation),
    .pass_cut           (issue_hold),
    .pd_valid           (pd_valid),
    .pd_column          (pd_column),
    .pd_row             (pd_row),
    .pd_last            (pd_last),
    .pd_rx_delay        (pd_rx_delay),
    .pd_tx_delay        (pd_tx_delay),
    .das_valid          (das_valid),
    .das_column         (das_column),
    .das_row            (das_row),
    .das_last           (das_last),
    .das_sum            (das_sum),
    .snap_read          (record_read),
    .snap_index         (record_index),
    .snap_group         (record_group),
    .snap_words         (record_words),
    .record_length      (record_length)
  );

  assign active_generation[1] = das_generation[0];
  assign active_generation[2] = das_generation[1];

  pass_control u_pass_control (
    .clk_img            (clk_img),
    .rst_img            (rst_img_copy[2]),
    .record_open        (record_open),
    .record_open_buffer (record_open_buffer),
    .record_done        (record_done),
    .record_tag         (record_tag),
    .read_buffer        (read_buffer),
    .pass_start         (pass_start),
    .pass_element       (pass_element),
    .pass_generation    (pass_generation),
    .issue_hold         (issue_hold),
    .pass_busy          (pass_busy),
    .pass_open          (pass_open),
    .pass_region        (pass_region),
    .pass_first         (pass_first),
    .pass_close         (pass_close),
    .pass_drained       (pass_drained),
    .sram_reset_seen    (sram_reset_seen),
    .env_start_valid    (env_start_valid),
    .env_start_ready    (env_start_ready),
    .read_busy          (read_busy),
    .read_region        (read_region),
    .env_frame          (env_frame),
    .env_generation     (env_generation),
    .handoff_generation (handoff_generation),
    .env_flags          (env_flags),
    .env_region         (env_region),
    .region_stale       (region_stale),
    .frame_closed       (frame_closed),
    .frame_closed_flags (frame_closed_flags),
    .frame_closed_number     (frame_closed_number),
    .frame_closed_generation (frame_closed_generation),
    .pass_cut_count     (pass_cut_count),
    .frame_lost         (frame_lost),
    .frame_lost_number  (frame_lost_number),
    .copy_start         (copy_start),
    .copy_firing        (copy_firing),
    .copy_abort         (copy_abort),
    .copy_done          (copy_done)
  );

  path_delay_gen u_path_delay_gen (
    .clk_img           (clk_img),
    .rst_img           (rst_img_copy[3]),
    .rst_settings      (rst_power_up_img),
    .commit_word       (commit_word),
    .commit_control    (commit_control),
    .geometry_busy     (geometry_busy),
    .geometry_status   (geometry_status),
    .geometry_valid    (geometry_valid),
    .active_generation (active_generation[3]),
    .pass_start        (pass_start),
    .pass_element      (pass_element),
    .pass_generation   (pass_generation),
    .pass_busy         (pass_busy),
    .issue_enable      (issue_enable & {NUM_IMG_LANES{!issue_hold}}),
    .pd_valid          (pd_valid),
    .pd_column         (pd_column),
    .pd_row            (pd_row),
    .pd_last           (pd_last),
    .pd_rx_delay       (pd_rx_delay),
    .pd_tx_delay       (pd_tx_delay)
  );

  // Frame flag counters
  always_ff @(posedge clk_img) begin
    if (rst_img) begin
      last_flags     <= '0;
      flagged_frames <= '0;
    end else if (frame_closed) begin
      last_flags <= frame_closed_flags;
      if (frame_closed_flags != '0) flagged_frames <= flagged_frames + 1'b1;
    end
  end

  // =========================================================================
  // Accumulator and SRAM
  // =========================================================================
  logic [7:0]         frame_columns, frame_rows;
  logic               frame_valid, frame_ready, frame_last;
  logic [ACC_W-1:0]   frame_sum;
  logic [COL_W-1:0]   frame_column;
  logic [ROW_W-1:0]   frame_row;

  logic [2:0]                  sram_clk, sram_cen, sram_wen, sram_adv;
  logic [2:0][SRAM_ADDR_W-1:0] sram_addr;
  logic [2:0][3:0]             sram_bwn;
  logic                        frame_damaged, peak_valid, sram_protocol_error;
  logic                envelope_start_valid, envelope_start_ready;
  logic                amp_valid, amp_column_last, amp_last;
  logic [COL_W-1:0]    amp_column;
  logic [ROW_W-1:0]    amp_row;
  logic [AMP_W-1:0]    amp_value;
  logic                amp_room, peak_start_hold;
  logic                readout_valid, readout_ready, readout_last, readout_done;
  logic [17:0]         readout_data;

  sram_subsystem u_sram (
    .clk_img            (clk_img),
    .rst_img            (rst_img_copy[4]),
    .rst_power_up       (rst_power_up_img),
    .das_valid          (das_valid),
    .das_column         (das_column),
    .das_row            (das_row),
    .das_sum            (das_sum),
    .issue_enable       (issue_enable),
    .pass_open          (pass_open),
    .pass_region        (pass_region),
    .pass_first         (pass_first),
    .pass_generation    (pass_generation),
    .pass_close         (pass_close),
    .pass_drained       (pass_drained),
    .commit_control     (commit_control),
    .commit_word        (commit_word),
    .active_generation  (active_generation[5]),
    .frame_read_start   (read_start),
    .frame_read_region  (read_region),
    .frame_read_columns (frame_columns),
    .frame_read_rows    (frame_rows),
    .frame_valid        (frame_valid),
    .frame_ready        (frame_ready),
    .frame_sum          (frame_sum),
    .frame_column       (frame_column),
    .frame_row          (frame_row),
    .frame_last         (frame_last),
    .frame_damaged      (frame_damaged),
    .fold_start         (envelope_start_valid && envelope_start_ready),
    .fold_enable        (env_flags == '0 || peak_fold_flagged),
    .fold_flagged       (env_flags != '0),
    .fold_generation    (env_generation),
    .amp_valid          (amp_valid),
    .amp_last           (amp_last),
    .amp_value          (amp_value),
    .amp_room           (amp_room),
    .peak_send          (peak_send),
    .peak_sending       (peak_sending),
    .peak_start_hold    (peak_start_hold),
    .peak_counts        (peak_counts),
    .readout_valid      (readout_valid),
    .readout_ready      (readout_ready),
    .readout_data       (readout_data),
    .readout_last       (readout_last),
    .readout_done       (readout_done),
    .snap_control_write    (snap_write),
    .snap_control_data     (snap_control),
    .snap_status           (snap_status),
    .snapshot_request      (snapshot_request),
    .copy_start            (copy_start),
    .copy_firing           (copy_firing),
    .copy_length           (record_length),
    .copy_abort            (copy_abort),
    .copy_done             (copy_done),
    .snap_record_done      (record_done),
    .snap_record_tag       (record_tag),
    .snap_frame_closed     (frame_closed && frame_closed_flags[FLAG_SNAPSHOT]),
    .snap_frame_number     (frame_closed_number),
    .snap_frame_generation (frame_closed_generation),
    .snap_frame_flags      (frame_closed_flags),
    .snap_frame_lost       (frame_lost),
    .snap_lost_number      (frame_lost_number),
    .record_read           (record_read),
    .record_index          (record_index),
    .record_group          (record_group),
    .record_words          (record_words),
    .host_reset_request (sram_reset_request_img),
    .scan_start         (peak_scan_start),
    .sram_in_reset      (sram_in_reset),
    .sram_reset_seen    (sram_reset_seen),
    .peak_valid         (peak_valid),
    .protocol_error     (sram_protocol_error),
    .clk_sram           (clk_sram),
    .rst_sram_pll       (rst_sram_pll),
    .sram_domain_reset  (sram_domain_reset),
    .sram_clk           (sram_clk),
    .sram_addr          (sram_addr),
    .sram_dq            ({sram_c_dq, sram_b_dq, sram_a_dq}),
    .sram_cen           (sram_cen),
    .sram_wen           (sram_wen),
    .sram_adv           (sram_adv),
    .sram_bwn           (sram_bwn)
  );

  // Per-bank pins
  assign {sram_c_clk, sram_b_clk, sram_a_clk}    = sram_clk;
  assign {sram_c_addr, sram_b_addr, sram_a_addr} = sram_addr;
  assign {sram_c_cen, sram_b_cen, sram_a_cen}    = sram_cen;
  assign {sram_c_wen, sram_b_wen, sram_a_wen}    = sram_wen;
  assign {sram_c_adv, sram_b_adv, sram_a_adv}    = sram_adv;
  assign {sram_c_bwn, sram_b_bwn, sram_a_bwn}    = sram_bwn;

  // =========================================================================
  // Envelope, correction and gates
  // =========================================================================
  logic                envelope_valid, envelope_ready;
  logic [17:0]         envelope_data;
  logic                stream_valid, stream_ready;
  logic [17:0]         stream_data;
  logic                gates_valid, gates_ready;
  logic [17:0]         gates_data;
  logic                image_valid, image_ready, image_room;
  logic [17:0]         image_data;
  logic                damage_mark;
  logic [FRAME_W-1:0]  damage_frame;
  logic                frame_sent, frame_flush;

  envelope u_envelope (
    .clk_img           (clk_img),
    .rst_img           (rst_img_copy[5]),
    .rst_settings      (rst_power_up_img),
    .commit_word       (commit_word),
    .commit_control    (commit_control),
    .active_generation (active_generation[4]),
    .env_start_valid   (envelope_start_valid),
    .env_start_ready   (envelope_start_ready),
    .env_frame         (env_frame),
    .env_generation    (env_generation),
    .env_flags         (env_flags),
    .env_region        (env_region),
    .read_start        (read_start),
    .read_region       (read_region),
    .read_busy         (read_busy),
    .frame_valid       (frame_valid),
    .frame_ready       (frame_ready),
    .frame_sum         (frame_sum),
    .frame_column      (frame_column),
    .frame_row         (frame_row),
    .frame_last        (frame_last),
    .frame_damaged     (frame_damaged),
    .damage_mark       (damage_mark),
    .damage_frame      (damage_frame),
    .amp_valid         (amp_valid),
    .amp_column        (amp_column),
    .amp_row           (amp_row),
    .amp_column_last   (amp_column_last),
    .amp_last          (amp_last),
    .amp_value         (amp_value),
    .amp_room          (amp_room),
    .image_valid       (stream_valid),
    .image_ready       (stream_ready),
    .image_data        (stream_data)
  );

  // The slice gives the envelope a registered ready. The gate unit's ready
  // comes from the image transmitter, and through the envelope it reached
  // the sum FIFO and the frame output in nine LUT levels.
  stream_slice #(
    .WIDTH (18)
  ) u_envelope_slice (
    .clk       (clk_img),
    .rst       (rst_img_copy[5]),
    .in_valid  (stream_valid),
    .in_ready  (stream_ready),
    .in_data   (stream_data),
    .out_valid (envelope_valid),
    .out_ready (envelope_ready),
    .out_data  (envelope_data)
  );

  gates u_gates (
    .clk_img              (clk_img),
    .rst_img              (rst_img_copy[6]),
    .rst_settings         (rst_power_up_img),
    .commit_word          (commit_word),
    .commit_control       (commit_control),
    .active_generation    (active_generation[6]),
    .start_hold           (peak_start_hold),
    .env_start_valid      (env_start_valid),
    .env_start_ready      (env_start_ready),
    .env_generation       (env_generation),
    .envelope_start_valid (envelope_start_valid),
    .envelope_start_ready (envelope_start_ready),
    .amp_valid            (amp_valid),
    .amp_column           (amp_column),
    .amp_row              (amp_row),
    .amp_column_last      (amp_column_last),
    .amp_last             (amp_last),
    .amp_value            (amp_value),
    .envelope_valid       (envelope_valid),
    .envelope_ready       (envelope_ready),
    .envelope_data        (envelope_data),
    .readout_valid        (readout_valid),
    .readout_ready        (readout_ready),
    .readout_data         (readout_data),
    .readout_last         (readout_last),
    .image_valid          (gates_valid),
    .image_ready          (gates_ready),
    .image_data           (gates_data)
  );

  // The image transmitter's ready comes from the img side of its FIFO in
  // the Ethernet port, which is placed by its pins, so the gate unit gets
  // a registered ready from this slice instead.
  stream_slice #(
    .WIDTH (18)
  ) u_image_slice (
    .clk       (clk_img),
    .rst       (rst_img_copy[6]),
    .in_valid  (gates_valid),
    .in_ready  (gates_ready),
    .in_data   (gates_data),
    .out_valid (image_valid),
    .out_ready (image_ready),
    .out_data  (image_data)
  );

  // Grid size of the frame being read, for the packet headers. The
  // generation compare is registered: generation_match holds
  // env_generation == applied_generation in every cycle after power-up,
  // made a cycle ahead from the values that both words take, so that the
  // start handshake reaches the grid size enable through one gate.
  // tb/generation_match_check.sv checks that it does.
  logic [7:0] pending_columns, pending_rows, applied_columns, applied_rows;
  logic [GEN_W-1:0] applied_generation, applied_generation_next;
  logic             generation_match;

  assign applied_generation_next =
      rst_power_up_img            ? '0 :
      commit_control.apply_strobe ? commit_control.generation :
                                    applied_generation;

  always_ff @(posedge clk_img) begin
    generation_match <= (!env_start_valid || env_start_ready)
                        ? (handoff_generation == applied_generation_next)
                        : (env_generation == applied_generation_next);

    if (rst_power_up_img) begin
      pending_columns    <= 8'd128;
      pending_rows       <= 8'd160;
      applied_columns    <= 8'd128;
      applied_rows       <= 8'd160;
      frame_columns      <= 8'd128;
      frame_rows         <= 8'd160;
    end else begin
      if (commit_word.valid && commit_word.address == REG_COLUMNS) pending_columns <= commit_word.data[7:0];
      if (commit_word.valid && commit_word.address == REG_ROWS)    pending_rows    <= commit_word.data[7:0];
      if (commit_control.apply_strobe) begin
        applied_columns    <= pending_columns;
        applied_rows       <= pending_rows;
      end
      if (env_start_valid && env_start_ready && generation_match) begin
        frame_columns <= applied_columns;
        frame_rows    <= applied_rows;
      end
    end
  end

  always_ff @(posedge clk_img)
    applied_generation <= applied_generation_next;

  // =========================================================================
  // Ethernet port
  // =========================================================================
  logic        flash_start, flash_write, flash_done, startup_valid;
  logic [6:0]  flash_offset;
  logic [31:0] flash_data, flash_read_data, startup_ip;
  logic [1:0]  flash_status;
  logic [47:0] startup_mac;
  logic        rxc_present;

  // Domain reset levels for the RESET register, each taken into eth from a
  // register of its own domain
  logic       img_reset_at_eth, sram_reset_at_eth;
  logic [3:0] adc_reset_at_eth;

  sync_bit u_img_reset_view (
    .clk (clk_eth), .rst (rst_eth), .d (rst_img_copy[7]), .q (img_reset_at_eth));

  sync_bit u_sram_reset_view (
    .clk (clk_eth), .rst (rst_eth), .d (sram_domain_reset), .q (sram_reset_at_eth));

  for (genvar n = 0; n < NUM_ADCS; n++) begin : g_adc_reset_view
    sync_bit u_sync (
      .clk (clk_eth), .rst (rst_eth), .d (adc_in_reset[n]), .q (adc_reset_at_eth[n]));
  end

  eth_port #(
    .HOLDOFF_CYCLES   (ETH_HOLDOFF_CYCLES),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
  ) u_eth_port (
    .clk_eth            (clk_eth),
    .clk_eth_90         (clk_eth_90),
    .rst_eth            (rst_eth),
    .rst_power_up       (rst_power_up_eth),
    .clk_img            (clk_img),
    .rst_img            (rst_img_copy[7]),
    .eth_rxc            (eth_rxc),
    .eth_rx_ctl         (eth_rx_ctl),
    .eth_rxd            (eth_rxd),
    .eth_txc            (eth_txc),
    .eth_tx_ctl         (eth_tx_ctl),
    .eth_txd            (eth_txd),
    .eth_mdc            (eth_mdc),
    .eth_mdio           (eth_mdio),
    .eth_rstn           (eth_rstn),
    .eth_intn           (eth_intn),
    .rb_request         (rb_request),
    .rb_write           (rb_write),
    .rb_address         (rb_address),
    .rb_write_data      (rb_write_data),
    .rb_answer          (rb_answer),
    .rb_read_data       (rb_read_data),
    .rb_status          (rb_status),
    .image_valid        (image_valid),
    .image_ready        (image_ready),
    .image_data         (image_data),
    .image_room         (image_room),
    .readout_done       (readout_done),
    .frame_columns      (frame_columns),
    .frame_rows         (frame_rows),
    .damage_mark        (damage_mark),
    .damage_frame       (damage_frame),
    .region_stale       (region_stale),
    .frame_sent         (frame_sent),
    .frame_flush        (frame_flush),
    .flash_start        (flash_start),
    .flash_write        (flash_write),
    .flash_offset       (flash_offset),
    .flash_data         (flash_data),
    .flash_done         (flash_done),
    .flash_read_data    (flash_read_data),
    .flash_status       (flash_status),
    .startup_valid      (startup_valid),
    .startup_mac        (startup_mac),
    .startup_ip         (startup_ip),
    .domain_in_reset    ({adc_reset_at_eth, 1'b0, rst_eth, sram_reset_at_eth, img_reset_at_eth}),
    .host_reset_request (host_reset_request),
    .reboot_request     (reboot_request),
    .rxc_present        (rxc_present)
  );

  // =========================================================================
  // Run status
  // =========================================================================
  // STATUS bit 0 holds from the first trigger until the last frame fired has
  // closed, or been lost whole on the full record queue, and until every
  // frame taken by the envelope has left the image transmitter. The frames
  // taken are counted out as the transmitter ends them, and a flush of the
  // transmitter ends every frame in it.
  logic       frame_closed_q, closing_last, frame_lost_q, losing_last, last_open;
  logic       frame_taken_q, frame_sent_q, frame_flush_q;
  logic [3:0] frames_owed;

  always_ff @(posedge clk_img) begin
    frame_closed_q <= frame_closed;
    closing_last   <= frame_closed_number == frame_number;
    frame_lost_q   <= frame_lost;
    losing_last    <= frame_lost_number == frame_number;
    frame_taken_q  <= env_start_valid && env_start_ready;
    frame_sent_q   <= frame_sent;
    frame_flush_q  <= frame_flush;
  end

  always_ff @(posedge clk_img) begin
    if (rst_img) begin
      last_open   <= 1'b0;
      frames_owed <= '0;
      running     <= 1'b0;
    end else begin
      if (firing_event_valid)                                                  last_open <= 1'b1;
      else if ((frame_closed_q && closing_last) || (frame_lost_q && losing_last)) last_open <= 1'b0;

      if (frame_flush_q)
        frames_owed <= '0;
      else if (frame_taken_q && !frame_sent_q)
        frames_owed <= frames_owed + 1'b1;
      else if (frame_sent_q && !frame_taken_q && frames_owed != '0)
        frames_owed <= frames_owed - 1'b1;

      running <= sequencer_running || last_open || env_start_valid || frame_taken_q ||
                 frames_owed != '0;
    end
  end

  // The divided ADC clocks exported at the capture boundary and status
  // outputs that no register reads
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_outputs;
  assign unused_outputs = ^{host_reset_request[3], adc_spi_data[31:26], adc_spi_data[23],
                            adc_clk, adc_rst, image_room,
                            adc_word_phase, das_last, peak_valid,
                            sram_protocol_error};
  /* verilator lint_on UNUSEDSIGNAL */

  // =========================================================================
  // Configuration flash, reload and panel
  // =========================================================================
  // The flash port is cleared only at power-up, so an eth reset never cuts an
  // erase or program short. PROGRAMN is held low for 1 us.
  logic reconfig_low;

  flash_port u_flash (
    .clk              (clk_eth),
    .rst              (rst_power_up_eth),
    .access_start     (flash_start),
    .access_write     (flash_write),
    .access_offset    (flash_offset),
    .access_data      (flash_data),
    .access_done      (flash_done),
    .access_read_data (flash_read_data),
    .access_status    (flash_status),
    .startup_valid    (startup_valid),
    .startup_mac      (startup_mac),
    .startup_ip       (startup_ip),
    .reboot_request   (reboot_request),
    .reconfig_low     (reconfig_low),
    .flash_csn        (flash_csn),
    .flash_mosi       (flash_mosi),
    .flash_miso       (flash_miso)
  );

  assign reconfig_n = reconfig_low ? 1'b0 : 1'bz;

  assign status_led = {last_flags != '0, |{adc_lost, adc_training}, rxc_present, running && pll_locked};

endmodule
