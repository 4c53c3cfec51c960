// ===========================================================================
// eth_port.sv
// Gigabit Ethernet host port and register master
// ===========================================================================

module eth_port #(
  parameter logic [47:0] DEFAULT_MAC      = 48'h02_57_46_44_00_01,
  parameter logic [31:0] DEFAULT_IP       = 32'hC0_A8_0A_02,
  parameter int          HOLDOFF_CYCLES   = 125_000_000,   // 1 s
  parameter int          PHY_RESET_CYCLES = 1_250_000,     // 10 ms
  parameter int          DROP_CYCLES      = 12_500         // 100 us
) (
  input  logic        clk_eth,
  input  logic        clk_eth_90,
  input  logic        rst_eth,
  input  logic        rst_power_up,

  input  logic        clk_img,
  input  logic        rst_img,

  // RGMII and PHY management
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rstn,
  input  logic        eth_intn,

  // register bus, img
  output logic        rb_request,
  output logic        rb_write,
  output logic [15:0] rb_address,
  output logic [31:0] rb_write_data,
  input  logic        rb_answer,
  input  logic [31:0] rb_read_data,
  input  logic [1:0]  rb_status,

  // image stream, img
  input  logic        image_valid,
  output logic        image_ready,
  input  logic [17:0] image_data,
  output logic        image_room,
  output logic        readout_done,
  input  logic [7:0]  frame_columns,
  input  logic [7:0]  frame_rows,
  input  logic        damage_mark,
  input  logic [31:0] damage_frame,
  input  logic [1:0]  region_stale,
  output logic        frame_sent,
  output logic        frame_flush,

  // configuration flash registers and start-up addresses
  output logic        flash_start,
  output logic        flash_write,
  output logic [6:0]  flash_offset,
  output logic [31:0] flash_data,
  input  logic        flash_done,
  input  logic [31:0] flash_read_data,
  input  logic [1:0]  flash_status,
  input  logic        startup_valid,
  input  logic [47:0] startup_mac,
  input  logic [31:0] startup_ip,

  // domains in reset and actions, eth, RESET register layout
  input  logic [7:0]  domain_in_reset,
  output logic [7:0]  host_reset_request,
  output logic        reboot_request,

  // panel, eth
  output logic        rxc_present
);

  // -------------------------------------------------------------------------
  // PHY management
  // -------------------------------------------------------------------------
  localparam int PHY_TIMER_W = $clog2(PHY_RESET_CYCLES + 1);

  logic [PHY_TIMER_W-1:0] phy_timer;
  logic                   mdio_drive;
  logic                   mdio_out;
  logic                   mdio_in;

  always_ff @(posedge clk_eth) begin
    if (rst_power_up) begin
      phy_timer <= '0;
      eth_rstn  <= 1'b0;
    end else if (phy_timer != PHY_TIMER_W'(PHY_RESET_CYCLES)) begin
      phy_timer <= phy_timer + 1'b1;
    end else begin
      eth_rstn  <= 1'b1;
    end
  end

  assign eth_mdio = mdio_drive ? mdio_out : 1'bz;
  assign mdio_in  = eth_mdio;

  logic unused_intn;
  assign unused_intn = eth_intn;

  // -------------------------------------------------------------------------
  // Pin cells
  // -------------------------------------------------------------------------
  logic       rst_rx;
  logic       rx_dv;
  logic       rx_er;
  logic [7:0] rx_data;
  logic       tx_en;
  logic       tx_er;
  logic [7:0] tx_data;

  // Receive clock monitor. The toggle runs without a reset, from its
  // configuration value, so that it shows the clock again while the
  // receive domain is still held in reset.
  /* verilator lint_off PROCASSINIT */
  logic       rx_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic       rx_toggle_at_eth;
  logic       rx_toggle_seen;
  logic [7:0] rx_quiet;
  logic       rx_absent;

  always_ff @(posedge eth_rxc) rx_toggle <= !rx_toggle;

  sync_bit u_rx_clock_sync (
    .clk (clk_eth), .rst (rst_eth), .d (rx_toggle), .q (rx_toggle_at_eth));

  // Absent after 255 eth cycles (2 us) without a toggle
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      rx_toggle_seen <= 1'b0;
      rx_quiet       <= '0;
      rx_absent      <= 1'b0;
    end else begin
      rx_toggle_seen <= rx_toggle_at_eth;
      if (rx_toggle_at_eth != rx_toggle_seen) rx_quiet <= '0;
      else if (rx_quiet != '1)                rx_quiet <= rx_quiet + 1'b1;
      rx_absent <= (rx_quiet == '1);
    end
  end

  // The panel lamp has its own flop, so the reset request of the receive
  // domain keeps its single load
  always_ff @(posedge clk_eth) rxc_present <= (rx_quiet != '1);

  // The receive domain restarts with every eth reset and whenever its
  // clock is absent
  reset_sync u_rx_reset (
    .clk  (eth_rxc),
    .arst (rst_eth || rx_absent),
    .rst  (rst_rx),
    .rst_copy ()
  );

  rgmii_rx u_rgmii_rx (
    .clk_rx     (eth_rxc),
    .rst_rx     (rst_rx),
    .eth_rxd    (eth_rxd),
    .eth_rx_ctl (eth_rx_ctl),
    .rx_dv      (rx_dv),
    .rx_er      (rx_er),
    .rx_data    (rx_data)
  );

  rgmii_tx u_rgmii_tx (
    .clk_eth    (clk_eth),
    .clk_eth_90 (clk_eth_90),
    .rst_eth    (rst_eth),
    .tx_en      (tx_en),
    .tx_er      (tx_er),
    .tx_data    (tx_data),
    .eth_txc    (eth_txc),
    .eth_tx_ctl (eth_tx_ctl),
    .eth_txd    (eth_txd)
  );

  // -------------------------------------------------------------------------
  // Port logic
  // -------------------------------------------------------------------------
  eth_core #(
    .DEFAULT_MAC    (DEFAULT_MAC),
    .DEFAULT_IP     (DEFAULT_IP),
    .HOLDOFF_CYCLES (HOLDOFF_CYCLES),
    .DROP_CYCLES    (DROP_CYCLES)
  ) u_core (
    .clk_eth            (clk_eth),
    .rst_eth            (rst_eth),
    .rst_power_up       (rst_power_up),
    .clk_img            (clk_img),
    .rst_img            (rst_img),
    .clk_rx             (eth_rxc),
    .rst_rx             (rst_rx),
    .rx_dv              (rx_dv),
    .rx_er              (rx_er),
    .rx_data            (rx_data),
    .tx_en              (tx_en),
    .tx_er              (tx_er),
    .tx_data            (tx_data),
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
    .mdc                (eth_mdc),
    .mdio_out           (mdio_out),
    .mdio_drive         (mdio_drive),
    .mdio_in            (mdio_in),
    .domain_in_reset    (domain_in_reset),
    .host_reset_request (host_reset_request),
    .reboot_request     (reboot_request)
  );

endmodule
