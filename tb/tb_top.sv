// ===========================================================================
// tb_top.sv
// Top-level testbench around wfd_top
// ===========================================================================

`timescale 1ps/1ps

module tb_top;

  import tb_pkg::*;

  // -------------------------------------------------------------------------
  // Board
  // -------------------------------------------------------------------------
  logic        ref_clk = 1'b0;

  wire  [3:0]  adc_dco;
  wire  [3:0]  adc_fco;
  wire  [31:0] adc_data;
  wire         adc_sclk;
  wire         adc_sdio;
  wire  [3:0]  adc_csn;
  wire         adc_sync;
  wire         adc_pdn;
  wire  [31:0] pulse_trig;
  wire  [3:0]  status_led;

  wire         sram_a_clk, sram_b_clk, sram_c_clk;
  wire  [20:0] sram_a_addr, sram_b_addr, sram_c_addr;
  wire  [35:0] sram_a_dq, sram_b_dq, sram_c_dq;
  wire         sram_a_cen, sram_b_cen, sram_c_cen;
  wire         sram_a_wen, sram_b_wen, sram_c_wen;
  wire         sram_a_adv, sram_b_adv, sram_c_adv;
  wire  [3:0]  sram_a_bwn, sram_b_bwn, sram_c_bwn;

  wire         eth_txc, eth_tx_ctl;
  wire  [3:0]  eth_txd;
  wire         eth_rxc, eth_rx_ctl;
  wire  [3:0]  eth_rxd;
  wire         eth_mdc, eth_mdio, eth_rstn;

  wire         flash_csn, flash_mosi, flash_miso;
  wire         reconfig_n;

  wire         interlock_n = !interlock_low;

  pullup (adc_sdio);
  pullup (eth_mdio);
  pullup (reconfig_n);

  // A stop requested by the host holds the reference low
  initial forever begin
    #12500 ref_clk = !ref_clk;
    if (!ref_clk && ref_stop_ps > 0) begin
      $display("[%0t] tb: ref_clk stopped for %0d ps", $time, ref_stop_ps);
      #(ref_stop_ps);
      ref_stop_ps = 0;
    end
  end

  // -------------------------------------------------------------------------
  // Device
  // -------------------------------------------------------------------------
  // Firing allowed, no PHY interrupt. WFD_TOP_PARAMS shortens the device's
  // power-up waits, which last 1 s for the register protocol and 10 ms for
  // the PHY reset.
`ifdef WFD_TOP_PARAMS
  wfd_top #(`WFD_TOP_PARAMS) dut (
