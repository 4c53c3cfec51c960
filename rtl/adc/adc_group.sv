// ===========================================================================
// adc_group.sv
// Clocking, lanes and crossings of one ADC
// ===========================================================================

module adc_group
  import adc_pkg::*;
#(
  parameter int OBSERVE_CYCLES = 1024,
  parameter int MIN_EYE_TAPS   = 16
) (
  // Pins
  input  logic                 dco,
  input  logic                 fco,
  input  logic [7:0]           data,

  // Divided clock domain
  output logic                 adc_clk,
  output logic                 adc_rst,
  output logic [1:0]           adc_word_phase,

  // img side
  input  logic                 clk_img,
  input  logic                 rst_img,
  input  logic                 link_rst,
  input  logic                 domain_hold,
  input  logic                 edge_stop,
  input  logic                 divider_reset,
  output logic                 domain_in_reset,

  input  logic                 command_send,
  input  align_command_t       command,
  output logic                 command_busy,
  output logic                 result_valid,
  output align_result_t        result,

  output logic                 fco_fault,
  output logic [COUNT_W-1:0]   word_count,
  output logic                 strobe_seen,

  output logic                 word_valid,
  output logic [8*12-1:0]      word_data
);

  logic                   clk_edge;
  logic                   iddr_rst;
  logic                   rst_align, rst_fifo, rst_cross;
  logic                   command_pending;
  logic [LANES-1:0]       pads, delayed;
  logic [LANES-1:0][3:0]  lane_bits;
  logic                   delay_loadn, delay_loadn_q;
  logic [LANES-1:0]       delay_move, delay_move_q;
  logic                   command_valid_adc;
  logic [1:0]             command_word_adc;
  align_command_t         command_adc;
  logic                   result_send_adc;
  align_result_t          result_adc;
  logic                   word_valid_adc;
  logic [8*12-1:0]        word_data_adc;
  logic                   fco_fault_adc;
  logic [COUNT_W-1:0]     count_gray_adc, count_gray_img, count_binary;
  logic                   strobe_adc, strobe_img, strobe_img_q;

  // -------------------------------------------------------------------------
  // Edge clock and divider
  // -------------------------------------------------------------------------
  edge_clock_sync u_edge_sync (
    .clk_in  (dco),
    .stop    (edge_stop),
    .clk_out (clk_edge)
  );

  edge_clock_divider u_divider (
    .clk_edge (clk_edge),
    .reset    (divider_reset),
    .clk_div  (adc_clk)
  );

  // -------------------------------------------------------------------------
  // adc resets
  // -------------------------------------------------------------------------
  reset_sync u_reset_sync (
    .clk  (adc_clk),
    .arst (domain_hold),
    .rst  (adc_rst),
    .rst_copy ()
  );

  // One copy per load group, each asserted with adc_rst and released one
  // cycle after it, so the synchronizer drives only the copies.
  (* keep *) always_ff @(posedge adc_clk or posedge adc_rst) begin
    if (adc_rst) begin
      rst_align <= 1'b1;
      rst_fifo  <= 1'b1;
      rst_cross <= 1'b1;
    end else begin
      rst_align <= 1'b0;
      rst_fifo  <= 1'b0;
      rst_cross <= 1'b0;
    end
  end

  // The IDDRX2F cells take their reset from their own SCLK domain. It is
  // asserted with the divider reset, while the edge clock is stopped, and
  // released three word clocks after the edge clock runs again.
  reset_sync u_iddr_reset (
    .clk  (adc_clk),
    .arst (divider_reset),
    .rst  (iddr_rst),
    .rst_copy ()
  );

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------
  assign pads = {fco, data};

  // Delay controls are registered again beside the I/O cells
  always_ff @(posedge adc_clk) begin
    delay_loadn_q <= delay_loadn;
    delay_move_q  <= delay_move;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    input_delay u_delay (
      .pad       (pads[l]),
      .loadn     (delay_loadn_q),
      .move      (delay_move_q[l]),
      .direction (1'b0),
      .delayed   (delayed[l]),
      .at_limit  ()
    );

    ddr_input_x2 u_ddr (
      .data     (delayed[l]),
      .clk_edge (clk_edge),
      .clk_div  (adc_clk),
      .reset    (iddr_rst),
      .bits     (lane_bits[l])
    );
  end

  adc_align #(
    .OBSERVE_CYCLES (OBSERVE_CYCLES),
    .MIN_EYE_TAPS   (MIN_EYE_TAPS)
  ) u_align (
    .clk              (adc_clk),
    .rst              (rst_align),
    .lane_bits        (lane_bits),
    .delay_loadn      (delay_loadn),
    .delay_move       (delay_move),
    .command_in_valid (command_valid_adc),
    .command_in       (command_adc),
    .result_send      (result_send_adc),
    .result           (result_adc),
    .word_valid       (word_valid_adc),
    .word_data        (word_data_adc),
    .fco_fault        (fco_fault_adc),
    .word_count_gray  (count_gray_adc),
    .word_phase       (adc_word_phase),
    .strobe_toggle    (strobe_adc)
  );

  // -------------------------------------------------------------------------
  // Crossings to img
  // -------------------------------------------------------------------------
  word_handshake #(.WIDTH($bits(align_command_t))) u_command (
    .src_clk   (clk_img),
    .src_rst   (link_rst),
    .src_send  (command_send),
    .src_word  (command),
    .src_busy  (command_pending),
    .dst_clk   (adc_clk),
    .dst_rst   (rst_cross),
    .dst_valid (command_valid_adc),
    .dst_word  (command_word_adc)
  );

  assign command_adc = align_command_t'(command_word_adc);

  // Registered, as every signal that leaves the group for the trainer
  always_ff @(posedge clk_img) command_busy <= command_pending;

  word_handshake #(.WIDTH($bits(align_result_t))) u_result (
    .src_clk   (adc_clk),
    .src_rst   (rst_cross),
    .src_send  (result_send_adc),
    .src_word  (result_adc),
    .src_busy  (),
    .dst_clk   (clk_img),
    .dst_rst   (link_rst),
    .dst_valid (result_valid),
    .dst_word  (result)
  );

  pulse_sync u_fco_fault (
    .src_clk   (adc_clk),
    .src_rst   (rst_cross),
    .src_pulse (fco_fault_adc),
    .dst_clk   (clk_img),
    .dst_rst   (link_rst),
    .dst_pulse (fco_fault)
  );

  sync_bit #(.WIDTH(COUNT_W)) u_count_sync (
    .clk (clk_img),
    .rst (link_rst),
    .d   (count_gray_adc),
    .q   (count_gray_img)
  );

  always_comb begin
    count_binary[COUNT_W-1] = count_gray_img[COUNT_W-1];
    for (int b = COUNT_W - 2; b >= 0; b--) count_binary[b] = count_binary[b+1] ^ count_gray_img[b];
  end

  always_ff @(posedge clk_img) begin
    if (link_rst) word_count <= '0;
    else          word_count <= count_binary;
  end

  // The clock monitor and the reset view stay on rst_img alone, because
  // link_rst is held for as long as the clock is missing.
  sync_bit u_strobe_sync (
    .clk (clk_img),
    .rst (rst_img),
    .d   (strobe_adc),
    .q   (strobe_img)
  );

  always_ff @(posedge clk_img) begin
    if (rst_img) strobe_img_q <= 1'b0;
    else         strobe_img_q <= strobe_img;
  end

  assign strobe_seen = strobe_img ^ strobe_img_q;

  // img sees the domain in reset until the copies are released
  sync_bit #(.RESET_VALUE(1'b1)) u_reset_view (
    .clk (clk_img),
    .rst (rst_img),
    .d   (rst_cross),
    .q   (domain_in_reset)
  );

  // -------------------------------------------------------------------------
  // Word FIFO
  // -------------------------------------------------------------------------
  async_fifo #(
    .WIDTH      (8*12),
    .ADDR_WIDTH (4)
  ) u_fifo (
    .wr_clk   (adc_clk),
    .wr_rst   (rst_fifo),
    .wr_valid (word_valid_adc),
    .wr_ready (),
    .wr_data  (word_data_adc),
    .wr_level (),
    .rd_clk   (clk_img),
    .rd_rst   (link_rst),
    .rd_valid (word_valid),
    .rd_ready (1'b1),
    .rd_data  (word_data),
    .rd_level ()
  );

endmodule
