// ===========================================================================
// eth_core.sv
// Host port logic between the RGMII pin cells
// ===========================================================================

module eth_core
  import eth_pkg::*;
#(
  parameter logic [47:0] DEFAULT_MAC      = 48'h02_57_46_44_00_01,
  parameter logic [31:0] DEFAULT_IP       = 32'hC0_A8_0A_02,
  parameter int          HOLDOFF_CYCLES   = 125_000_000,   // 1 s
  parameter int          DROP_CYCLES      = 12_500         // 100 us
) (
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic        rst_power_up,

  input  logic        clk_img,
  input  logic        rst_img,

  // receive bytes, rgmii_rx domain
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [7:0]  rx_data,

  // transmit bytes
  output logic        tx_en,
  output logic        tx_er,
  output logic [7:0]  tx_data,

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
  // PHY management pins
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in,

  // domains in reset and actions, eth, RESET register layout
  input  logic [7:0]  domain_in_reset,
  output logic [7:0]  host_reset_request,
  output logic        reboot_request
);

  // -------------------------------------------------------------------------
  // Receive domain
  // -------------------------------------------------------------------------
  // The FIFO read side waits for the receive domain's own reset, because
  // eth_rxc may be absent while eth is reset.
  logic        mac_valid;
  logic [10:0] mac_word;
  logic        mac_ready;
  logic        rx_receiving;

  mac_rx u_mac_rx (
    .clk       (clk_rx),
    .rst       (rst_rx),
    .rx_dv     (rx_dv),
    .rx_er     (rx_er),
    .rx_data   (rx_data),
    .out_valid (mac_valid),
    .out_word  (mac_word),
    .out_ready (mac_ready),
    .receiving (rx_receiving)
  );

  logic        rx_reset_at_eth;
  logic        rx_fifo_rd_rst;
  logic        rx_fifo_valid;
  logic [10:0] rx_fifo_word;

  sync_bit #(.RESET_VALUE(1'b1)) u_rx_reset_sync (
    .clk (clk_eth), .rst (rst_eth), .d (rst_rx), .q (rx_reset_at_eth));

  assign rx_fifo_rd_rst = rst_eth || rx_reset_at_eth;

  // Frame cut by a receive reset
  // Outside an eth reset the receive domain is reset only while eth_rxc is
  // absent. mac_rx then holds its last state, so the frame it was receiving
  // is counted as an error here, where no receive reset clears the count.
  logic rx_receiving_at_eth;
  logic rx_reset_seen;
  logic rx_cut;

  sync_bit u_rx_receiving_sync (
    .clk (clk_eth), .rst (rst_eth), .d (rx_receiving), .q (rx_receiving_at_eth));

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      rx_reset_seen <= 1'b1;
      rx_cut        <= 1'b0;
    end else begin
      rx_reset_seen <= rx_reset_at_eth;
      rx_cut        <= rx_reset_at_eth && !rx_reset_seen && rx_receiving_at_eth;
    end
  end

  ram_fifo #(
    .WIDTH      (11),
    .ADDR_WIDTH (5)
  ) u_rx_fifo (
    .wr_clk   (clk_rx),
    .wr_rst   (rst_rx),
    .wr_valid (mac_valid),
    .wr_ready (mac_ready),
    .wr_data  (mac_word),
    .wr_level (),
    .rd_clk   (clk_eth),
    .rd_rst   (rx_fifo_rd_rst),
    .rd_valid (rx_fifo_valid),
    .rd_ready (1'b1),
    .rd_data  (rx_fifo_word),
    .rd_level ()
  );

  // -------------------------------------------------------------------------
  // Receive filter
  // -------------------------------------------------------------------------
  logic [47:0]  device_mac;
  logic [31:0]  device_ip;
  logic         payload_valid;
  logic [7:0]   payload_data;
  logic [10:0]  payload_index;
  logic         frame_end;
  logic         frame_accept;
  logic [10:0]  payload_length;
  logic [47:0]  source_mac;
  logic [31:0]  source_ip;
  logic [15:0]  source_port;
  logic         rx_good;
  logic         rx_bad;
  frame_class_t frame_class;
  logic         tap_valid;
  logic [10:0]  tap_word;

  udp_rx u_udp_rx (
    .clk            (clk_eth),
    .rst            (rst_eth),
    .device_mac     (device_mac),
    .device_ip      (device_ip),
    .in_valid       (rx_fifo_valid),
    .in_word        (rx_fifo_word),
    .payload_valid  (payload_valid),
    .payload_data   (payload_data),
    .payload_index  (payload_index),
    .frame_end      (frame_end),
    .frame_accept   (frame_accept),
    .payload_length (payload_length),
    .source_mac     (source_mac),
    .source_ip      (source_ip),
    .source_port    (source_port),
    .rx_good       (rx_good),
    .rx_bad        (rx_bad),
    .frame_class    (frame_class),
    .tap_valid      (tap_valid),
    .tap_word       (tap_word)
  );

  // -------------------------------------------------------------------------
  // ARP and ICMP echo
  // -------------------------------------------------------------------------
  logic        arp_request;
  logic [10:0] arp_length;
  logic        arp_grant;
  logic        arp_read;
  logic [7:0]  arp_byte;
  logic        arp_sent;
  logic        echo_request;
  logic [10:0] echo_length;
  logic        echo_grant;
  logic        echo_read;
  logic [7:0]  echo_byte;
  logic        echo_sent;

  arp_responder u_arp (
    .clk         (clk_eth),
    .rst         (rst_eth),
    .device_mac  (device_mac),
    .device_ip   (device_ip),
    .tap_valid   (tap_valid),
    .tap_word    (tap_word),
    .frame_end   (frame_end),
    .frame_class (frame_class),
    .tx_request  (arp_request),
    .tx_length   (arp_length),
    .tx_grant    (arp_grant),
    .tx_read     (arp_read),
    .tx_byte     (arp_byte),
    .tx_sent     (arp_sent)
  );

  icmp_echo u_echo (
    .clk         (clk_eth),
    .rst         (rst_eth),
    .tap_valid   (tap_valid),
    .tap_word    (tap_word),
    .frame_end   (frame_end),
    .frame_class (frame_class),
    .tx_request  (echo_request),
    .tx_length   (echo_length),
    .tx_grant    (echo_grant),
    .tx_read     (echo_read),
    .tx_byte     (echo_byte),
    .tx_sent     (echo_sent)
  );

  // -------------------------------------------------------------------------
  // Register engine and master
  // -------------------------------------------------------------------------
  logic [47:0] dest_mac;
  logic [31:0] dest_ip;
  logic [15:0] dest_port;
  logic        response_request;
  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic [10:0] response_length;
  logic [15:0] response_sum;
  logic        response_grant;
  logic        response_read;
  logic [7:0]  response_byte;
  logic        response_sent;
  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic [1:0]  access_status;
  logic        image_sent;
  logic        image_dropped;
  logic        mdio_start;
  logic [26:0] mdio_command;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;

  reg_protocol #(
    .DEFAULT_MAC    (DEFAULT_MAC),
    .DEFAULT_IP     (DEFAULT_IP),
    .HOLDOFF_CYCLES (HOLDOFF_CYCLES)
  ) u_reg_protocol (
    .clk                (clk_eth),
    .rst                (rst_eth),
    .rst_power_up       (rst_power_up),
    .payload_valid      (payload_valid),
    .payload_data       (payload_data),
    .payload_index      (payload_index),
    .frame_end          (frame_end),
    .frame_accept       (frame_accept),
    .payload_length     (payload_length),
    .source_mac         (source_mac),
    .source_ip          (source_ip),
    .source_port        (source_port),
    .rx_good            (rx_good),
    .rx_bad             (rx_bad),
    .rx_cut             (rx_cut),
    .image_sent         (image_sent),
    .image_dropped      (image_dropped),
    .startup_valid      (startup_valid),
    .startup_mac        (startup_mac),
    .startup_ip         (startup_ip),
    .device_mac         (device_mac),
    .device_ip          (device_ip),
    .dest_mac           (dest_mac),
    .dest_ip            (dest_ip),
    .dest_port          (dest_port),
    .response_request   (response_request),
    .response_mac       (response_mac),
    .response_ip        (response_ip),
    .response_port      (response_port),
    .response_length    (response_length),
    .response_sum       (response_sum),
    .response_grant     (response_grant),
    .response_read      (response_read),
    .response_byte      (response_byte),
    .response_sent      (response_sent),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_status      (access_status),
    .mdio_start         (mdio_start),
    .mdio_command       (mdio_command),
    .mdio_busy          (mdio_busy),
    .mdio_read_data     (mdio_read_data),
    .domain_in_reset    (domain_in_reset),
    .host_reset_request (host_reset_request),
    .reboot_request     (reboot_request)
  );

  // The flash block is answered in eth, so it stays reachable while img is
  // in reset. Its address is decoded into a register, which is valid because
  // the engine holds access_address for three cycles before access_start.
  logic        flash_selected;
  logic        master_start;
  logic        master_done;
  logic [31:0] master_read_data;
  logic [1:0]  master_status;

  always_ff @(posedge clk_eth)
    flash_selected <= access_address[15:7] == wfd_pkg::REG_FLASH_COMMAND[15:7];

  assign flash_start      = access_start && flash_selected;
  assign flash_write      = access_write;
  assign flash_offset     = access_address[6:0];
  assign flash_data       = access_data;
  assign master_start     = access_start && !flash_selected;
  // The two answers are merged into registers, because the flash port sits
  // outside the host port and its answer would otherwise run on into the
  // response RAM data in the same cycle.
  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      access_done      <= 1'b0;
      access_read_data <= '0;
      access_status    <= '0;
    end else begin
      access_done      <= master_done || flash_done;
      access_read_data <= flash_done ? flash_read_data : master_read_data;
      access_status    <= flash_done ? flash_status : master_status;
    end
  end

  reg_master u_reg_master (
    .clk_eth          (clk_eth),
    .rst_eth          (rst_eth),
    .access_start     (master_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_done      (master_done),
    .access_read_data (master_read_data),
    .access_status    (master_status),
    .clk_img          (clk_img),
    .rst_img          (rst_img),
    .rb_request       (rb_request),
    .rb_write         (rb_write),
    .rb_address       (rb_address),
    .rb_write_data    (rb_write_data),
    .rb_answer        (rb_answer),
    .rb_read_data     (rb_read_data),
    .rb_status        (rb_status)
  );

  // -------------------------------------------------------------------------
  // PHY management
  // -------------------------------------------------------------------------
  mdio_master u_mdio (
    .clk        (clk_eth),
    .rst        (rst_eth),
    .start      (mdio_start),
    .command    (mdio_command),
    .busy       (mdio_busy),
    .read_data  (mdio_read_data),
    .mdc        (mdc),
    .mdio_out   (mdio_out),
    .mdio_drive (mdio_drive),
    .mdio_in    (mdio_in)
  );

  // -------------------------------------------------------------------------
  // Image packets
  // -------------------------------------------------------------------------
  logic        image_request;
  logic [10:0] image_length;
  logic        image_grant;
  logic        image_read;
  logic [7:0]  image_byte;
  logic        image_abort;
  logic        image_tx_sent;
  logic        packet_request;
  logic [10:0] packet_length;
  logic [15:0] packet_sum;
  logic        packet_grant;
  logic        packet_read;
  logic [7:0]  packet_byte;
  logic        packet_sent;

  image_tx #(
    .DROP_CYCLES (DROP_CYCLES)
  ) u_image_tx (
    .clk_img        (clk_img),
    .rst_img        (rst_img),
    .image_valid    (image_valid),
    .image_ready    (image_ready),
    .image_data     (image_data),
    .image_room     (image_room),
    .readout_done   (readout_done),
    .frame_columns  (frame_columns),
    .frame_rows     (frame_rows),
    .damage_mark    (damage_mark),
    .damage_frame   (damage_frame),
    .region_stale   (region_stale),
    .frame_sent     (frame_sent),
    .frame_flush    (frame_flush),
    .clk_eth        (clk_eth),
    .rst_eth        (rst_eth),
    .dest_ip        (dest_ip),
    .tx_request     (image_request),
    .tx_length      (image_length),
    .tx_grant       (image_grant),
    .tx_read        (image_read),
    .tx_byte        (image_byte),
    .tx_abort       (image_abort),
    .tx_sent        (image_tx_sent),
    .buffer_sent    (packet_sent),
    .packet_sent    (image_sent),
    .packet_dropped (image_dropped)
  );

  // The packet buffer takes each payload whole, so its UDP checksum can go
  // in the header
  packet_buffer u_packet_buffer (
    .clk         (clk_eth),
    .rst         (rst_eth),
    .in_request  (image_request),
    .in_length   (image_length),
    .in_grant    (image_grant),
    .in_read     (image_read),
    .in_byte     (image_byte),
    .in_abort    (image_abort),
    .in_sent     (image_tx_sent),
    .out_request (packet_request),
    .out_length  (packet_length),
    .out_sum     (packet_sum),
    .out_grant   (packet_grant),
    .out_read    (packet_read),
    .out_byte    (packet_byte),
    .out_sent    (packet_sent)
  );

  // -------------------------------------------------------------------------
  // Transmit arbiter and MAC
  // -------------------------------------------------------------------------
  // Sources in priority order: register responses, ARP replies, echo
  // replies, buffered data packets
  logic [3:0]       source_grant;
  logic [3:0]       source_read;
  logic [3:0]       source_sent;
  logic             frame_start;
  logic [7:0]       frame_byte;
  logic             frame_last;
  logic             frame_abort;
  logic             frame_read;
  logic             frame_read_next;
  logic             frame_done;

  udp_tx #(
    .SOURCES   (4),
    .CHECKSUMS (4'b1001)
  ) u_udp_tx (
    .clk             (clk_eth),
    .rst             (rst_eth),
    .device_mac      (device_mac),
    .device_ip       (device_ip),
    .request         ({packet_request, echo_request, arp_request, response_request}),
    .raw             (4'b0110),
    .dest_mac        ({dest_mac, 48'd0, 48'd0, response_mac}),
    .dest_ip         ({dest_ip, 32'd0, 32'd0, response_ip}),
    .source_port     ({eth_pkg::IMAGE_PORT, 16'd0, 16'd0, eth_pkg::REG_PORT}),
    .dest_port       ({dest_port, 16'd0, 16'd0, response_port}),
    .length          ({packet_length, echo_length, arp_length, response_length}),
    .payload_sum     ({packet_sum, 16'd0, 16'd0, response_sum}),
    .grant           (source_grant),
    .payload_byte    ({packet_byte, echo_byte, arp_byte, response_byte}),
    .payload_abort   (4'b0000),
    .payload_read    (source_read),
    .sent            (source_sent),
    .frame_start     (frame_start),
    .frame_byte      (frame_byte),
    .frame_last      (frame_last),
    .frame_abort     (frame_abort),
    .frame_read      (frame_read),
    .frame_read_next (frame_read_next),
    .frame_done      (frame_done)
  );

  assign response_grant = source_grant[0];
  assign response_read  = source_read[0];
  assign response_sent  = source_sent[0];
  assign arp_grant      = source_grant[1];
  assign arp_read       = source_read[1];
  assign arp_sent       = source_sent[1];
  assign echo_grant     = source_grant[2];
  assign echo_read      = source_read[2];
  assign echo_sent      = source_sent[2];
  assign packet_grant   = source_grant[3];
  assign packet_read    = source_read[3];
  assign packet_sent    = source_sent[3];

  mac_tx u_mac_tx (
    .clk             (clk_eth),
    .rst             (rst_eth),
    .frame_start     (frame_start),
    .frame_byte      (frame_byte),
    .frame_last      (frame_last),
    .frame_abort     (frame_abort),
    .frame_read      (frame_read),
    .frame_read_next (frame_read_next),
    .frame_done      (frame_done),
    .tx_en           (tx_en),
    .tx_er           (tx_er),
    .tx_data         (tx_data)
  );

endmodule