`else
  wfd_top dut (
`endif
    .ref_clk     (ref_clk),
    .adc_dco     (adc_dco),
    .adc_fco     (adc_fco),
    .adc_data    (adc_data),
    .adc_sclk    (adc_sclk),
    .adc_sdio    (adc_sdio),
    .adc_csn     (adc_csn),
    .adc_sync    (adc_sync),
    .adc_pdn     (adc_pdn),
    .pulse_trig  (pulse_trig),
    .interlock_n (interlock_n),
    .status_led  (status_led),
    .sram_a_clk  (sram_a_clk),
    .sram_a_addr (sram_a_addr),
    .sram_a_dq   (sram_a_dq),
    .sram_a_cen  (sram_a_cen),
    .sram_a_wen  (sram_a_wen),
    .sram_a_adv  (sram_a_adv),
    .sram_a_bwn  (sram_a_bwn),
    .sram_b_clk  (sram_b_clk),
    .sram_b_addr (sram_b_addr),
    .sram_b_dq   (sram_b_dq),
    .sram_b_cen  (sram_b_cen),
    .sram_b_wen  (sram_b_wen),
    .sram_b_adv  (sram_b_adv),
    .sram_b_bwn  (sram_b_bwn),
    .sram_c_clk  (sram_c_clk),
    .sram_c_addr (sram_c_addr),
    .sram_c_dq   (sram_c_dq),
    .sram_c_cen  (sram_c_cen),
    .sram_c_wen  (sram_c_wen),
    .sram_c_adv  (sram_c_adv),
    .sram_c_bwn  (sram_c_bwn),
    .eth_txc     (eth_txc),
    .eth_tx_ctl  (eth_tx_ctl),
    .eth_txd     (eth_txd),
    .eth_rxc     (eth_rxc),
    .eth_rx_ctl  (eth_rx_ctl),
    .eth_rxd     (eth_rxd),
    .eth_mdc     (eth_mdc),
    .eth_mdio    (eth_mdio),
    .eth_rstn    (eth_rstn),
    .eth_intn    (1'b1),
    .flash_csn   (flash_csn),
    .flash_mosi  (flash_mosi),
    .flash_miso  (flash_miso),
    .reconfig_n  (reconfig_n)
  );

  // -------------------------------------------------------------------------
  // ADCs
  // -------------------------------------------------------------------------
  // ADC 2 has its data edges about 340 ps before the DCO edges, inside the
  // capture window, so it only works once its lanes are trained. ADCs 1 and
  // 3 have lane-to-lane skew.
  localparam int OUTPUT_DELAY [4] = '{3000, 7400, 11900, 5300};
  localparam int DATA_SKEW    [4] = '{   0, -300,   700,  250};
  localparam int LANE_SKEW    [4] = '{   0,  120,     0,  -80};

  for (genvar i = 0; i < 4; i++) begin : gen_adc
    adc_model #(
      .ADC_INDEX       (i),
      .OUTPUT_DELAY_PS (OUTPUT_DELAY[i]),
      .DATA_SKEW_PS    (DATA_SKEW[i]),
      .LANE_SKEW_PS    (LANE_SKEW[i]),
      .RAMP_START      (1000 * i + 77)
    ) u_adc (
      .sample_clk (ref_clk),
      .sync       (adc_sync),
      .pulse_trig (pulse_trig),
      .pdn        (adc_pdn),
      .sclk       (adc_sclk),
      .csn        (adc_csn[i]),
      .sdio       (adc_sdio),
      .dco        (adc_dco[i]),
      .fco        (adc_fco[i]),
      .data       (adc_data[8*i +: 8])
    );
  end

  // -------------------------------------------------------------------------
  // SRAM banks
  // -------------------------------------------------------------------------
  // The read loop of the SRAM budget holds the FPGA output cell, a trace each
  // way and the input cell. The output cell is added here to clock, address
  // and control, and the BB model adds both cells to the data pins, so every
  // SRAM input keeps its timing and the traces go into the SRAM's outputs.
  localparam int SRAM_OUTPUT_CELL_PS = 3000;
  localparam int SRAM_TRACE_PS       = 1000;

  wire        a_clk, b_clk, c_clk;
  wire [20:0] a_addr, b_addr, c_addr;
  wire        a_cen, b_cen, c_cen, a_wen, b_wen, c_wen, a_adv, b_adv, c_adv;
  wire [3:0]  a_bwn, b_bwn, c_bwn;

  board_delay #(.WIDTH (29), .DELAY_PS (SRAM_OUTPUT_CELL_PS)) u_a_pins (
    .a ({sram_a_clk, sram_a_addr, sram_a_cen, sram_a_wen, sram_a_adv, sram_a_bwn}),
    .z ({a_clk, a_addr, a_cen, a_wen, a_adv, a_bwn}));
  board_delay #(.WIDTH (29), .DELAY_PS (SRAM_OUTPUT_CELL_PS)) u_b_pins (
    .a ({sram_b_clk, sram_b_addr, sram_b_cen, sram_b_wen, sram_b_adv, sram_b_bwn}),
    .z ({b_clk, b_addr, b_cen, b_wen, b_adv, b_bwn}));
  board_delay #(.WIDTH (29), .DELAY_PS (SRAM_OUTPUT_CELL_PS)) u_c_pins (
    .a ({sram_c_clk, sram_c_addr, sram_c_cen, sram_c_wen, sram_c_adv, sram_c_bwn}),
    .z ({c_clk, c_addr, c_cen, c_wen, c_adv, c_bwn}));

  zbt_sram #(.NAME ("sram_a"), .T_LOOP_PS (2 * SRAM_TRACE_PS)) u_sram_a (
    .clk (a_clk), .addr (a_addr), .dq (sram_a_dq), .cen (a_cen), .wen (a_wen), .adv (a_adv),
    .bwn (a_bwn));
  zbt_sram #(.NAME ("sram_b"), .T_LOOP_PS (2 * SRAM_TRACE_PS)) u_sram_b (
    .clk (b_clk), .addr (b_addr), .dq (sram_b_dq), .cen (b_cen), .wen (b_wen), .adv (b_adv),
    .bwn (b_bwn));
  zbt_sram #(.NAME ("sram_c"), .T_LOOP_PS (2 * SRAM_TRACE_PS)) u_sram_c (
    .clk (c_clk), .addr (c_addr), .dq (sram_c_dq), .cen (c_cen), .wen (c_wen), .adv (c_adv),
    .bwn (c_bwn));

  // Partial sums stored, for a case with expected_partial.hex
  accumulation_check u_accumulation_check (
    .first_trigger (pulse_trig[0]),
    .a_stores (u_sram_a.stores), .a_address (u_sram_a.store_address),
    .a_before (u_sram_a.store_before), .a_after (u_sram_a.store_after),
    .b_stores (u_sram_b.stores), .b_address (u_sram_b.store_address),
    .b_before (u_sram_b.store_before), .b_after (u_sram_b.store_after),
    .c_stores (u_sram_c.stores), .c_address (u_sram_c.store_address),
    .c_before (u_sram_c.store_before), .c_after (u_sram_c.store_after));

  // -------------------------------------------------------------------------
  // Ethernet
  // -------------------------------------------------------------------------
  // The receive clock can be cut once, shortly after the start of a frame
  // to the device, to reset rgmii_rx
  wire  phy_rxc;
  logic rxc_running = 1'b1;
  logic rxc_stopped = 1'b0;

  assign eth_rxc = phy_rxc & rxc_running & !rxc_stopped;

  // A stop that the host asks for starts at once
  initial forever begin
    wait (rxc_stop_ps > 0);
    rxc_stopped = 1'b1;
    $display("[%0t] tb: eth_rxc stopped for %0d ps", $time, rxc_stop_ps);
    #(rxc_stop_ps);
    rxc_stopped = 1'b0;
    rxc_stop_ps = 0;
  end

  always @(posedge eth_rx_ctl) begin
    if (rx_cut_armed) begin
      rx_cut_armed = 1'b0;
      #(300_000);
      rxc_running = 1'b0;
      $display("[%0t] tb: eth_rxc cut for %0d ps", $time, rx_cut_ps);
      #(rx_cut_ps);
      rxc_running = 1'b1;
    end
  end

  rgmii_phy u_phy (
    .reset_n (eth_rstn),
    .rxc     (phy_rxc),
    .rx_ctl  (eth_rx_ctl),
    .rxd     (eth_rxd),
    .txc     (eth_txc),
    .tx_ctl  (eth_tx_ctl),
    .txd     (eth_txd),
    .mdc     (eth_mdc),
    .mdio    (eth_mdio)
  );

  host u_host (.pulse_trig (pulse_trig));

  // -------------------------------------------------------------------------
  // Status LEDs and ADC SPI frames for the host
  // -------------------------------------------------------------------------
  always @(status_led) led_pins = status_led;

  for (genvar i = 0; i < 4; i++) begin : gen_spi_watch
    logic [23:0] shift = '0;
    int          bits  = 0;
    bit          open  = 1'b0;

    always @(negedge adc_csn[i]) begin
      shift           = '0;
      bits            = 0;
      open            = 1'b1;
      spi_start_ps[i] = $time;
    end

    always @(posedge adc_sclk)
      if (open && !adc_csn[i]) begin
        shift = {shift[22:0], adc_sdio};
        bits++;
      end

    always @(posedge adc_csn[i])
      if (open) begin
        open             = 1'b0;
        spi_frames[i]++;
        spi_last_bits[i] = bits;
        spi_last_word[i] = shift;
        spi_end_ps[i]    = $time;
      end
  end

  // -------------------------------------------------------------------------
  // Domain resets after power-up, and ADC loss reports
  // -------------------------------------------------------------------------
  // A domain's count starts once its reset has been released the first time.
  // The watches reach into wfd_top, so a build on a stand-in leaves them out.
  function automatic void count_reset(string domain, bit released);
    if (!reset_count.exists(domain)) reset_count[domain] = 0;
    if (released) begin
      reset_count[domain]++;
      $display("[%0t] tb: %s reset", $time, domain);
    end
  endfunction

  bit ref_released = 1'b0, img_released = 1'b0, sram_released = 1'b0, eth_released = 1'b0;
  bit rx_released  = 1'b0;

  initial begin
    count_reset("ref", 1'b0);
    count_reset("img", 1'b0);
    count_reset("sram", 1'b0);
    count_reset("eth", 1'b0);
    count_reset("rgmii_rx", 1'b0);
    for (int n = 0; n < 4; n++) count_reset($sformatf("adc%0d", n), 1'b0);
  end

`ifdef WFD_PROBES
  always @(negedge dut.rst_ref)             ref_released  = 1'b1;
  always @(negedge dut.rst_img)             img_released  = 1'b1;
  always @(negedge dut.u_sram.rst_sram)     sram_released = 1'b1;
  always @(negedge dut.rst_eth)             eth_released  = 1'b1;
  always @(negedge dut.u_eth_port.rst_rx)   rx_released   = 1'b1;
  always @(posedge dut.rst_ref)             count_reset("ref", ref_released);
  always @(posedge dut.rst_img)             count_reset("img", img_released);
  always @(posedge dut.u_sram.rst_sram)     count_reset("sram", sram_released);
  always @(posedge dut.rst_eth)             count_reset("eth", eth_released);
  always @(posedge dut.u_eth_port.rst_rx)   count_reset("rgmii_rx", rx_released);

  for (genvar n = 0; n < 4; n++) begin : gen_adc_watch
    bit released = 1'b0;
    always @(negedge dut.adc_rst[n]) released = 1'b1;
    always @(posedge dut.adc_rst[n]) begin
      count_reset($sformatf("adc%0d", n), released);
      if (released) adc_reset_offset[n] = $time - u_host.last_trigger;
    end
    always @(posedge dut.adc_lost[n])
      if (adc_stop_time[n] >= 0 && adc_lost_time[n] < adc_stop_time[n]) begin
        adc_lost_time[n] = $time;
        $display("[%0t] tb: adc%0d loss reported", $time, n);
      end
  end

  // Peak-hold folds
  always @(posedge dut.u_sram.u_peak.fold_finished) $display("[%0t] tb: peak-hold fold done", $time);
  always @(posedge dut.u_sram.u_peak.fold_abandoned)
    $display("[%0t] tb: peak-hold fold abandoned", $time);
  always @(posedge dut.u_sram.u_peak.fold_busy) $display("[%0t] tb: peak-hold fold started", $time);

  // Snapshot copies, one per record of the snapshot frame
  longint copy_began = 0;

  always @(posedge dut.copy_start) copy_began = $time;
  always @(posedge dut.copy_done)
    $display("[%0t] tb: copy of firing %0d done in %0d ns", $time,
             dut.u_pass_control.copy_firing, ($time - copy_began) / 1000);
  always @(posedge dut.copy_abort)
    $display("[%0t] tb: copy of firing %0d cut after %0d ns", $time,
             dut.u_pass_control.copy_firing, ($time - copy_began) / 1000);
`endif

  // -------------------------------------------------------------------------
  // Flags of frames read as zeros
  // -------------------------------------------------------------------------
`ifdef WFD_PROBES
  damage_flag_check u_damage_check (
    .clk_img        (dut.clk_img),
    .pixel_taken    (dut.u_envelope.accept),
    .pixel_damaged  (dut.u_envelope.accept && dut.u_envelope.frame_damaged),
    .pixel_column   (dut.u_envelope.frame_column),
    .pixel_frame    (dut.u_envelope.frame_number),
    .clk_eth        (dut.clk_eth),
    .mark_arrived   (dut.u_eth_port.u_core.u_image_tx.damage_arrived),
    .mark_frame     (dut.u_eth_port.u_core.u_image_tx.damage_number),
    .header_loaded  (dut.u_eth_port.u_core.u_image_tx.tx_grant),
    .raw_packet     (dut.u_eth_port.u_core.u_image_tx.raw_packet),
    .gate_phase     (dut.u_eth_port.u_core.u_image_tx.gate_phase),
    .packet_frame   (dut.u_eth_port.u_core.u_image_tx.frame_number),
    .first_column   (dut.u_eth_port.u_core.u_image_tx.first_column),
    .packet_columns (dut.u_eth_port.u_core.u_image_tx.packet_columns),
    .packet_flags   (dut.u_eth_port.u_core.u_image_tx.flags)
  );
`endif

  // -------------------------------------------------------------------------
  // Rates, for a case that lists them in rates.txt
  // -------------------------------------------------------------------------
`ifdef WFD_PROBES
  rate_monitor u_rates (
    .pulse_trig         (pulse_trig),
    .clk_img            (dut.clk_img),
    .record_done        (dut.record_done),
    .pass_start         (dut.pass_start),
    .pass_element       (dut.pass_element),
    .pass_open          (dut.pass_open),
    .pass_region        (dut.pass_region),
    .pass_first         (dut.pass_first),
    .pass_close         (dut.pass_close),
    .pass_drained       (dut.pass_drained),
    .das_valid          (dut.das_valid),
    .das_last           (dut.das_last),
    .frame_closed       (dut.frame_closed),
    .frame_closed_flags (dut.frame_closed_flags),
    .flagged_frames     (dut.flagged_frames),
    .pass_cut_count     (dut.pass_cut_count),
    .clk_eth            (dut.clk_eth),
    .image_dropped      (dut.u_eth_port.u_core.image_dropped),
    .tx_dropped         (dut.u_eth_port.u_core.u_reg_protocol.tx_dropped),
    .bank_clk           ({c_clk, b_clk, a_clk}),
    .bank_cen           ({c_cen, b_cen, a_cen}),
    .bank_addr          ({c_addr, b_addr, a_addr})
  );
`endif

  // -------------------------------------------------------------------------
  // Configuration flash and reload
  // -------------------------------------------------------------------------
  // The flash clock leaves through USRMCLK, which has no port, so the model
  // takes it by path. A build on another device list sees a blank flash.
  localparam int USER_SECTOR = 32'h7F_0000;

`ifdef WFD_PROBES
  spi_flash #(
    .ERASE_TIME (100_000_000)
  ) u_flash (
    .sck  (dut.u_flash.u_spi.u_usrmclk.mclk),
    .csn  (flash_csn),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  wire flash_busy = u_flash.wip;

  // The user sector is written after the model has erased itself at time 0
  // and long before the device's start-up read
  initial begin
    #(1_000);
    if (test_case != null && test_case.flash_user.size() > 0) begin
      u_flash.load(USER_SECTOR, test_case.flash_user);
      $display("tb: user sector loaded with %0d bytes", test_case.flash_user.size());
    end
  end
`else
  assign flash_miso = 1'b1;
  wire flash_busy = 1'b0;
`endif

  always @(negedge flash_csn) flash_frames++;

  longint reload_start = 0;

  always @(negedge reconfig_n) begin
    reload_start = $time;
    reload_fall.push_back($time);
    reload_flash_busy.push_back(flash_busy || !flash_csn);
    $display("[%0t] tb: reconfig_n low", $time);
  end

  always @(posedge reconfig_n)
    if (reload_fall.size() > reload_width.size()) reload_width.push_back($time - reload_start);

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------
  function automatic void sram_check(string name, int reads, int writes, int violations);
    check(violations == 0, $sformatf("%s bus protocol, %0d reads, %0d writes, %0d violations",
                                     name, reads, writes, violations));
  endfunction

  task automatic close_run();
    gen_adc[0].u_adc.report();
    gen_adc[1].u_adc.report();
    gen_adc[2].u_adc.report();
    gen_adc[3].u_adc.report();
    sram_check("sram_a", u_sram_a.reads, u_sram_a.writes, u_sram_a.violations);
    sram_check("sram_b", u_sram_b.reads, u_sram_b.writes, u_sram_b.violations);
    sram_check("sram_c", u_sram_c.reads, u_sram_c.writes, u_sram_c.violations);
    u_accumulation_check.report();
    // A frame being sent when eth is reset is cut off, which the PHY sees as
    // a framing fault, so one fault per eth reset is allowed
    check(u_phy.violations <= reset_count["eth"],
          $sformatf("RGMII framing and timing, %0d frames in, %0d out, %0d violations, %0d eth resets",
                    u_phy.frames_in, u_phy.frames_out, u_phy.violations, reset_count["eth"]));
    $display("tb: %0d reset releases of FIFO and handshake ports seen, %0d not ready",
             release_checks, release_failures);
    $display("tb: peak-hold read-modify-writes at sram drains, %0d bank drains, %0d in flight, %0d lost",
             peak_drains, peak_in_flight, peak_lost);
    check(reload_fall.size() == reloads_expected,
          $sformatf("reconfig_n pulses, %0d seen, %0d expected", reload_fall.size(),
                    reloads_expected));
`ifdef WFD_PROBES
    $display("tb: spacing checked on %0d peak readout grants, %0d snapshot block grants and %0d frame starts",
             dut.u_sram.u_peak.u_banks.u_grant_spacing.strobes,
             dut.u_sram.u_snapshot.u_banks.u_grant_spacing.strobes,
             dut.u_sram.u_reader.u_start_spacing.strobes);
    $display("tb: registered generation compare checked in %0d img cycles, %0d frame starts, %0d with the applied grid",
             dut.u_generation_match_check.cycles, dut.u_generation_match_check.starts,
             dut.u_generation_match_check.matched);
    u_damage_check.report();
    check(u_flash.violations == 0,
          $sformatf("flash protocol, %0d frames, %0d reads, %0d erases, %0d programs, %0d violations",
                    u_flash.frames, u_flash.reads, u_flash.erases, u_flash.programs,
                    u_flash.violations));
    u_rates.report();
`else
    if (test_case != null && test_case.rate_name.size() > 0)
      fail("rates.txt needs the probes inside wfd_top, which this build leaves out");
`endif
    summary();
    // A coverage run ends normally, so that its data are written, and its
    // script judges the summary line instead of the exit status
    if ((failed > 0 || passed == 0) && !$test$plusargs("finish_on_fail"))
      $fatal(1, "tb_top: test failed");
    $finish;
  endtask

  string  case_dir;
  longint timeout_us = 20000;
  bit     ended      = 1'b0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      fail("tb_top: no +case=DIR given");
      close_run();
    end

    test_case = new;
    if (!test_case.load(case_dir)) close_run();

    u_host.run(case_dir, ended);
    close_run();
  end

  initial begin
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(timeout_us * 1_000_000);
    fail($sformatf("tb_top: time-out after %0d us", timeout_us));
    close_run();
  end

endmodule

// ===========================================================================
// Port state in the first cycle after a reset ends
// ===========================================================================
// Every FIFO write side and handshake source must be able to take a transfer
// in the first cycle after its reset ends.
module release_probe (
  input logic clk,
  input logic rst,
  input logic ready
);

  import tb_pkg::*;

  // Two-state signals start low, so a release counts only after the reset
  // has been seen high on a clock edge
  logic rst_last = 1'b0;
  int   adc      = -1;

  initial adc = adc_group_of($sformatf("%m"));

  always @(posedge clk) begin
    if (rst_last && !rst) begin
      release_checks++;
      if (adc >= 0) adc_release_checks[adc]++;
      if (!ready) begin
        release_failures++;
        if (adc >= 0) adc_release_failures[adc]++;
        if (release_failures <= 40)
          $display("[%0t] tb: %m not ready in the first cycle after its reset", $time);
      end
    end
    rst_last = rst;
  end

endmodule

// ===========================================================================
// Peak-hold writes in flight at a host reset of sram
// ===========================================================================
// Every read-modify-write of the peak hold that a bank has decided must
// write back before the bank is reset, although the hold of a host reset
// stops new accesses at once.
module peak_drain_probe (
  input logic clk,
  input logic hold,
  input logic rst,
  input logic read,
  input logic write
);

  import tb_pkg::*;

  logic hold_last = 1'b0;
  int   pending   = 0;

  always @(posedge clk) begin
    if (hold && !hold_last) begin
      peak_drains++;
      peak_in_flight += pending;
    end
    hold_last = hold;
    if (rst) begin
      peak_lost += pending;
      pending    = 0;
    end else
      pending += int'(read) - int'(write);
  end

endmodule

`ifdef WFD_PROBES
bind async_fifo release_probe u_release_probe (
  .clk (wr_clk), .rst (wr_rst), .ready (wr_ready));

bind ram_fifo release_probe u_release_probe (
  .clk (wr_clk), .rst (wr_rst), .ready (wr_ready));

bind sram_fifo_control release_probe u_release_probe (
  .clk (wr_clk), .rst (wr_rst), .ready (wr_ready));

bind word_handshake release_probe u_release_probe (
  .clk (src_clk), .rst (src_rst), .ready (!src_busy));

bind sram_bank peak_drain_probe u_peak_drain_probe (
  .clk   (clk),
  .hold  (hold_q),
  .rst   (rst_q),
  .read  (decide_valid && decide_reserve && decide_peak),
  .write (decide_valid && decide_write && decide_reserved && decide_peak));
`endif
