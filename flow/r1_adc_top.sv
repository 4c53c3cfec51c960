// ===========================================================================
// r1_adc_top.sv
// ADC capture groups alone for the bank packing run
// ===========================================================================

module r1_adc_top
  import wfd_pkg::*;
  import adc_pkg::*;
(
  input  logic        ref_clk,
  input  logic [3:0]  adc_dco,
  input  logic [3:0]  adc_fco,
  input  logic [31:0] adc_data,
  output logic        adc_sclk,
  inout  wire         adc_sdio,
  output logic [3:0]  adc_csn,
  output logic        adc_sync,
  output logic        adc_pdn,
  output logic [31:0] pulse_trig,
  input  logic        interlock_n,
  output logic [3:0]  status_led
);

  logic                   clk_img, pll_lock, rst_img, rst_ref;
  logic [3:0]             adc_clk, adc_rst;
  logic [3:0][1:0]        adc_word_phase;
  logic [3:0]             word_valid, adc_ready, adc_lost, adc_fault, adc_reset, adc_training;
  logic [3:0][31:0]       word_index;
  logic [3:0][8*12-1:0]   word_samples;
  logic [31:0]            slip_count, loss_count;
  logic [31:0][TAP_W-1:0] lane_taps;
  logic                   sync_request, sync_answer;
  logic                   running, firing_event_valid;
  firing_event_t          firing_event;
  logic [31:0]            sync_index;
  logic                   interlock_img, interlock_img_q;
  logic [3:0]             host_request;
  logic [3:0]             fold;

  // -------------------------------------------------------------------------
  // img clock as in the full design, 40 MHz to 100 MHz with an 800 MHz VCO
  // -------------------------------------------------------------------------
  EHXPLLL #(
    .CLKI_DIV     (2),
    .CLKFB_DIV    (5),
    .CLKOP_DIV    (8),
    .CLKOP_CPHASE (3),
    .CLKOP_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) u_pll (
    .CLKI (ref_clk), .CLKFB (clk_img), .CLKOP (clk_img), .LOCK (pll_lock),
    .RST (1'b0), .STDBY (1'b0), .PHASESEL0 (1'b0), .PHASESEL1 (1'b0),
    .PHASEDIR (1'b1), .PHASESTEP (1'b1), .PHASELOADREG (1'b1),
    .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0),
    .ENCLKOS3 (1'b0), .CLKOS (), .CLKOS2 (), .CLKOS3 (), .INTLOCK (),
    .REFCLK (), .CLKINTFB ()
  );

  reset_sync u_rst_img (.clk (clk_img), .arst (!pll_lock), .rst (rst_img));
  reset_sync u_rst_ref (.clk (ref_clk), .arst (!pll_lock), .rst (rst_ref));

  // Host requests stand-in so that the request paths stay in the netlist
  sync_bit u_interlock (.clk (clk_img), .rst (rst_img), .d (interlock_n), .q (interlock_img));

  always_ff @(posedge clk_img) begin
    interlock_img_q <= interlock_img;
    host_request    <= {4{interlock_img & ~interlock_img_q}} & {lane_taps[0][3:0]};
  end

  // -------------------------------------------------------------------------
  // Units
  // -------------------------------------------------------------------------
  adc_capture u_capture (
    .clk_img           (clk_img),
    .rst_img           (rst_img),
    .reference_lost    (1'b0),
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
    .adc_reset         (adc_reset),
    .adc_reset_request (host_request & {4{lane_taps[1][0]}}),
    .retrain_request   (host_request),
    .adc_training      (adc_training),
    .slip_count        (slip_count),
    .loss_count        (loss_count),
    .lane_taps         (lane_taps),
    .running           (running),
    .firing_valid      (firing_event_valid),
    .firing_last       (firing_event.firing == 5'd31),
    .sync_request      (sync_request),
    .sync_answer       (sync_answer),
    .sync_index        (sync_index)
  );

  fire_sequencer u_sequencer (
    .clk_ref              (ref_clk),
    .rst_ref              (rst_ref),
    .clk_img              (clk_img),
    .rst_img              (rst_img),
    .pulse_trig           (pulse_trig),
    .adc_sync             (adc_sync),
    .interlock_n          (interlock_n),
    .run                  (adc_ready[0]),
    .frames               (32'd0),
    .snapshot_request     (1'b0),
    .running              (running),
    .frame_number         (),
    .firing_event_valid   (firing_event_valid),
    .firing_event         (firing_event),
    .commit_frame_request (1'b0),
    .commit_frame_word    ('0),
    .commit_frame_answer  (),
    .commit_frame_late    (),
    .sync_request         (sync_request),
    .sync_answer          (sync_answer),
    .sync_index           (sync_index)
  );

  // Every output word folds into one registered pin per ADC
  always_ff @(posedge clk_img) begin
    for (int n = 0; n < 4; n++)
      fold[n] <= ^{word_valid[n], word_index[n], word_samples[n], adc_ready[n], adc_lost[n],
                   adc_fault[n], adc_reset[n], adc_training[n], slip_count[n*8 +: 8],
                   loss_count[n*8 +: 8], lane_taps[n*8 +: 8]};
    status_led <= fold;
  end

endmodule
