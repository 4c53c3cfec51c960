// ===========================================================================
// clock_reset.sv
// Fabric PLLs and per-domain reset synchronizers
// ===========================================================================

module clock_reset (
  input  logic ref_clk,
  input  logic power_on_reset,

  // host resets, img strobes
  input  logic host_reset_img,
  input  logic host_reset_eth,

  output logic clk_ref,
  output logic rst_ref,
  output logic clk_img,
  output logic rst_img,
  output logic [7:0] rst_img_copy,
  output logic clk_sram,
  output logic rst_sram_pll,
  output logic clk_eth,
  output logic clk_eth_90,
  output logic rst_eth,
  output logic rst_power_up_eth,
  output logic rst_power_up_img,
  output logic reference_lost,
  output logic pll_locked
);

  logic lock_a;
  logic lock_b;
  logic feedback_a;
  logic feedback_b;

  // ---------------------------------------------------------------------
  // PLL A: img 100 MHz, sram 160 MHz, VCO 800 MHz
  // ---------------------------------------------------------------------
  (* FREQUENCY_PIN_CLKI = "40" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* FREQUENCY_PIN_CLKOS = "160" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (2),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (8),
    .CLKOP_CPHASE     (7),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (5),
    .CLKOS_CPHASE     (4),
    .CLKOS_FPHASE     (0)
  ) u_pll_a (
    .RST          (1'b0),
    .STDBY        (1'b0),
    .CLKI         (ref_clk),
    .CLKOP        (feedback_a),
    .CLKOS        (clk_sram),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKFB        (feedback_a),
    .CLKINTFB     (),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (lock_a),
    .INTLOCK      (),
    .REFCLK       ()
  );

  assign clk_img = feedback_a;

  // ---------------------------------------------------------------------
  // PLL B: eth 125 MHz and its 90 degree copy, VCO 500 MHz
  // ---------------------------------------------------------------------
  (* FREQUENCY_PIN_CLKI = "40" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (8),
    .CLKFB_DIV        (25),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (3),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (4),
    .CLKOS_FPHASE     (0)
  ) u_pll_b (
    .RST          (1'b0),
    .STDBY        (1'b0),
    .CLKI         (ref_clk),
    .CLKOP        (feedback_b),
    .CLKOS        (clk_eth_90),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKFB        (feedback_b),
    .CLKINTFB     (),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (lock_b),
    .INTLOCK      (),
    .REFCLK       ()
  );

  assign clk_eth    = feedback_b;
  assign clk_ref    = ref_clk;
  assign pll_locked = lock_a && lock_b;

  // ---------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------
  logic host_reset_img_stretch;
  logic host_reset_eth_at_eth;
  logic host_reset_img_at_ref;
  logic [3:0] img_reset_count;

  // A host img reset is stretched in ref so it outlives the img strobe that
  // asked for it and the register answer that follows. The eth level lasts
  // 31 eth cycles, about ten ref cycles, so the synchronizer always sees it.
  sync_bit u_img_request_sync (
    .clk (clk_ref), .rst (rst_ref), .d (host_reset_img), .q (host_reset_img_at_ref));

  always_ff @(posedge clk_ref or posedge power_on_reset) begin
    if (power_on_reset)             img_reset_count <= '0;
    else if (host_reset_img_at_ref) img_reset_count <= 4'hF;
    else if (img_reset_count != 0)  img_reset_count <= img_reset_count - 1'b1;
  end

  assign host_reset_img_stretch = (img_reset_count != 0);

  reset_sync u_rst_ref  (.clk(clk_ref),  .arst(power_on_reset),                      .rst(rst_ref), .rst_copy());
  // rst_img and eight copies of its last stage, one for each unit that
  // takes the img reset in a handshake
  reset_sync #(.COPIES(8)) u_rst_img (.clk(clk_img), .arst(power_on_reset || !lock_a || host_reset_img_stretch),
                                      .rst(rst_img), .rst_copy(rst_img_copy));
  reset_sync u_rst_sram (.clk(clk_sram), .arst(power_on_reset || !lock_a),           .rst(rst_sram_pll), .rst_copy());
  reset_sync u_rst_eth  (.clk(clk_eth),  .arst(power_on_reset || !lock_b || host_reset_eth_at_eth), .rst(rst_eth), .rst_copy());
  reset_sync u_rst_poweth (.clk(clk_eth), .arst(power_on_reset),                     .rst(rst_power_up_eth), .rst_copy());
  reset_sync u_rst_powimg (.clk(clk_img), .arst(power_on_reset),                     .rst(rst_power_up_img), .rst_copy());

  assign host_reset_eth_at_eth = host_reset_eth;

  // ---------------------------------------------------------------------
  // Reference loss seen from img
  // ---------------------------------------------------------------------
  // Once locked, PLL A loses lock only when the reference stops, and with it
  // every ADC clock, which img cannot watch while it is held in reset. The
  // level lasts 15 img cycles past the img reset, so that every ADC monitor
  // sees it once its own copy of the reset has been released.
  logic       unlocked_img;
  logic       locked_once;
  logic [3:0] lost_hold;

  reset_sync u_lock_view (.clk(clk_img), .arst(!lock_a), .rst(unlocked_img), .rst_copy());

  always_ff @(posedge clk_img) begin
    if (rst_power_up_img) begin
      locked_once    <= 1'b0;
      lost_hold      <= '0;
      reference_lost <= 1'b0;
    end else begin
      if (!unlocked_img) locked_once <= 1'b1;

      if (unlocked_img && locked_once) lost_hold <= '1;
      else if (!rst_img && lost_hold != '0) lost_hold <= lost_hold - 1'b1;

      reference_lost <= lost_hold != '0;
    end
  end

endmodule
