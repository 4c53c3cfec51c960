// ===========================================================================
// tb_eth.sv
// Host port and register bank testbench over RGMII
// ===========================================================================

`timescale 1ps/1fs

module tb_eth;

  import wfd_pkg::*;

  localparam logic [47:0] DEVICE_MAC = 48'h02_57_46_44_00_01;
  localparam logic [31:0] DEVICE_IP  = 32'hC0_A8_0A_02;
  localparam logic [47:0] HOST_MAC   = 48'h02_00_00_00_00_10;
  localparam logic [31:0] HOST_IP    = 32'hC0_A8_0A_01;
  localparam logic [15:0] HOST_PORT  = 16'hC123;
  localparam logic [47:0] VIEW_MAC   = 48'h02_00_00_00_00_20;
  localparam logic [31:0] VIEW_IP    = 32'hC0_A8_0A_05;
  localparam logic [15:0] VIEW_PORT  = 16'h5748;
  localparam logic [31:0] MOVED_IP   = 32'hC0_A8_0A_63;
  localparam int          HOLDOFF    = 2000;
  localparam longint      US         = 1_000_000;

  // -------------------------------------------------------------------------
  // Scoreboard
  // -------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("[%0t] PASS %s", $time, what);
    end else begin
      failed++;
      $display("[%0t] FAIL %s", $time, what);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------
  logic clk_eth    = 1'b0;
  logic clk_eth_90 = 1'b0;
  logic clk_img    = 1'b0;
  logic eth_rxc    = 1'b0;

  always #4000 clk_eth = ~clk_eth;
  initial begin
    #2000;
    forever #4000 clk_eth_90 = ~clk_eth_90;
  end
  always #5000 clk_img = ~clk_img;

  // Receive clock 100 ppm fast, its edges 2 ns after each data change
  real rx_half = 4000.0 / 1.0001;

  logic rst_power_up = 1'b1;
  logic host_eth_reset = 1'b0;
  logic rst_eth;
  logic rst_img_request = 1'b0;
  logic rst_img;

  logic [7:0] host_reset_request;
  logic       reboot_request;

  // The top level stretches the eth reset request
  int eth_reset_cycles = 0;
  always @(posedge clk_eth) begin
    if (host_reset_request[2]) eth_reset_cycles <= 20;
    else if (eth_reset_cycles > 0) eth_reset_cycles <= eth_reset_cycles - 1;
  end

  always @(posedge clk_eth) rst_eth <= rst_power_up || host_eth_reset || eth_reset_cycles > 0;
  always @(posedge clk_img) rst_img <= rst_power_up || rst_img_request;

  // -------------------------------------------------------------------------
  // Device
  // -------------------------------------------------------------------------
  logic        eth_rx_ctl = 1'b0;
  logic [3:0]  eth_rxd    = 4'd0;
  logic        eth_txc;
  logic        eth_tx_ctl;
  logic [3:0]  eth_txd;
  logic        eth_mdc;
  wire         eth_mdio;
  logic        eth_rstn;

  logic        rb_request;
  logic        rb_write;
  logic [15:0] rb_address;
  logic [31:0] rb_write_data;
  logic        rb_answer;
  logic [31:0] rb_read_data;
  logic [1:0]  rb_status;

  logic        image_valid = 1'b0;
  logic        image_ready;
  logic [17:0] image_data  = '0;
  logic        image_room;
  logic [7:0]  frame_columns = 8'd16;
  logic [7:0]  frame_rows    = 8'd8;
  logic        damage_mark   = 1'b0;
  logic [31:0] damage_frame  = '0;
  logic [1:0]  region_stale  = 2'b00;

  eth_port #(
    .DEFAULT_MAC      (DEVICE_MAC),
    .DEFAULT_IP       (DEVICE_IP),
    .HOLDOFF_CYCLES   (HOLDOFF),
    .PHY_RESET_CYCLES (100),
    .DROP_CYCLES      (4000)
  ) dut (
    .clk_eth            (clk_eth),
    .clk_eth_90         (clk_eth_90),
    .rst_eth            (rst_eth),
    .rst_power_up       (rst_power_up),
    .clk_img            (clk_img),
    .rst_img            (rst_img),
    .eth_rxc            (eth_rxc),
    .eth_rx_ctl         (eth_rx_ctl),
    .eth_rxd            (eth_rxd),
    .eth_txc            (eth_txc),
    .eth_tx_ctl         (eth_tx_ctl),
    .eth_txd            (eth_txd),
    .eth_mdc            (eth_mdc),
    .eth_mdio           (eth_mdio),
    .eth_rstn           (eth_rstn),
    .eth_intn           (1'b1),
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
    .frame_columns      (frame_columns),
    .frame_rows         (frame_rows),
    .damage_mark        (damage_mark),
    .damage_frame       (damage_frame),
    .region_stale       (region_stale),
    .host_reset_request (host_reset_request),
    .reboot_request     (reboot_request)
  );

  // -------------------------------------------------------------------------
  // PHY management and register bus crossing checks
  // -------------------------------------------------------------------------
  pullup (eth_mdio);

  mdio_phy #(.PHY_ADDRESS (5'd1)) u_mdio_phy (.mdc (eth_mdc), .mdio (eth_mdio));

  // A two-state simulator resolves a driver conflict silently, so both
  // drive enables are watched
  int mdio_conflicts = 0;
  always @(posedge clk_eth) if (u_mdio_phy.drive && dut.mdio_drive) mdio_conflicts++;

  bus_crossing_check u_crossing (
    .clk_eth       (clk_eth),
    .clk_img       (clk_img),
    .request_level (dut.u_core.u_reg_master.request_level),
    .held_request  (dut.u_core.u_reg_master.held_request),
    .ack_at_eth    (dut.u_core.u_reg_master.ack_at_eth),
    .answer_take   (dut.u_core.u_reg_master.eth_state == 2'd1 && dut.u_core.u_reg_master.ack_at_eth),
    .request_take  (dut.u_core.u_reg_master.img_state == 2'd0 && dut.u_core.u_reg_master.request_at_img
                    && dut.u_core.u_reg_master.armed),
    .ack_level     (dut.u_core.u_reg_master.ack_level),
    .held_answer   (dut.u_core.u_reg_master.held_answer)
  );

  // Commit partners
  commit_word_t                 commit_word;
  commit_control_t              commit_control;
  logic                         geometry_busy   = 1'b0;
  logic [3:0]                   geometry_status = COMMIT_OK;
  logic                         target_request;
  logic [FRAME_W-1:0]           target_frame;
  logic [GEN_W-1:0]             target_generation;
  logic                         target_answer   = 1'b0;
  logic                         target_late     = 1'b0;
  logic [3:0][GEN_W-1:0]        active_generation = '0;
  logic                         sram_in_reset   = 1'b0;
  logic [3:0]                   adc_in_reset    = '0;
  logic [NUM_CHANNELS-1:0][6:0] adc_taps;

  logic        control_run;
  logic        peak_fold_flagged;
  logic [31:0] frames_to_run;
  logic        peak_scan_start;
  logic [3:0]  adc_retrain;
  logic        adc_spi_write;
  logic [31:0] adc_spi_data;
  logic        snap_write;
  logic [31:0] snap_control;

  for (genvar j = 0; j < NUM_CHANNELS; j++) begin : g_taps
    assign adc_taps[j] = 7'(j + 3);
  end

  reg_bank u_reg_bank (
    .clk               (clk_img),
    .rst               (rst_img),
    .rst_img           (rst_img),
    .rb_request        (rb_request),
    .rb_write          (rb_write),
    .rb_address        (rb_address),
    .rb_write_data     (rb_write_data),
    .rb_answer         (rb_answer),
    .rb_read_data      (rb_read_data),
    .rb_status         (rb_status),
    .sram_in_reset     (sram_in_reset),
    .adc_in_reset      (adc_in_reset),
    .running           (control_run),
    .adc_ready         (4'b1111),
    .adc_lost          (4'b0000),
    .adc_training      (4'b0000),
    .geometry_valid    (1'b1),
    .frame             (32'd1234),
    .last_flags        (16'h0004),
    .flagged_frames    (32'd7),
    .pass_cut_count    (32'd1),
    .peak_counts       (32'd0),
    .peak_sending      (1'b0),
    .snap_status       (32'd0),
    .adc_slips         (32'd0),
    .adc_losses        (32'd0),
    .adc_taps          (adc_taps),
    .adc_spi_read_data (32'hA5A5_0000),
    .control_run       (control_run),
    .peak_fold_flagged (peak_fold_flagged),
    .frames_to_run     (frames_to_run),
    .peak_scan_start   (peak_scan_start),
    .peak_send         (),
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

  // -------------------------------------------------------------------------
  // Register access monitor and commit partners
  // -------------------------------------------------------------------------
  int accesses     = 0;
  int commit_words = 0;
  int begins       = 0;
  int applies      = 0;
  int aborts       = 0;
  logic [31:0] last_velocity_streamed = '0;
  logic [GEN_W-1:0] last_applied = '0;

  always @(posedge clk_img) begin
    if (rb_request) accesses++;
    if (commit_control.begin_strobe) begin
      begins++;
      commit_words = 0;
    end
    if (commit_word.valid) begin
      commit_words++;
      if (commit_word.address == REG_VELOCITY) last_velocity_streamed = commit_word.data;
    end
    if (commit_control.apply_strobe) begin
      applies++;
      last_applied = commit_control.generation;
    end
    if (commit_control.abort_strobe) aborts++;
  end

  // Geometry converter busy for 40 cycles after the end strobe
  initial begin
    forever begin
      @(posedge clk_img);
      if (commit_control.end_strobe) begin
        geometry_busy <= 1'b1;
        repeat (40) @(posedge clk_img);
        geometry_busy <= 1'b0;
      end
    end
  end

  // Sequencer answers after 12 cycles, and every stage switches 30 cycles
  // after the apply strobe
  initial begin
    forever begin
      @(posedge clk_img);
      if (target_request) begin
        repeat (12) @(posedge clk_img);
        target_answer <= 1'b1;
        @(posedge clk_img);
        target_answer <= 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk_img);
      if (commit_control.apply_strobe) begin
        automatic logic [GEN_W-1:0] g = commit_control.generation;
        for (int i = 0; i < 4; i++) begin
          repeat (30) @(posedge clk_img);
          active_generation[i] <= g;
        end
      end
    end
  end

  // Requests executed, each of which stores its response once
  int executions = 0;
  always @(posedge clk_eth) if (dut.u_core.u_reg_protocol.commit) executions++;

  // Frames fully seen on the pins when each action was asked for
  int reset_requests   = 0;
  int reboot_requests  = 0;
  int frames_at_reset  = 0;
  int frames_at_reboot = 0;
  always @(posedge clk_eth) begin
    if (host_reset_request[2]) begin
      reset_requests++;
      frames_at_reset = tx_frames;
    end
    if (reboot_request) begin
      reboot_requests++;
      frames_at_reboot = tx_frames;
    end
  end

  // -------------------------------------------------------------------------
  // Frame helpers
  // -------------------------------------------------------------------------
  typedef byte unsigned bytes_t[$];

  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_checksum(bytes_t data, int first, int count);
    logic [31:0] sum = 0;
    for (int i = 0; i < count; i += 2) sum += {data[first+i], data[first+i+1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // Ones' complement sum over the UDP pseudo-header, header and payload of a
  // frame, 0xFFFF when its checksum is right
  function automatic logic [15:0] udp_check(bytes_t f);
    logic [31:0] sum    = 32'h0011;
    int          length = {f[38], f[39]};
    for (int i = 26; i < 34; i += 2) sum += {f[i], f[i+1]};
    sum += 32'(length);
    for (int i = 0; i < length; i += 2)
      sum += {f[34+i], (i + 1 < length) ? f[35+i] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic bytes_t first_bytes(bytes_t data, int count);
    bytes_t part;
    for (int i = 0; i < count && i < data.size(); i++) part.push_back(data[i]);
    return part;
  endfunction

  function automatic logic [15:0] get16(bytes_t data, int at);
    return {data[at], data[at+1]};
  endfunction

  function automatic logic [31:0] get32(bytes_t data, int at);
    return {data[at], data[at+1], data[at+2], data[at+3]};
  endfunction

  // UDP checksum of the frames sent to the device
  typedef enum {UDP_SUM_GOOD, UDP_SUM_NONE, UDP_SUM_BAD} udp_sum_t;
  udp_sum_t udp_sum_next = UDP_SUM_GOOD;

  function automatic bytes_t udp_frame(logic [47:0] dst_mac, logic [31:0] dst_ip,
                                       logic [15:0] dst_port, bytes_t payload,
                                       udp_sum_t udp_sum = UDP_SUM_GOOD);
    bytes_t f;
    logic [15:0] sum;
    for (int i = 5; i >= 0; i--) f.push_back(dst_mac[8*i +: 8]);
    for (int i = 5; i >= 0; i--) f.push_back(HOST_MAC[8*i +: 8]);
    put16(f, 16'h0800);
    f.push_back(8'h45);
    f.push_back(8'h00);
    put16(f, 16'(28 + payload.size()));
    put16(f, 16'h1234);
    put16(f, 16'h4000);
    f.push_back(8'd64);
    f.push_back(8'd17);
    put16(f, 16'h0000);
    put32(f, HOST_IP);
    put32(f, dst_ip);
    sum = ip_checksum(f, 14, 20);
    f[24] = sum[15:8];
    f[25] = sum[7:0];
    put16(f, HOST_PORT);
    put16(f, dst_port);
    put16(f, 16'(8 + payload.size()));
    put16(f, 16'h0000);
    foreach (payload[i]) f.push_back(payload[i]);
    if (udp_sum != UDP_SUM_NONE) begin
      sum = ~udp_check(f);
      if (sum == 16'h0000) sum = 16'hFFFF;
      if (udp_sum == UDP_SUM_BAD) sum ^= 16'h0100;
      f[40] = sum[15:8];
      f[41] = sum[7:0];
    end
    return f;
  endfunction

  function automatic bytes_t request(logic [7:0] op, logic [15:0] session, logic [15:0] seq,
                                     logic [15:0] address, logic [15:0] count,
                                     logic [31:0] words[$], logic [7:0] version = 8'd1);
    bytes_t p;
    put16(p, 16'h5746);
    p.push_back(version);
    p.push_back(op);
    put16(p, session);
    put16(p, seq);
    put16(p, address);
    put16(p, count);
    put16(p, 16'h0000);
    put16(p, 16'h0000);
    foreach (words[i]) put32(p, words[i]);
    return p;
  endfunction

  // -------------------------------------------------------------------------
  // RGMII receive driver, host to device
  // -------------------------------------------------------------------------
  bytes_t to_device[$];
  bit     corrupt_next = 1'b0;

  // eth_rxc is held low for cut_ps once cut_after bytes of the next frame
  // have been sent, or at once while the line is idle, and the bytes the PHY
  // sends meanwhile are lost
  longint cut_ps    = 0;
  int     cut_after = -1;
  bit     cut_idle  = 1'b0;

  initial begin
    bytes_t line;
    int     gap = 12;
    int     sent = 0;
    forever begin
      if (cut_idle && line.size() == 0) begin
        #(cut_ps);
        cut_idle = 1'b0;
      end
      if (cut_after >= 0 && sent == cut_after && line.size() > 0) begin
        #(cut_ps);
        cut_after = -1;
        line.delete();
      end
      if (line.size() == 0 && gap >= 12 && to_device.size() > 0) begin
        bytes_t body;
        logic [31:0] fcs;
        sent = 0;
        body = to_device.pop_front();
        while (body.size() < 60) body.push_back(8'h00);
        fcs = crc32(body);
        if (corrupt_next) begin
          fcs = ~fcs;
          corrupt_next = 1'b0;
        end
        repeat (7) line.push_back(8'h55);
        line.push_back(8'hD5);
        foreach (body[i]) line.push_back(body[i]);
        for (int i = 0; i < 4; i++) line.push_back(fcs[8*i +: 8]);
      end

      // rising edge half: low nibble and RX_DV
      if (line.size() > 0) begin
        eth_rxd    = line[0][3:0];
        eth_rx_ctl = 1'b1;
      end else begin
        eth_rxd    = 4'b1101;
        eth_rx_ctl = 1'b0;
      end
      #2000;
      eth_rxc = 1'b1;
      #(rx_half - 2000.0);

      // falling edge half: high nibble and RX_DV xor RX_ER
      if (line.size() > 0) begin
        eth_rxd = line[0][7:4];
        void'(line.pop_front());
        sent++;
        gap = 0;
      end else begin
        gap++;
      end
      #2000;
      eth_rxc = 1'b0;
      #(rx_half - 2000.0);
    end
  end

  // -------------------------------------------------------------------------
  // RGMII transmit monitor, device to host
  // -------------------------------------------------------------------------
  bytes_t from_device[$];
  bytes_t tx_line;
  logic [3:0] tx_low;
  logic       tx_enable;
  int         tx_gap = 100;
  int         framing_errors = 0;
  int         aborted_frames = 0;
  int         tx_frames      = 0;
  int         cut_frames     = 0;
  bit         tx_error_seen = 1'b0;

  always @(posedge eth_txc) begin
    tx_low    = eth_txd;
    tx_enable = eth_tx_ctl;
  end

  always @(negedge eth_txc) begin
    if (rst_power_up) begin
      tx_line.delete();
    end else if (tx_enable) begin
      if (tx_line.size() == 0 && tx_gap < 12) begin
        framing_errors++;
        $display("[%0t] gap of %0d bytes", $time, tx_gap);
      end
      if (!eth_tx_ctl) tx_error_seen = 1'b1;
      tx_line.push_back({eth_txd, tx_low});
      tx_gap = 0;
    end else begin
      if (tx_line.size() > 0) finish_tx_frame();
      tx_gap++;
    end
  end

  // A frame with a bad FCS, as a reset leaves it, is counted and dropped
  function automatic void finish_tx_frame();
    bytes_t body;
    logic [31:0] fcs;
    int n = tx_line.size();
    if (tx_error_seen) begin
      aborted_frames++;
      tx_error_seen = 1'b0;
      tx_line.delete();
      return;
    end
    for (int i = 8; i < n - 4; i++) body.push_back(tx_line[i]);
    fcs = {tx_line[n-1], tx_line[n-2], tx_line[n-3], tx_line[n-4]};
    if (n < 12 || fcs != crc32(body)) begin
      cut_frames++;
      $display("[%0t] frame of %0d bytes with a bad FCS", $time, n);
      tx_line.delete();
      return;
    end
    if (n < 8 + 64) begin
      framing_errors++;
      $display("[%0t] short frame of %0d bytes", $time, n);
    end
    for (int i = 0; i < 7; i++) if (tx_line[i] != 8'h55) framing_errors++;
    if (tx_line[7] != 8'hD5) framing_errors++;
    from_device.push_back(body);
    tx_frames++;
    tx_line.delete();
  endfunction

  // -------------------------------------------------------------------------
  // Host transactions
  // -------------------------------------------------------------------------
  logic [15:0] resp_op, resp_session, resp_seq, resp_address, resp_count, resp_status;
  logic [31:0] resp_words[$];
  bytes_t      resp_payload;
  logic [31:0] device_ip_now = DEVICE_IP;
  logic [31:0] resp_source_ip;

  // Waits for one UDP frame from the device and checks its headers
  task automatic receive(input logic [47:0] dst_mac, input logic [31:0] dst_ip,
                         input logic [15:0] src_port, input logic [15:0] dst_port,
                         input int timeout_us, output bit got, output bytes_t payload);
    bytes_t f;
    int waited = 0;
    got = 1'b0;
    while (from_device.size() == 0 && waited < timeout_us * 125) begin
      @(posedge clk_eth);
      waited++;
    end
    if (from_device.size() == 0) return;
    f = from_device.pop_front();
    got = 1'b1;
    check(get32(f, 0) == dst_mac[47:16] && get16(f, 4) == dst_mac[15:0]
          && get32(f, 6) == DEVICE_MAC[47:16] && get16(f, 10) == DEVICE_MAC[15:0]
          && get16(f, 12) == 16'h0800, "Ethernet addresses and type");
    check(f[14] == 8'h45 && f[23] == 8'd17 && ip_checksum(f, 14, 20) == 16'h0000,
          "IPv4 header and checksum");
    resp_source_ip = get32(f, 26);
    check(get32(f, 26) == device_ip_now && get32(f, 30) == dst_ip, "IPv4 addresses");
    check(get16(f, 34) == src_port && get16(f, 36) == dst_port, "UDP ports");
    check(get16(f, 16) == get16(f, 38) + 16'd20 && int'(get16(f, 16)) + 14 <= f.size(),
          "IPv4 and UDP lengths");
    check(get16(f, 40) != 16'h0000 && udp_check(f) == 16'hFFFF, "UDP checksum");
    payload.delete();
    for (int i = 42; i < 14 + int'(get16(f, 16)); i++) payload.push_back(f[i]);
  endtask

  task automatic transact(input bytes_t req, output bit got, input int timeout_us = 40);
    bytes_t p;
    to_device.push_back(udp_frame(DEVICE_MAC, device_ip_now, 16'h5746, req, udp_sum_next));
    udp_sum_next = UDP_SUM_GOOD;
    receive(HOST_MAC, HOST_IP, 16'h5746, HOST_PORT, timeout_us, got, p);
    resp_payload = p;
    resp_words.delete();
    if (got) begin
      resp_op      = {8'd0, p[3]};
      resp_session = get16(p, 4);
      resp_seq     = get16(p, 6);
      resp_address = get16(p, 8);
      resp_count   = get16(p, 10);
      resp_status  = get16(p, 12);
      check(get16(p, 0) == 16'h5746 && p[2] == 8'd1 && get16(p, 14) == 16'h0000,
            "response magic, version and reserved field");
      for (int i = 16; i + 3 < p.size(); i += 4) resp_words.push_back(get32(p, i));
    end
  endtask

  task automatic expect_answer(input bytes_t req, input logic [15:0] status, input string what);
    bit got;
    transact(req, got);
    check(got, {what, ": answered"});
    if (got) begin
      check(resp_status == status,
            $sformatf("%s: status %0d, expected %0d", what, resp_status, status));
      check(resp_session == get16(req, 4) && resp_seq == get16(req, 6)
            && resp_op == {8'd0, req[3] | 8'h80}, {what, ": header echoes the request"});
    end
  endtask

  task automatic expect_silence(input bytes_t req, input string what);
    bit got;
    transact(req, got, 30);
    check(!got, {what, ": no answer"});
  endtask

  task automatic write1(input logic [15:0] seq, input logic [15:0] address, input logic [31:0] value,
                        input logic [15:0] status = 16'd0, input string what = "write");
    logic [31:0] w[$];
    w.push_back(value);
    expect_answer(request(8'd2, 16'h0051, seq, address, 16'd1, w), status, what);
  endtask

  task automatic read_words(input logic [15:0] seq, input logic [15:0] address, input int count,
                            input string what, input logic [15:0] status = 16'd0);
    logic [31:0] none[$];
    expect_answer(request(8'd1, 16'h0051, seq, address, 16'(count), none), status, what);
    check(resp_words.size() == count, {what, ": word count"});
  endtask

  // -------------------------------------------------------------------------
  // Image stream
  // -------------------------------------------------------------------------
  function automatic logic [15:0] gate_amplitude(logic [31:0] frame, int column, int gate);
    return 16'(frame * 13 + column * 97 + gate * 4099);
  endfunction

  function automatic logic [15:0] gate_row(logic [31:0] frame, int column, int gate);
    return (gate == 3) ? 16'hFFFF : 16'(frame + column + gate * 40);
  endfunction

  task automatic send_image(input logic [31:0] frame, input logic [15:0] generation,
                            input logic [15:0] flags, input int columns, input int rows,
                            input bit with_gates = 1'b0);
    logic [17:0] words[$];
    words.push_back({2'b10, frame[31:16]});
    words.push_back({2'b10, frame[15:0]});
    words.push_back({2'b10, generation});
    words.push_back({2'b10, flags});
    for (int c = 0; c < columns; c++)
      for (int r = 0; r < rows; r++)
        words.push_back({1'b0, r == rows - 1, 16'(frame * 7 + c * 256 + r)});
    if (with_gates)
      for (int c = 0; c < columns; c++)
        for (int g = 0; g < 4; g++) begin
          words.push_back({2'b11, gate_amplitude(frame, c, g)});
          words.push_back({2'b11, gate_row(frame, c, g)});
        end
    drive_stream(words);
  endtask

  // Driven on the falling edge, where image_ready already holds its value
  // for the next rising edge
  task automatic drive_stream(input logic [17:0] words[$]);
    foreach (words[i]) begin
      @(negedge clk_img);
      image_valid = 1'b1;
      image_data  = words[i];
      while (!image_ready) @(negedge clk_img);
    end
    @(negedge clk_img);
    image_valid = 1'b0;
  endtask

  // Readout packets as the gate unit passes them on: ten header words, the
  // fields of offsets 4 to 20 and then the word count, and the data words
  localparam logic [7:0] PEAK_PACKET     = 8'd3;
  localparam logic [7:0] SNAPSHOT_PACKET = 8'd4;

  function automatic logic [15:0] readout_field(logic [15:0] block, int k);
    return 16'(block * 16'd5 + 16'(k));
  endfunction

  function automatic logic [15:0] readout_word(logic [15:0] block, int i);
    return 16'(block * 16'd131 + 16'(i * 7));
  endfunction

  task automatic send_readout(input logic [7:0] kind, input logic [31:0] number,
                              input logic [15:0] block, input int count);
    logic [17:0] words[$];
    words.push_back({2'b10, number[31:16]});
    words.push_back({2'b10, number[15:0]});
    words.push_back({2'b10, kind, 8'd3});
    words.push_back({2'b10, 16'h0000});
    for (int k = 0; k < 5; k++) words.push_back({2'b10, readout_field(block, k)});
    words.push_back({2'b10, 16'(count)});
    for (int i = 0; i < count; i++) words.push_back({2'b00, readout_word(block, i)});
    drive_stream(words);
  endtask

  task automatic check_readout(input logic [7:0] kind, input logic [31:0] number,
                               input logic [15:0] block, input int count, input string what);
    bit     got;
    bytes_t p;
    bit     fields_ok = 1'b1;
    bit     data_ok   = 1'b1;
    receive(VIEW_MAC, VIEW_IP, 16'h5747, VIEW_PORT, 200, got, p);
    check(got, {what, ": arrived"});
    if (!got) return;
    check(p.size() == 24 + 2 * count, $sformatf("%s: %0d bytes", what, p.size()));
    if (p.size() != 24 + 2 * count) return;
    for (int k = 0; k < 5; k++) if (get16(p, 12 + 2 * k) != readout_field(block, k)) fields_ok = 1'b0;
    check(get16(p, 0) == 16'h5749 && p[3] == kind && get32(p, 4) == number && get16(p, 8) == 16'd3
          && get16(p, 10) == 16'h0000 && fields_ok && get16(p, 22) == 16'd0,
          {what, ": header"});
    for (int i = 0; i < count; i++) if (get16(p, 24 + 2 * i) != readout_word(block, i)) data_ok = 1'b0;
    check(data_ok, {what, ": data"});
  endtask

  // From packet flagged_from on, SRAM_RESET must be added to the flags, and
  // an earlier packet may carry it only when every later one does
  task automatic check_image_packets(input logic [31:0] frame, input int columns, input int rows,
                                     input string what, input int flagged_from = -1);
    bit got;
    bytes_t p;
    int packets = (columns + 3) / 4;
    int first_flagged = -1;
    for (int k = 0; k < packets; k++) begin
      bit ok = 1'b1;
      bit flagged;
      receive(VIEW_MAC, VIEW_IP, 16'h5747, VIEW_PORT, 200, got, p);
      check(got, $sformatf("%s: packet %0d arrived", what, k));
      if (!got) return;
      flagged = flagged_from >= 0 && get16(p, 10) == 16'h002C;
      check(get16(p, 0) == 16'h5749 && p[2] == 8'd1 && p[3] == 8'd1 && get32(p, 4) == frame
            && get16(p, 8) == 16'd3 && (get16(p, 10) == 16'h0024 || flagged),
            $sformatf("%s: packet %0d frame header", what, k));
      if (flagged && first_flagged < 0) first_flagged = k;
      if (flagged_from >= 0)
        check(flagged || (k < flagged_from && first_flagged < 0),
              $sformatf("%s: packet %0d flags 0x%04h, SRAM_RESET from packet %0d on", what, k,
                        get16(p, 10), flagged_from));
      check(get16(p, 12) == 16'(4 * k) && get16(p, 14) == 16'd4 && get16(p, 16) == 16'(rows)
            && get16(p, 18) == 16'(k) && get16(p, 20) == 16'(packets) && get16(p, 22) == 16'd0,
            $sformatf("%s: packet %0d placement", what, k));
      check(p.size() == 24 + 2 * 4 * rows, $sformatf("%s: packet %0d length", what, k));
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < rows; r++)
          if (get16(p, 24 + 2 * (c * rows + r)) != 16'(frame * 7 + (4 * k + c) * 256 + r)) ok = 1'b0;
      check(ok, $sformatf("%s: packet %0d amplitudes", what, k));
    end
    if (flagged_from >= 0)
      $display("%s: SRAM_RESET from packet %0d, required from %0d", what, first_flagged, flagged_from);
  endtask

  // Packets of other frames, cut by a reset, are skipped
  task automatic find_image_frame(input logic [31:0] frame, input int columns, input int rows,
                                  input string what);
    bit     got;
    bytes_t p;
    int     found   = 0;
    int     skipped = 0;
    bit     ok      = 1'b1;
    while (found < (columns + 3) / 4 && skipped < 64) begin
      receive(VIEW_MAC, VIEW_IP, 16'h5747, VIEW_PORT, 400, got, p);
      if (!got) break;
      if (get32(p, 4) != frame) begin
        skipped++;
        continue;
      end
      if (get16(p, 18) != 16'(found) || p.size() != 24 + 2 * 4 * rows) ok = 1'b0;
      for (int c = 0; c < 4 && ok; c++)
        for (int r = 0; r < rows; r++)
          if (get16(p, 24 + 2 * (c * rows + r)) != 16'(frame * 7 + (4 * found + c) * 256 + r)) ok = 1'b0;
      found++;
    end
    check(found == (columns + 3) / 4 && ok,
          $sformatf("%s: %0d whole packets, %0d of other frames skipped", what, found, skipped));
  endtask

  task automatic check_gate_packets(input logic [31:0] frame, input int columns, input string what,
                                    input bit damaged = 1'b0);
    bit     got;
    bytes_t p;
    int     packets = (columns + 31) / 32;
    for (int k = 0; k < packets; k++) begin
      int width = (columns - 32 * k < 32) ? columns - 32 * k : 32;
      bit ok    = 1'b1;
      receive(VIEW_MAC, VIEW_IP, 16'h5747, VIEW_PORT, 200, got, p);
      check(got, $sformatf("%s: gate packet %0d arrived", what, k));
      if (!got) return;
      check(get16(p, 0) == 16'h5749 && p[2] == 8'd1 && p[3] == 8'd2 && get32(p, 4) == frame
            && get16(p, 8) == 16'd3 && get16(p, 10) == (damaged ? 16'h002C : 16'h0024),
            $sformatf("%s: gate packet %0d frame header", what, k));
      check(get16(p, 12) == 16'(32 * k) && get16(p, 14) == 16'(width) && get16(p, 16) == 16'd4
            && get16(p, 18) == 16'(k) && get16(p, 20) == 16'(packets) && get16(p, 22) == 16'd0,
            $sformatf("%s: gate packet %0d placement", what, k));
      check(p.size() == 24 + 16 * width, $sformatf("%s: gate packet %0d length", what, k));
      for (int c = 0; c < width && p.size() == 24 + 16 * width; c++)
        for (int g = 0; g < 4; g++)
          if (get16(p, 24 + 16 * c + 4 * g) != gate_amplitude(frame, 32 * k + c, g)
              || get16(p, 26 + 16 * c + 4 * g) != gate_row(frame, 32 * k + c, g)) ok = 1'b0;
      check(ok, $sformatf("%s: gate packet %0d results", what, k));
    end
  endtask

  // -------------------------------------------------------------------------
  // ARP and ICMP
  // -------------------------------------------------------------------------
  function automatic bytes_t arp_frame(logic [47:0] dst_mac, logic [15:0] operation,
                                       logic [31:0] target_ip);
    bytes_t f;
    for (int i = 5; i >= 0; i--) f.push_back(dst_mac[8*i +: 8]);
    for (int i = 5; i >= 0; i--) f.push_back(HOST_MAC[8*i +: 8]);
    put16(f, 16'h0806);
    put16(f, 16'h0001);
    put16(f, 16'h0800);
    f.push_back(8'd6);
    f.push_back(8'd4);
    put16(f, operation);
    for (int i = 5; i >= 0; i--) f.push_back(HOST_MAC[8*i +: 8]);
    put32(f, HOST_IP);
    for (int i = 0; i < 6; i++) f.push_back(8'h00);
    put32(f, target_ip);
    return f;
  endfunction

  function automatic bytes_t echo_frame(logic [31:0] dst_ip, logic [7:0] kind, logic [15:0] ident,
                                        logic [15:0] seq, bytes_t data, bit bad_icmp_sum = 1'b0,
                                        bit bad_ip_sum = 1'b0);
    bytes_t f;
    bytes_t message;
    logic [15:0] sum;
    message.push_back(kind);
    message.push_back(8'h00);
    put16(message, 16'h0000);
    put16(message, ident);
    put16(message, seq);
    foreach (data[i]) message.push_back(data[i]);
    if (message.size() % 2 == 1) begin
      message.push_back(8'h00);
      sum = ip_checksum(message, 0, message.size());
      void'(message.pop_back());
    end else begin
      sum = ip_checksum(message, 0, message.size());
    end
    if (bad_icmp_sum) sum = sum ^ 16'h0100;
    message[2] = sum[15:8];
    message[3] = sum[7:0];

    for (int i = 5; i >= 0; i--) f.push_back(DEVICE_MAC[8*i +: 8]);
    for (int i = 5; i >= 0; i--) f.push_back(HOST_MAC[8*i +: 8]);
    put16(f, 16'h0800);
    f.push_back(8'h45);
    f.push_back(8'h00);
    put16(f, 16'(20 + message.size()));
    put16(f, 16'h4321);
    put16(f, 16'h0000);
    f.push_back(8'd128);
    f.push_back(8'd1);
    put16(f, 16'h0000);
    put32(f, HOST_IP);
    put32(f, dst_ip);
    sum = ip_checksum(f, 14, 20);
    if (bad_ip_sum) sum = sum ^ 16'h0001;
    f[24] = sum[15:8];
    f[25] = sum[7:0];
    foreach (message[i]) f.push_back(message[i]);
    return f;
  endfunction

  // Ones' complement sum of a byte range, an odd last byte padded with zero
  function automatic logic [15:0] range_sum(bytes_t data, int first, int count);
    logic [31:0] sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {data[first+i], (i + 1 < count) ? data[first+i+1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  task automatic next_frame(input int timeout_us, output bit got, output bytes_t f);
    int waited = 0;
    got = 1'b0;
    while (from_device.size() == 0 && waited < timeout_us * 125) begin
      @(posedge clk_eth);
      waited++;
    end
    if (from_device.size() == 0) return;
    f   = from_device.pop_front();
    got = 1'b1;
  endtask

  task automatic expect_arp_reply(input bytes_t request_frame, input string what,
                                  input logic [31:0] device_ip = DEVICE_IP);
    bit     got;
    bytes_t f;
    bytes_t want;
    to_device.push_back(request_frame);
    next_frame(30, got, f);
    check(got, {what, ": answered"});
    if (!got) return;
    for (int i = 5; i >= 0; i--) want.push_back(HOST_MAC[8*i +: 8]);
    for (int i = 5; i >= 0; i--) want.push_back(DEVICE_MAC[8*i +: 8]);
    put16(want, 16'h0806);
    put16(want, 16'h0001);
    put16(want, 16'h0800);
    want.push_back(8'd6);
    want.push_back(8'd4);
    put16(want, 16'h0002);
    for (int i = 5; i >= 0; i--) want.push_back(DEVICE_MAC[8*i +: 8]);
    put32(want, device_ip);
    for (int i = 5; i >= 0; i--) want.push_back(HOST_MAC[8*i +: 8]);
    put32(want, HOST_IP);
    while (want.size() < 60) want.push_back(8'h00);
    check(f == want, {what, ": reply bytes"});
    if (f != want)
      foreach (f[i]) if (i < want.size() && f[i] != want[i])
        $display("  byte %0d: 0x%02h, 0x%02h expected", i, f[i], want[i]);
  endtask

  task automatic expect_no_reply(input bytes_t request_frame, input string what,
                                 input bit corrupt = 1'b0);
    bit     got;
    bytes_t f;
    corrupt_next = corrupt;
    to_device.push_back(request_frame);
    next_frame(30, got, f);
    check(!got, {what, ": no answer"});
  endtask

  // The reply is the request with addresses swapped and type 0, and only
  // the ICMP checksum differs
  function automatic void check_echo_reply(bytes_t request_frame, bytes_t f, string what);
    int     length = 14 + int'(get16(request_frame, 16));
    bytes_t want;
    bit     same = 1'b1;
    for (int i = 6; i < 12; i++) want.push_back(request_frame[i]);
    for (int i = 0; i < 6; i++) want.push_back(request_frame[i]);
    for (int i = 12; i < 26; i++) want.push_back(request_frame[i]);
    for (int i = 30; i < 34; i++) want.push_back(request_frame[i]);
    for (int i = 26; i < 30; i++) want.push_back(request_frame[i]);
    want.push_back(8'h00);
    for (int i = 35; i < length; i++) want.push_back(request_frame[i]);
    check(f.size() >= length && f.size() == (length < 60 ? 60 : length),
          $sformatf("%s: reply of %0d bytes", what, f.size()));
    if (f.size() < length) return;
    for (int i = 0; i < length; i++)
      if (i != 36 && i != 37 && f[i] != want[i]) begin
        if (same) $display("  byte %0d: 0x%02h, 0x%02h expected", i, f[i], want[i]);
        same = 1'b0;
      end
    check(same, {what, ": addresses swapped, identifier, sequence and data echoed"});
    check(ip_checksum(f, 14, 20) == 16'h0000, {what, ": IPv4 header checksum"});
    check(range_sum(f, 34, length - 34) == 16'hFFFF, {what, ": ICMP checksum"});
  endfunction

  task automatic expect_echo(input bytes_t request_frame, input string what);
    bit     got;
    bytes_t f;
    to_device.push_back(request_frame);
    next_frame(40, got, f);
    check(got, {what, ": answered"});
    if (got) check_echo_reply(request_frame, f, what);
  endtask

  function automatic bytes_t pattern(int count, int seed);
    bytes_t data;
    for (int i = 0; i < count; i++) data.push_back(8'((i * 37 + seed) ^ (i >> 3)));
    return data;
  endfunction

  // Frames queued here are sent by their own process while the sequence
  // checks the packets
  typedef struct {
    logic [31:0] frame;
    int          columns;
    int          rows;
    bit          with_gates;
  } image_job_t;

  image_job_t image_jobs[$];

  initial begin
    forever begin
      image_job_t job;
      wait (image_jobs.size() > 0);
      job = image_jobs[0];
      send_image(job.frame, 16'd3, 16'h0024, job.columns, job.rows, job.with_gates);
      void'(image_jobs.pop_front());
    end
  end

  task automatic queue_image(input logic [31:0] frame, input int columns, input int rows,
                             input bit with_gates);
    image_job_t job;
    job.frame      = frame;
    job.columns    = columns;
    job.rows       = rows;
    job.with_gates = with_gates;
    image_jobs.push_back(job);
  endtask

  task automatic gate_frames();
    queue_image(32'd85, 16, 160, 1'b1);
    check_image_packets(32'd85, 16, 160, "frame 85 with gates");
    check_gate_packets(32'd85, 16, "frame 85");
    frame_columns = 8'd48;
    frame_rows    = 8'd8;
    queue_image(32'd86, 48, 8, 1'b1);
    check_image_packets(32'd86, 48, 8, "frame 86 with gates");
    check_gate_packets(32'd86, 48, "frame 86");
  endtask

  task automatic frame_without_gates();
    queue_image(32'd87, 48, 8, 1'b0);
    queue_image(32'd88, 48, 8, 1'b1);
    check_image_packets(32'd87, 48, 8, "frame 87 without gates");
    check_image_packets(32'd88, 48, 8, "frame 88 after it");
    check_gate_packets(32'd88, 48, "frame 88");
  endtask

  // Damage marks from the envelope, each sent as a stream word is taken
  int mark_after_words = -1;

  always @(posedge clk_img) begin
    damage_mark <= 1'b0;
    if (image_valid && image_ready && mark_after_words >= 0) begin
      if (mark_after_words == 0) damage_mark <= 1'b1;
      mark_after_words--;
    end
  end

  // The mark of frame 90 comes with the last word of packet 5, without the
  // lead of the envelope's pipeline, and packet 5 and every later one must
  // still carry SRAM_RESET. The mark of frame 93 comes during frame 92,
  // ahead of its frame. A readout packet numbered 93 and the frames after
  // each marked one stay clean.
  task automatic damaged_frames();
    frame_columns = 8'd48;
    frame_rows    = 8'd160;
    damage_frame     = 32'd90;
    mark_after_words = 4 + 24 * 160 - 1;
    queue_image(32'd90, 48, 160, 1'b1);
    check_image_packets(32'd90, 48, 160, "frame 90 marked with packet 5", 5);
    check_gate_packets(32'd90, 48, "frame 90 marked with packet 5", 1'b1);
    queue_image(32'd91, 48, 160, 1'b1);
    check_image_packets(32'd91, 48, 160, "frame 91 after it");
    check_gate_packets(32'd91, 48, "frame 91 after it");

    frame_rows       = 8'd8;
    damage_frame     = 32'd93;
    mark_after_words = 40;
    queue_image(32'd92, 48, 8, 1'b1);
    queue_image(32'd93, 48, 8, 1'b1);
    check_image_packets(32'd92, 48, 8, "frame 92 during the mark of 93");
    check_gate_packets(32'd92, 48, "frame 92 during the mark of 93");
    check_image_packets(32'd93, 48, 8, "frame 93 marked ahead", 0);
    check_gate_packets(32'd93, 48, "frame 93 marked ahead", 1'b1);
    fork
      send_readout(PEAK_PACKET, 32'd93, 16'd5, 32);
      check_readout(PEAK_PACKET, 32'd93, 16'd5, 32, "peak-hold packet numbered like frame 93");
    join
    queue_image(32'd94, 48, 8, 1'b1);
    check_image_packets(32'd94, 48, 8, "frame 94 after it");
    check_gate_packets(32'd94, 48, "frame 94 after it");

    // With the link idle, the mark comes with the last word of packet 0
    damage_frame     = 32'd95;
    mark_after_words = 4 + 4 * 8 - 1;
    queue_image(32'd95, 48, 8, 1'b1);
    check_image_packets(32'd95, 48, 8, "frame 95 marked with packet 0 on an idle link", 0);
    check_gate_packets(32'd95, 48, "frame 95 marked with packet 0 on an idle link", 1'b1);

    // Frame numbers start again with every run, so a later frame 95 is clean
    queue_image(32'd95, 48, 8, 1'b1);
    check_image_packets(32'd95, 48, 8, "frame 95 of a later run");
    check_gate_packets(32'd95, 48, "frame 95 of a later run");
  endtask

  // An ARP request and a ping arrive during a run of image packets. The echo
  // reply is ready before the ARP reply has left, so both replies go out
  // back to back, ahead of the image packet that also waits by then.
  task automatic replies_during_images();
    bytes_t ping;
    bytes_t f;
    bit     got;
    int     order[$];
    int     arp_at = -1;
    int     echo_at = -1;
    ping = echo_frame(DEVICE_IP, 8'd8, 16'h5555, 16'd9, pattern(64, 11));
    queue_image(32'd89, 48, 160, 1'b1);
    while (from_device.size() == 0) @(posedge clk_eth);
    to_device.push_back(arp_frame(48'hFFFF_FFFF_FFFF, 16'd1, DEVICE_IP));
    to_device.push_back(ping);
    for (int n = 0; n < 16; n++) begin
      next_frame(200, got, f);
      if (!got) break;
      if (get16(f, 12) == 16'h0806) begin
        arp_at = n;
      end else if (f[23] == 8'd1) begin
        echo_at = n;
        check_echo_reply(ping, f, "ping during image packets");
      end
    end
    while (image_jobs.size() > 0) @(posedge clk_eth);
    check(arp_at >= 0 && echo_at == arp_at + 1 && echo_at <= 6,
          $sformatf("ARP reply sent as frame %0d and echo reply as frame %0d of 16", arp_at, echo_at));
  endtask

  // An eth reset cuts a long echo reply on the wire, and a ping sent as the
  // reset ends is answered
  task automatic echo_across_eth_reset();
    bytes_t long_ping;
    bytes_t short_ping;
    bytes_t f;
    bit     got;
    int     waited = 0;
    long_ping  = echo_frame(DEVICE_IP, 8'd8, 16'h7777, 16'd20, pattern(1472, 12));
    short_ping = echo_frame(DEVICE_IP, 8'd8, 16'h7777, 16'd21, pattern(20, 13));
    aborted_frames = 0;
    cut_frames     = 0;
    to_device.push_back(long_ping);
    while (tx_line.size() < 400 && waited < 40_000) begin
      @(posedge clk_eth);
      waited++;
    end
    host_eth_reset = 1'b1;
    repeat (8) @(posedge clk_eth);
    host_eth_reset = 1'b0;
    to_device.push_back(short_ping);
    next_frame(60, got, f);
    check(got, "ping as an eth reset ends: answered");
    if (got) check_echo_reply(short_ping, f, "ping as an eth reset ends");
    check(aborted_frames + cut_frames == 1 && from_device.size() == 0,
          $sformatf("%0d reply cut by the eth reset", aborted_frames + cut_frames));
    aborted_frames = 0;
    cut_frames     = 0;
  endtask

  // eth_rxc cuts. A cut longer than 2 us resets the receive domain, and the
  // frame it cuts is counted in RX_ERRORS once, as is one cut by a shorter
  // stop, which ends with a bad FCS. A cut between frames counts nothing.
  task automatic rx_clock_cuts(input logic [15:0] seq);
    logic [31:0] none[$];
    logic [31:0] errors;
    read_words(seq, REG_RX_ERRORS, 1, "read RX_ERRORS before the cuts");
    errors = resp_words[0];

    cut_ps   = 3_000_000;
    cut_idle = 1'b1;
    wait (!cut_idle);
    repeat (100) @(posedge clk_eth);
    read_words(seq + 16'd1, REG_RX_ERRORS, 1, "read after a 3 us cut between frames");
    check(resp_words[0] == errors, $sformatf("cut between frames not counted (%0d)", resp_words[0] - errors));

    cut_after = 30;
    expect_silence(request(8'd1, 16'h0051, seq + 16'd2, REG_RX_ERRORS, 16'd1, none),
                   "request cut by a 3 us eth_rxc stop");
    read_words(seq + 16'd2, REG_RX_ERRORS, 1, "retry after the 3 us cut");
    check(resp_words[0] == errors + 32'd1,
          $sformatf("frame cut by a receive reset counted once in RX_ERRORS (%0d)", resp_words[0] - errors));

    cut_ps    = 1_000_000;
    cut_after = 30;
    expect_silence(request(8'd1, 16'h0051, seq + 16'd3, REG_RX_ERRORS, 16'd1, none),
                   "request cut by a 1 us eth_rxc stop");
    read_words(seq + 16'd3, REG_RX_ERRORS, 1, "retry after the 1 us cut");
    check(resp_words[0] == errors + 32'd2,
          $sformatf("frame cut without a receive reset counted once in RX_ERRORS (%0d)",
                    resp_words[0] - errors - 32'd1));
  endtask

  // A copy of one request goes to each address, the new one first, and the
  // answer must come from answering_ip alone
  task automatic retry_at_both(input bytes_t req, input logic [31:0] old_ip,
                               input logic [31:0] new_ip, input logic [31:0] answering_ip,
                               input string what);
    bit     got;
    bytes_t p;
    bytes_t extra;
    to_device.push_back(udp_frame(DEVICE_MAC, new_ip, 16'h5746, req));
    to_device.push_back(udp_frame(DEVICE_MAC, old_ip, 16'h5746, req));
    device_ip_now = answering_ip;
    receive(HOST_MAC, HOST_IP, 16'h5746, HOST_PORT, 40, got, p);
    resp_payload = p;
    check(got, {what, ": answered"});
    if (got)
      check(get16(p, 12) == 16'd0 && get16(p, 4) == get16(req, 4) && get16(p, 6) == get16(req, 6),
            $sformatf("%s: status %0d from 0x%08h", what, get16(p, 12), resp_source_ip));
    next_frame(30, got, extra);
    check(!got, {what, ": one answer"});
  endtask

  // A write of IP is answered from the address it was sent to, and the new
  // address applies once that response has left. Its response is taken as
  // lost, and the retry is answered only at the new address, from the
  // stored response. A write back whose request is lost is then retried at
  // both addresses, and executes once.
  task automatic ip_write(input logic [15:0] seq);
    logic [31:0] value[$];
    bytes_t      move;
    bytes_t      move_back;
    bytes_t      first;
    int          executed;

    value.push_back(MOVED_IP);
    move = request(8'd2, 16'h0051, seq, REG_IP, 16'd1, value);
    expect_answer(move, 16'd0, "write IP");
    check(resp_source_ip == DEVICE_IP,
          $sformatf("IP write answered from 0x%08h, the address it was sent to", resp_source_ip));
    first    = resp_payload;
    executed = executions;
    expect_silence(move, "retry of the IP write at the old address");
    device_ip_now = MOVED_IP;
    expect_answer(move, 16'd0, "retry of the IP write at the new address");
    check(resp_payload == first && resp_source_ip == MOVED_IP && executions == executed,
          $sformatf("retry answered from 0x%08h with the stored bytes, %0d executed",
                    resp_source_ip, executions - executed));
    expect_arp_reply(arp_frame(48'hFFFF_FFFF_FFFF, 16'd1, MOVED_IP), "ARP request for the new IP",
                     MOVED_IP);
    expect_no_reply(arp_frame(48'hFFFF_FFFF_FFFF, 16'd1, DEVICE_IP), "ARP request for the old IP");
    read_words(seq + 16'd1, REG_IP, 1, "read IP at the new address");
    check(resp_words[0] == MOVED_IP && resp_source_ip == MOVED_IP,
          $sformatf("IP reads 0x%08h from 0x%08h", resp_words[0], resp_source_ip));

    value.delete();
    value.push_back(DEVICE_IP);
    move_back = request(8'd2, 16'h0051, seq + 16'd2, REG_IP, 16'd1, value);
    executed  = executions;
    retry_at_both(move_back, MOVED_IP, DEVICE_IP, MOVED_IP,
                  "retry of a lost IP write back at both addresses");
    first = resp_payload;
    check(executions == executed + 1,
          $sformatf("lost write back executed %0d times", executions - executed));
    retry_at_both(move_back, MOVED_IP, DEVICE_IP, DEVICE_IP,
                  "second retry of the IP write back at both addresses");
    check(resp_payload == first && executions == executed + 1,
          $sformatf("second retry answered with the stored bytes, %0d executed in all",
                    executions - executed));
    device_ip_now = DEVICE_IP;
    read_words(seq + 16'd3, REG_IP, 1, "read IP at the build default");
    check(resp_words[0] == DEVICE_IP, "IP back at the build default");
  endtask

  // A register response and an ARP reply, each asked for so that it is ready
  // as the frame ahead of it ends, keep the link busy. The image packets then
  // wait past the drop time and are dropped and counted, all but the two
  // that the packet buffer holds. Both requests are timed from the end of
  // each register response. The next response is due after the ARP reply,
  // so the request after it must reach the device just as that response
  // ends. Without a request in flight one is sent at once.
  localparam int STARVE_ARP_BYTES     = 100;
  localparam int STARVE_REQUEST_BYTES = 395;
  localparam int STARVE_FLIGHT_BYTES  = 400;

  // With stale set, the region of frame 95 is needed again, so its packets
  // that wait for the link are dropped at once.
  task automatic starve_images(input logic [15:0] seq, input longint duration_ps,
                               input bit stale = 1'b0);
    logic [31:0] none[$];
    bytes_t      long_read;
    bytes_t      f;
    logic [31:0] sent_before;
    logic [31:0] dropped_before;
    int          requests  = 0;
    int          responses = 0;
    int          packets   = 0;
    int          early     = 0;
    int          drops     = 0;
    longint      last_drop = 0;
    longint      start;
    longint      stop;
    longint      arp_due     = -1;
    longint      request_due = -1;
    longint      request_at  = -1;

    read_words(seq, REG_TX_PACKETS, 2, "counters before the starved frame");
    sent_before    = resp_words[0];
    dropped_before = resp_words[1];
    long_read = request(8'd1, 16'h0051, seq + 16'd1, REG_CURVE, 16'd64, none);
    read_words(seq + 16'd1, REG_CURVE, 64, "read of 64 words to repeat");

    frame_columns = 8'd16;
    frame_rows    = 8'd160;
    start = $time;
    stop = $time + duration_ps;
    arp_due     = $time;
    request_due = $time;
    region_stale = {stale, 1'b0};
    queue_image(32'd95, 16, 160, 1'b1);
    while ($time < stop + 400 * US || image_jobs.size() > 0) begin
      @(posedge clk_eth);
      if (dut.u_core.image_dropped) begin
        drops++;
        last_drop = $time;
      end
      if (arp_due >= 0 && $time >= arp_due) begin
        to_device.push_back(arp_frame(48'hFFFF_FFFF_FFFF, 16'd1, DEVICE_IP));
        arp_due = -1;
      end
      if (request_due >= 0 && $time >= request_due) begin
        to_device.push_back(udp_frame(DEVICE_MAC, DEVICE_IP, 16'h5746, long_read));
        request_due = -1;
        request_at  = $time;
        requests++;
      end
      while (from_device.size() > 0) begin
        f = from_device.pop_front();
        if (get16(f, 12) == 16'h0800 && get16(f, 34) == 16'h5746) begin
          responses++;
          if ($time < stop) begin
            arp_due = $time + STARVE_ARP_BYTES * 8000;
            if (request_at < 0 || $time - request_at >= STARVE_FLIGHT_BYTES * 8000) begin
              to_device.push_back(udp_frame(DEVICE_MAC, DEVICE_IP, 16'h5746, long_read));
              requests++;
            end
            request_due = $time + STARVE_REQUEST_BYTES * 8000;
          end
        end else if (get16(f, 12) == 16'h0800 && get16(f, 34) == 16'h5747
                     && get32(f, 46) == 32'd95) begin
          packets++;
          if ($time < stop) early++;
          $display("[%0t] starved frame packet %0d", $time, get16(f, 60));
        end
      end
    end

    region_stale = 2'b00;
    read_words(seq + 16'd2, REG_TX_PACKETS, 2, "counters after the starved frame");
    if (stale)
      check(drops >= 2 && last_drop - start < 2 * 4000 * 8000,
            $sformatf("%0d packets of the stale frame dropped, the last %0d ns after the frame",
                      drops, (last_drop - start) / 1000));
    check(responses >= requests - 2 && responses > 20,
          $sformatf("%0d register responses to %0d requests kept the link busy", responses, requests));
    check(resp_words[1] - dropped_before >= 32'd2 &&
          32'(packets) + resp_words[1] - dropped_before == 32'd5 &&
          resp_words[0] - sent_before == 32'(packets),
          $sformatf("%0d packets of the starved frame sent (%0d while starved), %0d dropped and counted",
                    packets, early, resp_words[1] - dropped_before));
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    bit          got;
    logic [31:0] none[$];
    logic [31:0] words[$];
    bytes_t      stored;
    bytes_t      odd_request;
    int          count_before;
    logic [31:0] rx_errors_before;
    logic [31:0] packets_before_gates;
    logic [31:0] sent_before;
    logic [31:0] dropped_before;

    repeat (20) @(posedge clk_eth);
    rst_power_up = 1'b0;

    // Hold-off after power-up
    repeat (100) @(posedge clk_eth);
    expect_silence(request(8'd1, 16'h0051, 16'd0, REG_ID, 16'd1, none), "request during hold-off");
    repeat (HOLDOFF) @(posedge clk_eth);
    check(eth_rstn, "PHY reset released");

    // Session opening read
    read_words(16'd0, REG_ID, 1, "opening read of ID");
    check(resp_words.size() > 0 && resp_words[0] == ID_VALUE, "ID value");

    // Shadow write and read-back
    write1(16'd1, REG_VELOCITY, 32'd6000, 16'd0, "write VELOCITY");
    read_words(16'd2, REG_VELOCITY, 1, "read VELOCITY");
    check(resp_words.size() > 0 && resp_words[0] == 32'd6000, "VELOCITY reads back 6000");

    // Multi-word read of defaults
    read_words(16'd3, REG_ELEM_X, 4, "read ELEM_X[0..3]");
    check(resp_words.size() == 4 && resp_words[0] == 32'h00FF_CF90 && resp_words[3] == 32'h00FF_D8F0,
          "ELEM_X defaults");

    // Duplicate returns the stored response without an access
    write1(16'd4, REG_FRAMES, 32'd5, 16'd0, "write FRAMES 5");
    stored = resp_payload;
    count_before = accesses;
    words.delete();
    words.push_back(32'd5);
    expect_answer(request(8'd2, 16'h0051, 16'd4, REG_FRAMES, 16'd1, words), 16'd0, "duplicate of sequence 4");
    check(resp_payload == stored, "duplicate answered with the stored bytes");
    repeat (50) @(posedge clk_img);
    check(accesses == count_before, "duplicate made no register access");
    write1(16'd5, REG_FRAMES, 32'd7, 16'd0, "write FRAMES 7");
    check(frames_to_run == 32'd7, "FRAMES is 7");
    words.delete();
    words.push_back(32'd5);
    expect_answer(request(8'd2, 16'h0051, 16'd4, REG_FRAMES, 16'd1, words), 16'd5,
                  "stale sequence 4 after 5");
    check(frames_to_run == 32'd7, "stale request did not execute");

    // Out-of-order and sequence 0 writes
    expect_answer(request(8'd1, 16'h0051, 16'd9, REG_ID, 16'd1, none), 16'd5, "sequence that skips ahead");
    words.delete();
    words.push_back(32'd1);
    expect_answer(request(8'd2, 16'h0077, 16'd0, REG_CONTROL, 16'd1, words), 16'd5, "write at sequence 0");
    check(control_run == 1'b0, "sequence 0 write did not execute");

    // Malformed requests leave the stored state alone
    expect_answer(request(8'd1, 16'h0051, 16'd6, REG_ID, 16'd1, none, 8'd2), 16'd4, "version 2");
    expect_answer(request(8'd1, 16'h0051, 16'd6, REG_ID, 16'd0, none), 16'd4, "count 0");
    expect_answer(request(8'd2, 16'h0051, 16'd6, REG_ID, 16'd2, words), 16'd4, "write with one word for two");
    expect_answer(request(8'd3, 16'h0051, 16'd6, REG_ID, 16'd1, none), 16'd4, "op 3");
    odd_request = request(8'd1, 16'h0051, 16'd6, REG_ID, 16'd1, none);
    odd_request.push_back(8'hA5);
    expect_answer(odd_request, 16'd4, "read of 17 bytes, an odd UDP length");
    expect_silence(first_bytes(request(8'd1, 16'h0051, 16'd6, REG_ID, 16'd1, none), 14),
                   "datagram shorter than 16 bytes");
    read_words(16'd6, REG_FRAME, 1, "read FRAME after malformed requests");
    check(resp_words.size() > 0 && resp_words[0] == 32'd1234, "FRAME value");

    // Statuses from the bank
    read_words(16'd7, 16'h0123, 1, "read of an unmapped address", 16'd1);
    write1(16'd8, REG_FRAME, 32'd1, 16'd1, "write of read-only FRAME");
    read_words(16'd9, REG_ADC_TAPS + 16'd9, 1, "read ADC_TAPS[9]");
    check(resp_words.size() > 0 && resp_words[0] == 32'd12, "ADC_TAPS[9] value");

    // Multi-word access stops at the first failing word
    read_words(16'd10, REG_LAST_FLAGS, 4, "read across a hole", 16'd1);
    check(resp_address == 16'h000B && resp_words.size() == 4
          && resp_words[0] == 32'h4 && resp_words[3] == 32'd0, "status and address of the failing word");

    // Bad frames
    rx_errors_before = dut.u_core.u_reg_protocol.rx_errors;
    corrupt_next = 1'b1;
    expect_silence(request(8'd1, 16'h0051, 16'd11, REG_ID, 16'd1, none), "frame with a bad FCS");
    check(dut.u_core.u_reg_protocol.rx_errors == rx_errors_before + 1, "RX_ERRORS counts the bad frame");
    udp_sum_next = UDP_SUM_BAD;
    expect_silence(request(8'd1, 16'h0051, 16'd11, REG_ID, 16'd1, none), "request with a bad UDP checksum");
    check(dut.u_core.u_reg_protocol.rx_errors == rx_errors_before + 2,
          "RX_ERRORS counts the bad UDP checksum");
    to_device.push_back(udp_frame(DEVICE_MAC, 32'hC0A8_0A09, 16'h5746,
                                  request(8'd1, 16'h0051, 16'd11, REG_ID, 16'd1, none)));
    to_device.push_back(udp_frame(48'h02_00_00_00_00_99, DEVICE_IP, 16'h5746,
                                  request(8'd1, 16'h0051, 16'd11, REG_ID, 16'd1, none)));
    expect_silence(first_bytes(request(8'd1, 16'h0051, 16'd11, REG_ID, 16'd1, none), 2),
                   "frames for another host");
    udp_sum_next = UDP_SUM_NONE;
    read_words(16'd11, REG_ID, 1, "read without a UDP checksum after foreign frames");

    // img in reset
    rst_img_request = 1'b1;
    repeat (10) @(posedge clk_img);
    read_words(16'd12, REG_ID, 1, "read while img is in reset", 16'd3);
    rst_img_request = 1'b0;
    @(negedge rst_img);
    read_words(16'd13, REG_VELOCITY, 1, "read at once after img reset, bank initializing", 16'd3);
    repeat (600) @(posedge clk_img);
    read_words(16'd14, REG_VELOCITY, 1, "read after img reset");
    check(resp_status == 16'd0 && resp_words[0] == 32'd5900, "img reset restores VELOCITY default");

    // Commit
    write1(16'd15, REG_VELOCITY, 32'd6100, 16'd0, "write VELOCITY count_before commit");
    write1(16'd16, REG_COMMIT, 32'd50, 16'd0, "commit for frame 50");
    write1(16'd17, REG_COMMIT, 32'd51, 16'd2, "second commit while busy");
    repeat (2000) @(posedge clk_img);
    check(begins == 1 && applies == 1 && aborts == 0, "commit applied once");
    check(commit_words == 301, $sformatf("commit streamed %0d settings", commit_words));
    check(last_velocity_streamed == 32'd6100, "commit carried the new VELOCITY");
    read_words(16'd18, REG_COMMIT_STATUS, 1, "read COMMIT_STATUS");
    check(resp_words[0] == 32'h0001_0100, $sformatf("COMMIT_STATUS 0x%08h", resp_words[0]));
    geometry_status = COMMIT_ROW_STEP;
    write1(16'd19, REG_COMMIT, 32'd60, 16'd0, "commit with a bad geometry");
    repeat (1500) @(posedge clk_img);
    read_words(16'd20, REG_COMMIT_STATUS, 1, "read COMMIT_STATUS after refusal");
    check(aborts == 1 && resp_words[0] == 32'h0001_0105, $sformatf("COMMIT_STATUS 0x%08h", resp_words[0]));
    geometry_status = COMMIT_OK;

    // Image packets
    write1(16'd21, REG_DEST_MAC_HI, {16'd0, VIEW_MAC[47:32]});
    write1(16'd22, REG_DEST_MAC_LO, VIEW_MAC[31:0]);
    write1(16'd23, REG_DEST_PORT, {16'd0, VIEW_PORT});
    write1(16'd24, REG_DEST_IP, VIEW_IP);
    fork
      send_image(32'd77, 16'd3, 16'h0024, 16, 8);
      check_image_packets(32'd77, 16, 8, "frame 77");
    join
    frame_rows = 8'd160;
    fork
      send_image(32'd78, 16'd3, 16'h0024, 16, 160);
      check_image_packets(32'd78, 16, 160, "frame 78");
    join
    read_words(16'd25, REG_TX_PACKETS, 2, "read TX_PACKETS and TX_DROPPED");
    check(resp_words[0] == 32'd8 && resp_words[1] == 32'd0, "eight packets sent, none dropped");

    // img reset in the middle of a frame, and the next frame whole
    fork
      begin
        send_image(32'd79, 16'd3, 16'h0024, 16, 160);
        send_image(32'd80, 16'd3, 16'h0024, 16, 160);
      end
      begin
        repeat (1500) @(posedge clk_img);
        rst_img_request = 1'b1;
        repeat (8) @(posedge clk_img);
        rst_img_request = 1'b0;
      end
      find_image_frame(32'd80, 16, 160, "frame 80 after an img reset in frame 79");
    join
    check(aborted_frames <= 1, $sformatf("%0d frame cut by the img reset", aborted_frames));
    aborted_frames = 0;
    repeat (600) @(posedge clk_img);

    // eth reset acts after the response, and its retry does not reset again
    words.delete();
    words.push_back(32'h0000_0004);
    count_before = reset_requests;
    expect_answer(request(8'd2, 16'h0051, 16'd26, REG_RESET, 16'd1, words), 16'd0, "eth reset request");
    stored = resp_payload;
    repeat (100) @(posedge clk_eth);
    check(reset_requests == count_before + 1 && frames_at_reset == tx_frames,
          "eth reset after its response left");
    expect_answer(request(8'd2, 16'h0051, 16'd26, REG_RESET, 16'd1, words), 16'd0, "retry of eth reset");
    check(resp_payload == stored, "retry answered with the stored bytes");
    repeat (100) @(posedge clk_eth);
    check(reset_requests == count_before + 1, "retry did not reset eth again");
    read_words(16'd27, REG_DEST_IP, 1, "read after eth reset");
    check(resp_words[0] == VIEW_IP, "eth reset kept DEST_IP");

    // eth reset in the middle of a frame does not stall img
    fork
      begin
        send_image(32'd81, 16'd3, 16'h0024, 16, 160);
        send_image(32'd82, 16'd3, 16'h0024, 16, 160);
      end
      begin
        repeat (1500) @(posedge clk_eth);
        host_eth_reset = 1'b1;
        repeat (8) @(posedge clk_eth);
        host_eth_reset = 1'b0;
      end
      find_image_frame(32'd82, 16, 160, "frame 82 after an eth reset in frame 81");
    join
    check(aborted_frames + cut_frames <= 1,
          $sformatf("%0d frame cut by the eth reset", aborted_frames + cut_frames));
    aborted_frames = 0;
    cut_frames     = 0;
    read_words(16'd28, REG_ID, 1, "read after the eth reset in mid-traffic");

    // Without a destination every data packet is discarded and counted in
    // neither TX_PACKETS nor TX_DROPPED
    read_words(16'd29, REG_TX_PACKETS, 2, "counters before the destination is cleared");
    sent_before    = resp_words[0];
    dropped_before = resp_words[1];
    write1(16'd30, REG_DEST_IP, 32'd0);
    send_image(32'd83, 16'd3, 16'h0024, 16, 160, 1'b1);
    send_readout(PEAK_PACKET, 32'h0002_0001, 16'd2, 640);
    send_readout(SNAPSHOT_PACKET, 32'd83, 16'd1027, 512);
    repeat (3000) @(posedge clk_eth);
    check(from_device.size() == 0, "no image, gate, peak-hold or snapshot packet without a destination");
    read_words(16'd31, REG_TX_PACKETS, 2, "counters after the discarded packets");
    check(resp_words[0] == sent_before && resp_words[1] == dropped_before,
          $sformatf("discarded packets counted in neither counter (%0d sent, %0d dropped)",
                    resp_words[0] - sent_before, resp_words[1] - dropped_before));

    write1(16'd32, REG_DEST_IP, VIEW_IP);
    fork
      send_image(32'd84, 16'd3, 16'h0024, 16, 160);
      check_image_packets(32'd84, 16, 160, "frame 84 after discarded frame 83");
    join
    fork
      begin
        send_readout(PEAK_PACKET, 32'h0002_0001, 16'd2, 640);
        send_readout(SNAPSHOT_PACKET, 32'd83, 16'd1027, 512);
      end
      begin
        check_readout(PEAK_PACKET, 32'h0002_0001, 16'd2, 640, "peak-hold packet with a destination");
        check_readout(SNAPSHOT_PACKET, 32'd83, 16'd1027, 512, "snapshot block with a destination");
      end
    join
    read_words(16'd33, REG_TX_PACKETS, 2, "read TX_PACKETS and TX_DROPPED again");
    check(resp_words[0] == sent_before + 32'd6 && resp_words[1] == dropped_before,
          $sformatf("%0d packets sent and %0d dropped once the destination is set",
                    resp_words[0] - sent_before, resp_words[1] - dropped_before));
    packets_before_gates = resp_words[0];

    // Gate packets after the image packets, one and two per frame
    gate_frames();
    read_words(16'd34, REG_TX_PACKETS, 2, "read TX_PACKETS and TX_DROPPED after gate packets");
    check(resp_words[0] == packets_before_gates + 32'd19 && resp_words[1] == 32'd0,
          $sformatf("%0d packets sent", resp_words[0] - packets_before_gates));

    // A frame without its gate words is followed by the next frame whole
    frame_without_gates();

    // Frames read as zeros after an sram reset
    damaged_frames();

    // ARP
    expect_arp_reply(arp_frame(48'hFFFF_FFFF_FFFF, 16'd1, DEVICE_IP), "ARP request");
    expect_arp_reply(arp_frame(DEVICE_MAC, 16'd1, DEVICE_IP), "unicast ARP request");
    expect_no_reply(arp_frame(48'hFFFF_FFFF_FFFF, 16'd1, 32'hC0A8_0A07), "ARP request for another host");
    expect_no_reply(arp_frame(48'hFFFF_FFFF_FFFF, 16'd2, DEVICE_IP), "ARP reply to the device");
    expect_no_reply(arp_frame(48'hFFFF_FFFF_FFFF, 16'd1, DEVICE_IP), "ARP request with a bad FCS", 1'b1);

    // Ping
    expect_echo(echo_frame(DEVICE_IP, 8'd8, 16'h1A2B, 16'd1, pattern(56, 1)), "ping of 56 bytes");
    expect_echo(echo_frame(DEVICE_IP, 8'd8, 16'hFFFF, 16'hFFFE, pattern(33, 2)), "ping of 33 bytes");
    expect_echo(echo_frame(DEVICE_IP, 8'd8, 16'h0000, 16'd0, pattern(0, 3)), "ping without data");
    expect_echo(echo_frame(DEVICE_IP, 8'd8, 16'h8001, 16'd7, pattern(1472, 4)), "ping of 1472 bytes");
    expect_no_reply(echo_frame(DEVICE_IP, 8'd8, 16'h1A2B, 16'd2, pattern(56, 5), 1'b1),
                    "ping with a bad ICMP checksum");
    expect_no_reply(echo_frame(DEVICE_IP, 8'd8, 16'h1A2B, 16'd3, pattern(56, 6), 1'b0, 1'b1),
                    "ping with a bad IPv4 header checksum");
    expect_no_reply(echo_frame(32'hC0A8_0A07, 8'd8, 16'h1A2B, 16'd4, pattern(56, 7)),
                    "ping of another host");
    expect_no_reply(echo_frame(DEVICE_IP, 8'd13, 16'h1A2B, 16'd5, pattern(12, 8)),
                    "ICMP timestamp request");
    expect_no_reply(echo_frame(DEVICE_IP, 8'd8, 16'h1A2B, 16'd6, pattern(56, 9)),
                    "ping with a bad FCS", 1'b1);
    expect_echo(echo_frame(DEVICE_IP, 8'd8, 16'h1A2B, 16'd8, pattern(100, 10)), "ping after refused ones");

    // Replies go ahead of waiting image packets
    frame_rows = 8'd160;
    replies_during_images();

    // eth reset in the middle of a reply
    echo_across_eth_reset();

    // PHY management: a write, a write while busy, a read and read-back
    write1(16'd35, eth_pkg::REG_MDIO, {5'd0, 1'b1, 5'd1, 5'd4, 16'h0DE1}, 16'd0, "MDIO write frame");
    write1(16'd36, eth_pkg::REG_MDIO, {5'd0, 1'b0, 5'd1, 5'd2, 16'h0000}, 16'd2, "MDIO write while busy");
    read_words(16'd37, eth_pkg::REG_MDIO, 1, "MDIO busy during the frame");
    check(resp_words[0][31], "MDIO shows busy");
    repeat (4200) @(posedge clk_eth);
    read_words(16'd38, eth_pkg::REG_MDIO, 1, "MDIO after the write frame");
    check(!resp_words[0][31] && u_mdio_phy.writes == 1 && u_mdio_phy.registers[4] == 16'h0DE1,
          $sformatf("PHY register 4 written, 0x%04h", u_mdio_phy.registers[4]));
    write1(16'd39, eth_pkg::REG_MDIO, {5'd0, 1'b0, 5'd1, 5'd3, 16'h0000}, 16'd0, "MDIO read frame");
    repeat (4200) @(posedge clk_eth);
    read_words(16'd40, eth_pkg::REG_MDIO, 1, "MDIO after the read frame");
    check(resp_words[0] == {1'b0, 4'd0, 1'b0, 5'd1, 5'd3, 16'h1622},
          $sformatf("PHY identifier 2 read, 0x%08h", resp_words[0]));
    write1(16'd41, eth_pkg::REG_MDIO, {5'd0, 1'b0, 5'd1, 5'd4, 16'h0000}, 16'd0, "MDIO read-back frame");
    repeat (4200) @(posedge clk_eth);
    read_words(16'd42, eth_pkg::REG_MDIO, 1, "MDIO after the read-back frame");
    check(resp_words[0][15:0] == 16'h0DE1 && u_mdio_phy.reads == 2,
          $sformatf("PHY register 4 reads back 0x%04h", resp_words[0][15:0]));
    check(u_mdio_phy.violations == 0 && mdio_conflicts == 0 && eth_mdc == 1'b0,
          $sformatf("MDIO frames and timing, %0d violations, %0d cycles driven by both ends",
                    u_mdio_phy.violations, mdio_conflicts));

    // Receive clock cuts and a move of the device IP
    rx_clock_cuts(16'd43);
    ip_write(16'd47);

    // Image packets dropped while replies keep the link busy
    starve_images(16'd51, 120 * US);
    starve_images(16'd54, 120 * US, 1'b1);

    // Reboot
    words.delete();
    words.push_back(32'h5245_424F);
    expect_answer(request(8'd2, 16'h0051, 16'd57, REG_REBOOT, 16'd1, words), 16'd0, "reboot request");
    repeat (100) @(posedge clk_eth);
    check(reboot_requests == 1 && frames_at_reboot == tx_frames, "reboot after its response left");

    // Power-up clears the stored state
    rst_power_up = 1'b1;
    repeat (20) @(posedge clk_eth);
    rst_power_up = 1'b0;
    repeat (HOLDOFF + 100) @(posedge clk_eth);
    expect_answer(request(8'd2, 16'h0051, 16'd57, REG_REBOOT, 16'd1, words), 16'd5,
                  "retry of reboot after power-up");
    check(reboot_requests == 1, "retry did not reboot again");

    check(u_crossing.violations == 0 && u_crossing.requests >= 20 && u_crossing.answers >= 20,
          $sformatf("register bus crossing held stable over %0d requests and %0d answers",
                    u_crossing.requests, u_crossing.answers));

    check(framing_errors == 0 && aborted_frames == 0 && cut_frames == 0,
          $sformatf("transmit framing, %0d errors, %0d aborted, %0d with a bad FCS",
                    framing_errors, aborted_frames, cut_frames));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "eth unit test failed");
    $finish;
  end

  // A run that hangs fails
  initial begin
    #4_000_000_000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "eth unit test timed out");
  end

endmodule
