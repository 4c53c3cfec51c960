// ===========================================================================
// tb_peak.sv
// Peak hold through the banks and into type 3 packets
// ===========================================================================

`timescale 1ps/1ps

module tb_peak;

  import wfd_pkg::*;

  localparam int IMG_HALF_PS  = 5000;
  localparam int SRAM_HALF_PS = 3125;
  localparam int ETH_HALF_PS  = 4000;
  localparam int TIMEOUT      = 400000;

  // -------------------------------------------------------------------------
  // Clocks, resets and checks
  // -------------------------------------------------------------------------
  logic clk_img      = 1'b0;
  logic clk_sram     = 1'b0;
  logic clk_eth      = 1'b0;
  logic rst_img      = 1'b1;
  logic rst_counts   = 1'b1;
  logic rst_sram_pll = 1'b1;
  logic rst_eth      = 1'b1;

  always #(IMG_HALF_PS)  clk_img  = !clk_img;
  always #(SRAM_HALF_PS) clk_sram = !clk_sram;
  always #(ETH_HALF_PS)  clk_eth  = !clk_eth;

  int failures = 0;
  int checks   = 0;

  task automatic fail(input string what);
    failures++;
    if (failures <= 30) $display("FAIL %0t ps: %s", $time, what);
  endtask

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) fail(what);
  endtask

  // -------------------------------------------------------------------------
  // Unit
  // -------------------------------------------------------------------------
  logic                        fold_start = 1'b0;
  logic                        fold_enable = 1'b0;
  logic                        fold_flagged = 1'b0;
  logic [GEN_W-1:0]            fold_generation = '0;
  logic                        amp_valid = 1'b0;
  logic                        amp_last = 1'b0;
  logic [AMP_W-1:0]            amp_value = '0;
  logic                        amp_room;
  logic                        peak_send = 1'b0;
  logic                        peak_sending;
  logic                        peak_start_hold;
  logic [31:0]                 peak_counts;
  logic                        readout_valid;
  logic                        readout_ready;
  logic [17:0]                 readout_data;
  logic                        readout_last;
  logic                        readout_done;
  logic                        frame_read_start = 1'b0;
  logic [7:0]                  frame_read_columns = 8'd16;
  logic [7:0]                  frame_read_rows = 8'd12;
  logic                        host_reset_request = 1'b0;
  logic                        scan_start = 1'b0;
  logic                        peak_valid;
  logic                        protocol_error;
  logic [2:0]                  sram_clk;
  logic [2:0][SRAM_ADDR_W-1:0] sram_addr;
  wire  [2:0][SRAM_DATA_W-1:0] sram_dq;
  logic [2:0]                  sram_cen;
  logic [2:0]                  sram_wen;
  logic [2:0]                  sram_adv;
  logic [2:0][3:0]             sram_bwn;

  /* verilator lint_off PINCONNECTEMPTY */
  sram_subsystem dut (
    .clk_img            (clk_img),
    .rst_img            (rst_img),
    .rst_power_up       (rst_counts),
    .das_valid          ('0),
    .das_column         ('0),
    .das_row            ('0),
    .das_sum            ('0),
    .issue_enable       (),
    .pass_open          (1'b0),
    .pass_region        (1'b0),
    .pass_first         (1'b0),
    .pass_generation    ('0),
    .pass_close         (1'b0),
    .pass_drained       (),
    .commit_control     ('0),
    .commit_word        ('0),
    .active_generation  (),
    .frame_read_start   (frame_read_start),
    .frame_read_region  (1'b0),
    .frame_read_columns (frame_read_columns),
    .frame_read_rows    (frame_read_rows),
    .frame_valid        (),
    .frame_ready        (1'b1),
    .frame_sum          (),
    .frame_column       (),
    .frame_row          (),
    .frame_last         (),
    .frame_damaged      (),
    .fold_start         (fold_start),
    .fold_enable        (fold_enable),
    .fold_flagged       (fold_flagged),
    .fold_generation    (fold_generation),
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
    .snap_control_write    (1'b0),
    .snap_control_data     ('0),
    .snap_status           (),
    .snapshot_request      (),
    .copy_start            (1'b0),
    .copy_firing           ('0),
    .copy_length           ('0),
    .copy_abort            (1'b0),
    .copy_done             (),
    .snap_record_done      (1'b0),
    .snap_record_tag       ('0),
    .snap_frame_closed     (1'b0),
    .snap_frame_number     ('0),
    .snap_frame_generation ('0),
    .snap_frame_flags      ('0),
    .snap_frame_lost       (1'b0),
    .snap_lost_number      ('0),
    .record_read           (),
    .record_index          (),
    .record_group          (),
    .record_words          ('0),
    .host_reset_request (host_reset_request),
    .scan_start         (scan_start),
    .sram_in_reset      (),
    .sram_reset_seen    (),
    .peak_valid         (peak_valid),
    .protocol_error     (protocol_error),
    .clk_sram           (clk_sram),
    .rst_sram_pll       (rst_sram_pll),
    .sram_clk           (sram_clk),
    .sram_addr          (sram_addr),
    .sram_dq            (sram_dq),
    .sram_cen           (sram_cen),
    .sram_wen           (sram_wen),
    .sram_adv           (sram_adv),
    .sram_bwn           (sram_bwn)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [2:0] controller_drives;

  assign controller_drives[0] = !dut.g_bank[0].u_bank.u_pins.g_data[0].tristate;
  assign controller_drives[1] = !dut.g_bank[1].u_bank.u_pins.g_data[0].tristate;
  assign controller_drives[2] = !dut.g_bank[2].u_bank.u_pins.g_data[0].tristate;

  zbt_model u_sram_a (.clk(sram_clk[0]), .addr(sram_addr[0]), .dq(sram_dq[0]), .cen(sram_cen[0]),
                      .wen(sram_wen[0]), .adv(sram_adv[0]), .bwn(sram_bwn[0]),
                      .controller_drives(controller_drives[0]));
  zbt_model u_sram_b (.clk(sram_clk[1]), .addr(sram_addr[1]), .dq(sram_dq[1]), .cen(sram_cen[1]),
                      .wen(sram_wen[1]), .adv(sram_adv[1]), .bwn(sram_bwn[1]),
                      .controller_drives(controller_drives[1]));
  zbt_model u_sram_c (.clk(sram_clk[2]), .addr(sram_addr[2]), .dq(sram_dq[2]), .cen(sram_cen[2]),
                      .wen(sram_wen[2]), .adv(sram_adv[2]), .bwn(sram_bwn[2]),
                      .controller_drives(controller_drives[2]));

  // Unwritten words read as zero, as the accumulation regions do after a
  // first firing, so the model's read-before-write check stays meaningful
  // for the peak-hold region only after the first scan.
  initial begin
    for (int i = 0; i < 32768; i++) begin
      u_sram_a.memory[i] = '0; u_sram_a.written[i] = 1'b1;
      u_sram_b.memory[i] = '0; u_sram_b.written[i] = 1'b1;
      u_sram_c.memory[i] = '0; u_sram_c.written[i] = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Packet port
  // -------------------------------------------------------------------------
  logic        tx_request;
  logic [10:0] tx_length;
  logic        tx_grant = 1'b0;
  logic        tx_read = 1'b0;
  logic [7:0]  tx_byte;
  logic        tx_abort;
  logic        tx_sent = 1'b0;
  logic        packet_sent;
  logic        packet_dropped;
  logic        image_room;

  image_tx u_tx (
    .clk_img        (clk_img),
    .rst_img        (rst_img),
    .image_valid    (readout_valid),
    .image_ready    (readout_ready),
    .image_data     (readout_data),
    .image_room     (image_room),
    .readout_done   (readout_done),
    .frame_columns  (8'd16),
    .frame_rows     (8'd12),
    .damage_mark    (1'b0),
    .damage_frame   (32'd0),
    .region_stale   (2'b00),
    .clk_eth        (clk_eth),
    .rst_eth        (rst_eth),
    .dest_ip        (32'h0A00_0002),
    .tx_request     (tx_request),
    .tx_length      (tx_length),
    .tx_grant       (tx_grant),
    .tx_read        (tx_read),
    .tx_byte        (tx_byte),
    .tx_abort       (tx_abort),
    .tx_sent        (tx_sent),
    .buffer_sent    (tx_sent),
    .packet_sent    (packet_sent),
    .packet_dropped (packet_dropped)
  );

  // -------------------------------------------------------------------------
  // Expected packets
  // -------------------------------------------------------------------------
  string expected [$];      // hex payloads, in order
  int    readout_sizes [$];
  int    packets_seen = 0;
  int    packets_dropped = 0;
  int    read_percent = 60;

  task automatic load_expected(input string path);
    int    fd;
    string line;
    int    count;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("missing %s", path));
      return;
    end
    while ($fgets(line, fd)) begin
      if (line.len() > 0 && line[line.len()-1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0) continue;
      if (line[0] == "R") begin
        void'($sscanf(line, "R %d", count));
        readout_sizes.push_back(count);
      end else begin
        expected.push_back(line);
      end
    end
    $fclose(fd);
  endtask

  // The link takes one packet at a time, with random pauses between bytes
  initial begin : link
    forever begin
      byte unsigned payload [$];
      string        got;
      string        want;
      int           length;
      @(negedge clk_eth);
      if (rst_eth || !tx_request) continue;
      length   = int'(tx_length);
      payload.delete();
      if ($test$plusargs("trace")) $display("%0t link grant, %0d bytes", $time, length);
      tx_grant = 1'b1;
      @(negedge clk_eth);
      tx_grant = 1'b0;
      repeat (3) @(negedge clk_eth);
      while (payload.size() < length) begin
        tx_read = ($urandom_range(99) < read_percent);
        if (tx_read) begin
          if (tx_abort) fail("packet aborted");
          payload.push_back(tx_byte);
        end
        @(negedge clk_eth);
      end
      tx_read = 1'b0;
      repeat (2) @(negedge clk_eth);
      tx_sent = 1'b1;
      if ($test$plusargs("trace")) $display("%0t link sent", $time);
      @(negedge clk_eth);
      tx_sent = 1'b0;

      got = "";
      foreach (payload[i]) got = {got, $sformatf("%02x", payload[i])};
      if (expected.size() == 0) begin
        fail($sformatf("unexpected packet of %0d bytes", length));
      end else begin
        want = expected.pop_front();
        check(got == want, $sformatf("packet %0d differs:\n  got  %s\n  want %s", packets_seen,
                                     got.substr(0, 95), want.substr(0, 95)));
        if (got != want) begin
          for (int i = 0; i < got.len() && i < want.len(); i += 2)
            if (got.substr(i, i + 1) != want.substr(i, i + 1)) begin
              $display("  first difference at byte %0d: %s for %s", i / 2, got.substr(i, i + 1),
                       want.substr(i, i + 1));
              break;
            end
        end
      end
      packets_seen++;
    end
  end

  always @(posedge clk_eth) if (packet_dropped) packets_dropped++;

  always @(posedge clk_img)
    if ($test$plusargs("trace") && readout_valid && readout_ready && readout_data[17:16] == 2'b10)
      $display("%0t header word %04h", $time, readout_data[15:0]);

  always @(negedge clk_eth)
    if ($test$plusargs("trace") && u_tx.fifo_rd_valid && u_tx.fifo_rd_ready)
      $display("%0t tx state %0d index %0d word %05h fields %h", $time, u_tx.reader_state,
               u_tx.header_index, u_tx.fifo_rd_data, u_tx.raw_field);

  // -------------------------------------------------------------------------
  // Envelope stand-in
  // -------------------------------------------------------------------------
  logic [15:0] amplitudes [$];
  int          amp_percent = 60;
  bit          fold_flagged_bit = 1'b0;

  task automatic img_cycles(input int count);
    repeat (count) @(negedge clk_img);
  endtask

  task automatic strobe(ref logic signal);
    signal = 1'b1;
    @(negedge clk_img);
    signal = 1'b0;
  endtask

  task automatic wait_fold_idle();
    int waited = 0;
    while (dut.u_peak.fold_state != 0 && waited < TIMEOUT) begin
      @(negedge clk_img);
      waited++;
    end
    check(waited < TIMEOUT, "fold finished");
  endtask

  task automatic wait_readout(input int packets);
    int waited = 0;
    while ((peak_sending || packets_seen < packets) && waited < TIMEOUT) begin
      @(negedge clk_img);
      waited++;
    end
    check(waited < TIMEOUT, $sformatf("readout finished, %0d of %0d packets", packets_seen, packets));
  endtask

  int packets_due = 0;

  task automatic run_frame(input string event_name, input int generation, input int flags,
                           input int columns, input int rows);
    int n;
    int trigger;
    n       = columns * rows;
    trigger = n / 4;

    // A slow frame lets a readout that ignored the fold overtake it
    amp_percent = (event_name == "FR") ? 5 : 60;

    // As the gate unit does, a frame waits while a readout is pending
    while (peak_start_hold) @(negedge clk_img);
    fold_enable     = (flags == 0) || fold_flagged_bit;
    fold_flagged    = (flags != 0);
    fold_generation = GEN_W'(generation);
    strobe(fold_start);
    frame_read_columns = 8'(columns);
    frame_read_rows    = 8'(rows);
    strobe(frame_read_start);
    img_cycles(20);

    // An img reset before the first pixel ends the frame unread
    if (event_name == "FI") begin
      rst_img = 1'b1;
      img_cycles(10);
      rst_img = 1'b0;
      repeat (n) void'(amplitudes.pop_front());
      img_cycles(100);
      check(!peak_valid, "peak hold invalid after an img reset");
      n = 0;
    end

    for (int i = 0; i < n; i++) begin
      if (i == trigger) begin
        if (event_name == "FR") strobe(peak_send);
        if (event_name == "FS") strobe(scan_start);
        if (event_name == "FH") strobe(host_reset_request);
      end
      while (!amp_room || $urandom_range(99) >= amp_percent) @(negedge clk_img);
      amp_valid = 1'b1;
      amp_value = amplitudes.pop_front();
      amp_last  = (i == n - 1);
      @(negedge clk_img);
      amp_valid = 1'b0;
      amp_last  = 1'b0;
    end
    wait_fold_idle();
    if (event_name == "FR") begin
      packets_due += readout_sizes.pop_front();
      wait_readout(packets_due);
    end
    img_cycles(30);
  endtask

  // -------------------------------------------------------------------------
  // Script
  // -------------------------------------------------------------------------
  initial begin
    string vectors;
    string line;
    int    fd;
    int    seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/peak/unit/vectors";

    fd = $fopen({vectors, "/amplitudes.hex"}, "r");
    if (fd == 0) fail("missing amplitudes.hex");
    else begin
      int value;
      while ($fscanf(fd, "%h", value) == 1) amplitudes.push_back(16'(value));
      $fclose(fd);
    end
    load_expected({vectors, "/expected.txt"});

    img_cycles(5);
    rst_img    = 1'b0;
    rst_counts = 1'b0;
    img_cycles(3);
    @(posedge clk_sram);
    rst_sram_pll <= 1'b0;
    @(posedge clk_eth);
    rst_eth <= 1'b0;
    img_cycles(40);

    fd = $fopen({vectors, "/script.txt"}, "r");
    if (fd == 0) fail("missing script.txt");
    while (fd != 0 && $fgets(line, fd)) begin
      string command;
      int    a, b, c, d;
      void'($sscanf(line, "%s", command));
      case (command)
        "S": begin
          strobe(scan_start);
          img_cycles(5);
        end
        "P": begin
          void'($sscanf(line, "P %d", a));
          fold_flagged_bit = (a != 0);
        end
        "F", "FR", "FS", "FH", "FI": begin
          void'($sscanf(line, "%s %d %h %d %d", command, a, b, c, d));
          run_frame(command, a, b, c, d);
        end
        "R": begin
          strobe(peak_send);
          @(negedge clk_img);
          check(peak_sending, "readout busy after the send request");
          packets_due += readout_sizes.pop_front();
          wait_readout(packets_due);
        end
        "L": begin
          @(posedge clk_sram);
          rst_sram_pll <= 1'b1;
          repeat (40) @(posedge clk_sram);
          rst_sram_pll <= 1'b0;
          img_cycles(200);
          check(!peak_valid, "peak hold invalid after a lost clock");
        end
        "K": begin
          void'($sscanf(line, "K %h", a));
          check(peak_counts == 32'(a), $sformatf("PEAK_COUNTS %08h, expected %08h", peak_counts, a));
        end
        "E": break;
        default: fail($sformatf("unknown script line: %s", line));
      endcase
    end
    if (fd != 0) $fclose(fd);

    img_cycles(1000);
    check(expected.size() == 0, $sformatf("%0d expected packets never came", expected.size()));
    check(packets_dropped == 0, "no readout packet dropped");
    check(!protocol_error, "no protocol error");
    check(amplitudes.size() == 0, "every amplitude used");
    check(dut.u_peak.u_banks.u_grant_spacing.strobes > 0,
          $sformatf("%0d readout grants checked for spacing",
                    dut.u_peak.u_banks.u_grant_spacing.strobes));
    check(u_sram_a.errors + u_sram_b.errors + u_sram_c.errors == 0,
          $sformatf("SRAM bus checks, %0d errors", u_sram_a.errors + u_sram_b.errors + u_sram_c.errors));
    $display("packets %0d, bank accesses A %0d/%0d B %0d/%0d C %0d/%0d", packets_seen,
             u_sram_a.reads, u_sram_a.writes, u_sram_b.reads, u_sram_b.writes,
             u_sram_c.reads, u_sram_c.writes);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    fail("simulation time limit");
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
