// ===========================================================================
// tb_snapshot.sv
// Snapshot copy through the banks and out as type 4 packets
// ===========================================================================

`timescale 1ps/1ps

module tb_snapshot;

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
  logic                        snap_control_write = 1'b0;
  logic [31:0]                 snap_control_data = '0;
  logic [31:0]                 snap_status;
  logic                        snapshot_request;
  logic                        copy_start = 1'b0;
  logic [4:0]                  copy_firing = '0;
  logic [11:0]                 copy_length = '0;
  logic                        copy_done;
  logic                        snap_frame_closed = 1'b0;
  logic [31:0]                 snap_frame_number = '0;
  logic [GEN_W-1:0]            snap_frame_generation = '0;
  logic [15:0]                 snap_frame_flags = '0;
  logic                        snap_record_done = 1'b0;
  record_tag_t                 snap_record_tag = '0;
  logic                        snap_frame_lost = 1'b0;
  logic [31:0]                 snap_lost_number = '0;
  logic                        sram_in_reset;
  logic                        record_read;
  logic [10:0]                 record_index;
  logic [3:0]                  record_group;
  logic [2:0][31:0]            record_words;
  logic                        frame_read_start = 1'b0;
  logic [1:0]                  das_valid;
  logic [1:0][COL_W-1:0]       das_column;
  logic [1:0][ROW_W-1:0]       das_row;
  logic [1:0][PSUM_W-1:0]      das_sum;
  logic [1:0]                  issue_enable;
  logic                        pass_open = 1'b0;
  logic                        pass_region = 1'b0;
  logic                        pass_first = 1'b0;
  logic                        pass_close = 1'b0;
  logic                        pass_drained;
  commit_control_t             commit_control = '0;
  commit_word_t                commit_word = '0;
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
    .das_valid          (das_valid),
    .das_column         (das_column),
    .das_row            (das_row),
    .das_sum            (das_sum),
    .issue_enable       (issue_enable),
    .pass_open          (pass_open),
    .pass_region        (pass_region),
    .pass_first         (pass_first),
    .pass_generation    (8'd1),
    .pass_close         (pass_close),
    .pass_drained       (pass_drained),
    .commit_control     (commit_control),
    .commit_word        (commit_word),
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
    .snap_control_write    (snap_control_write),
    .snap_control_data     (snap_control_data),
    .snap_status           (snap_status),
    .snapshot_request      (snapshot_request),
    .copy_start            (copy_start),
    .copy_firing           (copy_firing),
    .copy_length           (copy_length),
    .copy_abort            (1'b0),
    .copy_done             (copy_done),
    .snap_record_done      (snap_record_done),
    .snap_record_tag       (snap_record_tag),
    .snap_frame_closed     (snap_frame_closed),
    .snap_frame_number     (snap_frame_number),
    .snap_frame_generation (snap_frame_generation),
    .snap_frame_flags      (snap_frame_flags),
    .snap_frame_lost       (snap_frame_lost),
    .snap_lost_number      (snap_lost_number),
    .record_read           (record_read),
    .record_index          (record_index),
    .record_group          (record_group),
    .record_words          (record_words),
    .host_reset_request (host_reset_request),
    .scan_start         (scan_start),
    .sram_in_reset      (sram_in_reset),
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

  zbt_model #(.WORDS(1 << 21), .FULL_MAP(1)) u_sram_a (.clk(sram_clk[0]), .addr(sram_addr[0]), .dq(sram_dq[0]), .cen(sram_cen[0]),
                      .wen(sram_wen[0]), .adv(sram_adv[0]), .bwn(sram_bwn[0]),
                      .controller_drives(controller_drives[0]));
  zbt_model #(.WORDS(1 << 21), .FULL_MAP(1)) u_sram_b (.clk(sram_clk[1]), .addr(sram_addr[1]), .dq(sram_dq[1]), .cen(sram_cen[1]),
                      .wen(sram_wen[1]), .adv(sram_adv[1]), .bwn(sram_bwn[1]),
                      .controller_drives(controller_drives[1]));
  zbt_model #(.WORDS(1 << 21), .FULL_MAP(1)) u_sram_c (.clk(sram_clk[2]), .addr(sram_addr[2]), .dq(sram_dq[2]), .cen(sram_cen[2]),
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
  int    packets_seen = 0;
  int    packets_dropped = 0;
  int    read_percent = 60;
  int    packets_wrong = 0;

  // A '?' in an expected payload stands for a digit of a sample that the
  // snapshot leaves undefined.
  function automatic bit payload_matches(input string got, input string want);
    if (got.len() != want.len()) return 1'b0;
    for (int i = 0; i < want.len(); i++)
      if (want[i] != "?" && got[i] != want[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic load_expected(input string path);
    int    fd;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("missing %s", path));
      return;
    end
    while ($fgets(line, fd)) begin
      if (line.len() > 0 && line[line.len()-1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() != 0) expected.push_back(line);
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
        packets_wrong++;
      end else begin
        want = expected.pop_front();
        check(payload_matches(got, want), $sformatf("packet %0d differs:\n  got  %s\n  want %s",
                                            packets_seen, got.substr(0, 95), want.substr(0, 95)));
        if (!payload_matches(got, want)) begin
          packets_wrong++;
          if (got.len() != want.len())
            $display("  %0d bytes for %0d", got.len() / 2, want.len() / 2);
          for (int i = 0; i < got.len() && i < want.len(); i += 2)
            if (!payload_matches(got.substr(i, i + 1), want.substr(i, i + 1))) begin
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

  // -------------------------------------------------------------------------
  // Record buffers stand-in, words six cycles after the index
  // -------------------------------------------------------------------------
  logic [15:0]      records [$];
  int               record_base = 0;
  int               record_length = 16;
  logic [4:0][14:0] read_delay;
  int               copy_record = 0;

  function automatic logic [15:0] sample(input int firing, input int channel, input int index);
    if (index >= record_length || channel >= 32) return '0;
    return records[record_base + (firing * 32 + channel) * record_length + index];
  endfunction

  always @(posedge clk_img) begin
    read_delay <= {read_delay[3:0], {record_index, record_group}};
    for (int c = 0; c < 3; c++) begin
      int channel;
      int index;
      channel = 3 * int'(read_delay[4][3:0]) + c;
      index   = int'(read_delay[4][14:4]);
      record_words[c] <= {sample(copy_record, channel, index + 1), sample(copy_record, channel, index)};
    end
  end

  // -------------------------------------------------------------------------
  // Copy writes against the records
  // -------------------------------------------------------------------------
  // Every copy write is traced back from its bank and word to the firing,
  // channel and pair that the snapshot layout places there.
  int copy_writes       = 0;
  int copy_write_errors = 0;

  always @(posedge clk_sram) begin
    for (int b = 0; b < 3; b++) begin
      if (dut.copy_port_valid[b] && dut.copy_port_ready[b] && dut.copy_port_write[b]) begin
        int          offset;
        int          slot;
        int          channel;
        int          pair;
        int          index;
        logic [31:0] want;
        offset  = int'(dut.copy_port_address[b]) - int'(SRAM_SNAP_BASE);
        slot    = offset / 86;
        channel = (slot / 4) % 32;
        pair    = 3 * (offset % 86) + (b + 3 - channel % 3) % 3;
        index   = 512 * (slot % 4) + 2 * pair;
        want    = {sample(slot / 128, channel, index + 1), sample(slot / 128, channel, index)};
        copy_writes++;
        if (offset < 0 || slot >= 4096 || pair >= 256 || index >= record_length ||
            dut.copy_port_data[b][31:0] !== want) begin
          copy_write_errors++;
          if (copy_write_errors <= 5)
            $display("copy write bank %0d word %06h: %08h, want firing %0d channel %0d sample %0d %08h",
                     b, dut.copy_port_address[b], dut.copy_port_data[b][31:0], slot / 128, channel,
                     index, want);
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Imaging load
  // -------------------------------------------------------------------------
  // With +load, passes of a 16 x 8 grid run back to back through the whole
  // script, the lanes issue whenever issue_enable allows, and every pass's
  // sums are read back from the SRAM models once it has drained.
  localparam int LOAD_LATENCY = 40;
  localparam int LOAD_COLUMNS = 16;
  localparam int LOAD_ROWS    = 8;

  typedef struct packed {
    logic              valid;
    logic [COL_W-1:0]  column;
    logic [ROW_W-1:0]  row;
    logic [PSUM_W-1:0] sum;
  } pixel_t;

  pixel_t lane_queue [2][$];
  pixel_t lane_pipe  [2][LOAD_LATENCY];
  bit     load_stop    = 1'b0;
  bit     load_running = 1'b0;
  int     passes_done  = 0;
  int     pass_cycles  = 0;
  int     sums_checked = 0;

  initial begin
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < LOAD_LATENCY; k++) lane_pipe[lane][k] = '0;
  end

  always @(posedge clk_img) begin
    for (int lane = 0; lane < 2; lane++) begin
      pixel_t issued;
      issued = '0;
      if (!rst_img && issue_enable[lane] && lane_queue[lane].size() != 0)
        issued = lane_queue[lane].pop_front();
      for (int k = LOAD_LATENCY - 1; k > 0; k--) lane_pipe[lane][k] <= lane_pipe[lane][k-1];
      lane_pipe[lane][0] <= issued;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      das_valid[lane]  = lane_pipe[lane][LOAD_LATENCY-1].valid;
      das_column[lane] = lane_pipe[lane][LOAD_LATENCY-1].column;
      das_row[lane]    = lane_pipe[lane][LOAD_LATENCY-1].row;
      das_sum[lane]    = lane_pipe[lane][LOAD_LATENCY-1].sum;
    end
  end

  function automatic logic [35:0] stored(input int bank, input logic [20:0] address);
    case (bank)
      0:       return u_sram_a.peek(address);
      1:       return u_sram_b.peek(address);
      default: return u_sram_c.peek(address);
    endcase
  endfunction

  task automatic load_passes();
    longint sums [LOAD_COLUMNS * LOAD_ROWS];
    int     firing = 0;
    int     frame  = 0;

    // ROWS of the passes, as the commit bus gives them
    @(negedge clk_img);
    commit_control.begin_strobe = 1'b1;
    commit_control.generation   = 8'd1;
    @(negedge clk_img);
    commit_control = '0;
    commit_word    = '{valid: 1'b1, address: REG_ROWS, data: 32'(LOAD_ROWS)};
    @(negedge clk_img);
    commit_word = '0;
    commit_control.end_strobe = 1'b1;
    @(negedge clk_img);
    commit_control = '0;
    repeat (3) @(negedge clk_img);
    commit_control.apply_strobe = 1'b1;
    commit_control.generation   = 8'd1;
    @(negedge clk_img);
    commit_control = '0;

    while (!load_stop) begin
      int waited;
      pass_region = frame[0];
      pass_first  = (firing == 0);
      pass_open   = 1'b1;
      @(negedge clk_img);
      pass_open   = 1'b0;
      for (int r = 0; r < LOAD_ROWS; r++)
        for (int c = 0; c < LOAD_COLUMNS / 2; c++)
          for (int lane = 0; lane < 2; lane++) begin
            pixel_t p;
            int     n;
            p.valid  = 1'b1;
            p.column = COL_W'(c + lane * LOAD_COLUMNS / 2);
            p.row    = ROW_W'(r);
            p.sum    = PSUM_W'($urandom_range(32'h3F_FFFF));
            n        = int'(p.column) * LOAD_ROWS + r;
            sums[n]  = (firing == 0 ? 0 : sums[n]) + longint'(signed'(p.sum));
            lane_queue[lane].push_back(p);
          end
      waited = 0;
      while (lane_queue[0].size() + lane_queue[1].size() != 0 || das_valid != '0 ||
             lane_pipe[0][0].valid || lane_pipe[1][0].valid) begin
        @(negedge clk_img);
        waited++;
      end
      repeat (LOAD_LATENCY + 2) @(negedge clk_img);
      pass_close = 1'b1;
      @(negedge clk_img);
      pass_close = 1'b0;
      while (!pass_drained && waited < TIMEOUT) begin
        @(negedge clk_img);
        waited++;
      end
      check(waited < TIMEOUT, "pass drained under readout");
      pass_cycles += waited;
      passes_done++;

      for (int n = 0; n < LOAD_COLUMNS * LOAD_ROWS; n++) begin
        logic [20:0] address;
        address = (frame[0] ? SRAM_ACC1_BASE : SRAM_ACC0_BASE) | 21'(n / 3);
        if (stored(n % 3, address) != 36'(sums[n])) begin
          fail($sformatf("frame %0d firing %0d pixel %0d: %09h, expected %09h", frame, firing, n,
                         stored(n % 3, address), 36'(sums[n])));
          break;
        end
        sums_checked++;
      end

      firing = (firing == 3) ? 0 : firing + 1;
      if (firing == 0) frame++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Host and pass control stand-ins
  // -------------------------------------------------------------------------
  task automatic img_cycles(input int count);
    repeat (count) @(negedge clk_img);
  endtask

  task automatic control(input logic [31:0] value);
    snap_control_data  = value;
    snap_control_write = 1'b1;
    @(negedge clk_img);
    snap_control_write = 1'b0;
  endtask

  task automatic wait_until(input int field, input int value, input string what);
    int waited = 0;
    while (waited < TIMEOUT) begin
      if (field == 0 && snap_status[1:0] == 2'(value)) break;
      if (field == 1 && snap_status[4] == 1'(value)) break;
      if (field == 2 && packets_seen >= value) break;
      @(negedge clk_img);
      waited++;
    end
    check(waited < TIMEOUT, what);
  endtask

  int packets_due = 0;

  task automatic close_frame(input int frame, input int generation, input int flags);
    snap_frame_number     = 32'(frame);
    snap_frame_generation = GEN_W'(generation);
    snap_frame_flags      = 16'(flags);
    snap_frame_closed     = 1'b1;
    @(negedge clk_img);
    snap_frame_closed     = 1'b0;
  endtask

  task automatic request_snapshot();
    bit seen_request;
    seen_request = 1'b0;
    fork
      begin
        control(32'h1);
        img_cycles(2);
      end
      begin
        repeat (3) begin
          @(posedge clk_img);
          if (snapshot_request) seen_request = 1'b1;
        end
      end
    join
    check(seen_request, "snapshot request passed to the sequencer");
    check(snap_status[1:0] == 2'd1, "state requested");
  endtask

  task automatic copy_frame(input int length, input int frame, input int generation,
                            input int flags);
    record_length     = length;
    copy_writes       = 0;
    copy_write_errors = 0;
    for (int firing = 0; firing < 32; firing++) begin
      int waited;
      copy_record = firing;
      copy_firing = 5'(firing);
      copy_length = 12'(length);
      copy_start  = 1'b1;
      @(negedge clk_img);
      copy_start  = 1'b0;
      if (firing == 0) check(snap_status[1:0] == 2'd2, "state capturing");
      waited = 0;
      while (!copy_done && waited < TIMEOUT) begin
        @(negedge clk_img);
        waited++;
      end
      check(waited < TIMEOUT, $sformatf("copy of firing %0d done", firing));
      if (firing == 1)
        $display("copy of %0d samples on 32 channels in %0d img cycles, %0.2f words per cycle",
                 length, waited, real'(16 * length) / real'(waited));
      img_cycles(5);
    end

    close_frame(frame, generation, flags);
    wait_until(0, 3, "state held");
    check(int'(snap_status[31:16]) == 1024 * ((length + 511) / 512),
          $sformatf("%0d blocks held", snap_status[31:16]));
    check(copy_write_errors == 0, $sformatf("copy writes against the records, %0d wrong",
                                            copy_write_errors));
    check(copy_writes == 512 * length, $sformatf("%0d copy writes for %0d pairs", copy_writes,
                                                 512 * length));
  endtask

  task automatic capture(input int length, input int frame, input int generation, input int flags);
    request_snapshot();
    copy_frame(length, frame, generation, flags);
  endtask

  // -------------------------------------------------------------------------
  // Snapshot frames with no record copied
  // -------------------------------------------------------------------------
  localparam int ADC_LOST   = 1 << FLAG_ADC_LOST;
  localparam int ADC_SLIP   = 1 << FLAG_ADC_SLIP;
  localparam int PASS_CUT   = 1 << FLAG_PASS_CUT;
  localparam int SRAM_RESET = 1 << FLAG_SRAM_RESET;
  localparam int ADC_RESET  = 1 << FLAG_ADC_RESET;
  localparam int IMG_RESET  = 1 << FLAG_IMG_RESET;
  localparam int SNAPSHOT   = 1 << FLAG_SNAPSHOT;

  // A hold "at once" may take a registered step or two after the report
  localparam int HOLD_LIMIT = 4;

  task automatic verdict(input bit condition, input string what);
    check(condition, what);
    if (condition) $display("PASS %s", what);
  endtask

  function automatic int bank_writes();
    return u_sram_a.writes + u_sram_b.writes + u_sram_c.writes;
  endfunction

  function automatic int blocks_of(input int length);
    return 1024 * ((length + 511) / 512);
  endfunction

  // Type 4 payload of one block, every sample digit '?' unless defined
  function automatic string block_payload(input int length, input int frame, input int generation,
                                          input int flags, input int block, input bit defined);
    int    per_record;
    int    record;
    int    part;
    int    count;
    string text;
    per_record = (length + 511) / 512;
    record     = block / per_record;
    part       = block % per_record;
    count      = (length - 512 * part < 512) ? length - 512 * part : 512;
    text = $sformatf("%04x%02x%02x%08x%04x%04x%04x%04x%04x%04x%04x%04x", 16'h5749, 8'd1, 8'd4,
                     32'(frame), 16'(generation), 16'(flags), 16'(record / 32), 16'(record % 32),
                     16'(512 * part), 16'(block), 16'(blocks_of(length)), 16'd0);
    for (int n = 0; n < count; n++)
      text = {text, defined ? $sformatf("%04x", sample(record / 32, record % 32, 512 * part + n))
                            : "????"};
    return text;
  endfunction

  task automatic read_block(input int length, input int frame, input int generation,
                            input int flags, input int block, input bit defined,
                            input string what);
    int    wrong;
    string result;
    if (snap_status[1:0] != 2'd3) begin
      verdict(1'b0, $sformatf("%s: block %0d not asked for, state %0d", what, block,
                              snap_status[1:0]));
      return;
    end
    wrong = packets_wrong;
    expected.push_back(block_payload(length, frame, generation, flags, block, defined));
    packets_due++;
    control({16'(block), 16'h0008});
    wait_until(2, packets_due, $sformatf("%s: block %0d sent", what, block));
    wait_until(1, 0, $sformatf("%s: block %0d finished", what, block));
    if (defined) result = "as copied";
    else         result = "header and length";
    verdict(packets_seen == packets_due && packets_wrong == wrong,
            $sformatf("%s: block %0d %s", what, block, result));
  endtask

  task automatic record_done(input int frame, input int generation, input int flags,
                             input int firing);
    snap_record_tag            = '0;
    snap_record_tag.frame      = FRAME_W'(frame);
    snap_record_tag.firing     = 5'(firing);
    snap_record_tag.element    = 5'(firing);
    snap_record_tag.generation = GEN_W'(generation);
    snap_record_tag.snapshot   = 1'b1;
    snap_record_tag.flags      = 16'(flags);
    snap_record_tag.buffer     = firing[0];
    snap_record_done           = 1'b1;
    @(negedge clk_img);
    snap_record_done           = 1'b0;
    snap_record_tag            = '0;
  endtask

  // Pass control reports a loss two cycles after the frame's last record
  task automatic frame_lost(input int frame);
    snap_lost_number = 32'(frame);
    snap_frame_lost  = 1'b1;
    @(negedge clk_img);
    snap_frame_lost  = 1'b0;
    snap_lost_number = '0;
  endtask

  task automatic img_reset(input int cycles);
    rst_img = 1'b1;
    img_cycles(cycles);
    rst_img = 1'b0;
    @(negedge clk_img);
  endtask

  task automatic wait_sram(input string what);
    int waited = 0;
    while (sram_in_reset && waited < TIMEOUT) begin
      @(negedge clk_img);
      waited++;
    end
    check(waited < TIMEOUT, {what, ": sram out of reset"});
    img_cycles(20);
  endtask

  task automatic expect_held(input int length, input string what);
    int waited = 0;
    while (snap_status[1:0] != 2'd3 && waited < HOLD_LIMIT) begin
      @(negedge clk_img);
      waited++;
    end
    verdict(snap_status[1:0] == 2'd3, $sformatf("%s: held within %0d cycles", what, HOLD_LIMIT));
    verdict(int'(snap_status[31:16]) == blocks_of(length),
            $sformatf("%s: %0d blocks, %0d expected", what, snap_status[31:16], blocks_of(length)));
  endtask

  task automatic expect_requested(input int cycles, input string what);
    bit steady = 1'b1;
    repeat (cycles) begin
      if (snap_status[1:0] != 2'd1) steady = 1'b0;
      @(negedge clk_img);
    end
    verdict(steady, $sformatf("%s: requested for %0d cycles", what, cycles));
  endtask

  // A scenario that failed can leave the state anywhere but idle, and only a
  // power-up reset clears it. The next scenario then starts from one, with
  // the blocks it was still waiting for forgotten.
  task automatic start_scenario(input string what);
    if (snap_status[1:0] != 2'd0) begin
      $display("%s: power-up reset, state %0d at the start", what, snap_status[1:0]);
      expected.delete();
      packets_due = packets_seen;
      rst_counts  = 1'b1;
      img_reset(10);
      rst_counts  = 1'b0;
      wait_sram(what);
    end
  endtask

  task automatic release_snapshot(input string what);
    control(32'h2);
    @(negedge clk_img);
    verdict(snap_status[1:0] == 2'd0, {what, ": idle after release"});
  endtask

  // Normal capture, one block read back
  task automatic capture_again(input int frame, input string what);
    start_scenario(what);
    record_base = 0;
    capture(16, frame, 2, SNAPSHOT);
    read_block(16, frame, 2, SNAPSHOT, 411, 1'b1, what);
    release_snapshot(what);
  endtask

  task automatic lost_whole(input int length, input int frame, input int generation);
    string what;
    int    writes;
    int    flags;
    what = $sformatf("lost whole, %0d samples", length);
    start_scenario(what);
    request_snapshot();
    writes      = bank_writes();
    copy_length = 12'(length);
    record_done(frame, generation, ADC_LOST | (1 << FLAG_ADC0), 0);
    img_cycles(30);
    record_done(frame, generation, ADC_LOST | (2 << FLAG_ADC0), 1);
    img_cycles(1);
    verdict(snap_status[1:0] == 2'd1, {what, ": requested until the loss"});
    frame_lost(frame);
    expect_held(length, what);

    flags = ADC_LOST | (3 << FLAG_ADC0) | SNAPSHOT | PASS_CUT;
    read_block(length, frame, generation, flags, 5, 1'b0, what);
    read_block(length, frame, generation, flags, blocks_of(length) - 1, 1'b0, what);
    verdict(bank_writes() == writes, $sformatf("%s: %0d bank writes", what, bank_writes() - writes));
    release_snapshot(what);
  endtask

  task automatic lost_other(input int frame, input int generation);
    string what;
    what = "loss of another frame";
    start_scenario(what);
    request_snapshot();
    copy_length = 12'd16;
    frame_lost(frame - 1);
    expect_requested(40, {what, ", no snapshot record yet"});

    record_done(frame, generation, 0, 0);
    img_cycles(1);
    frame_lost(frame + 1);
    expect_requested(40, {what, ", after a snapshot record"});

    record_base = 0;
    copy_frame(16, frame, generation, SNAPSHOT);
    read_block(16, frame, generation, SNAPSHOT, 1023, 1'b1, what);
    release_snapshot(what);
  endtask

  task automatic closed_uncopied(input int frame, input int generation);
    string what;
    int    writes;
    int    flags;
    what  = "closed with no copy";
    flags = SNAPSHOT | PASS_CUT | ADC_SLIP | ADC_RESET;
    start_scenario(what);
    request_snapshot();
    writes      = bank_writes();
    copy_length = 12'd600;
    record_done(frame, generation, ADC_SLIP, 0);
    img_cycles(20);
    record_done(frame, generation, ADC_SLIP, 1);
    img_cycles(10);
    verdict(snap_status[1:0] == 2'd1, {what, ": requested until the close"});
    close_frame(frame, generation, flags);
    expect_held(600, what);

    read_block(600, frame, generation, flags, 0, 1'b0, what);
    read_block(600, frame, generation, flags, 2047, 1'b0, what);
    verdict(bank_writes() == writes, $sformatf("%s: %0d bank writes", what, bank_writes() - writes));
    release_snapshot(what);
  endtask

  task automatic reset_after_record(input int frame, input int generation);
    string what;
    int    writes;
    int    flags;
    what  = "img reset after a snapshot record";
    flags = ADC_LOST | (4 << FLAG_ADC0) | SNAPSHOT | IMG_RESET | SRAM_RESET;
    start_scenario(what);
    request_snapshot();
    writes      = bank_writes();
    copy_length = 12'd1100;
    record_done(frame, generation, ADC_LOST | (4 << FLAG_ADC0), 0);
    img_cycles(3);
    img_reset(10);
    verdict(snap_status[1:0] == 2'd3, {what, ": held in the first cycle after the reset"});
    verdict(int'(snap_status[31:16]) == blocks_of(1100),
            $sformatf("%s: %0d blocks, %0d expected", what, snap_status[31:16], blocks_of(1100)));

    wait_sram(what);
    read_block(1100, frame, generation, flags, 1538, 1'b0, what);
    read_block(1100, frame, generation, flags, 3071, 1'b0, what);
    verdict(bank_writes() == writes, $sformatf("%s: %0d bank writes", what, bank_writes() - writes));
    release_snapshot(what);
  endtask

  task automatic reset_before_record(input int frame, input int generation);
    string what;
    what = "img reset with no snapshot record";
    start_scenario(what);
    request_snapshot();
    img_cycles(3);
    img_reset(10);
    expect_requested(60, what);

    wait_sram(what);
    record_base = 0;
    copy_frame(16, frame, generation, SNAPSHOT | ADC_SLIP);
    read_block(16, frame, generation, SNAPSHOT | ADC_SLIP, 640, 1'b1, what);
    release_snapshot(what);
  endtask

  task automatic uncopied_frames(input int seed);
    int frame;
    frame = 32'h0005_0000 + 64 * seed;
    lost_whole(16, frame, 9);
    capture_again(frame + 1, "capture after a loss of 16 samples");
    lost_whole(1100, frame + 2, 10);
    capture_again(frame + 3, "capture after a loss of 1100 samples");
    lost_other(frame + 5, 11);
    closed_uncopied(frame + 6, 12);
    reset_after_record(frame + 7, 13);
    reset_before_record(frame + 8, 14);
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

    fd = $fopen({vectors, "/snapshot_records.hex"}, "r");
    if (fd == 0) fail("missing snapshot_records.hex");
    else begin
      int value;
      while ($fscanf(fd, "%h", value) == 1) records.push_back(16'(value));
      $fclose(fd);
    end
    load_expected({vectors, "/snapshot_expected.txt"});

    img_cycles(5);
    rst_img    = 1'b0;
    rst_counts = 1'b0;
    img_cycles(3);
    @(posedge clk_sram);
    rst_sram_pll <= 1'b0;
    @(posedge clk_eth);
    rst_eth <= 1'b0;
    img_cycles(40);

    if ($test$plusargs("load")) begin
      load_running = 1'b1;
      fork
        begin
          load_passes();
          load_running = 1'b0;
        end
      join_none
    end

    fd = $fopen({vectors, "/snapshot_script.txt"}, "r");
    if (fd == 0) fail("missing snapshot_script.txt");
    while (fd != 0 && $fgets(line, fd)) begin
      string command;
      int    a, b, c, d;
      void'($sscanf(line, "%s", command));
      case (command)
        "C": begin
          void'($sscanf(line, "C %d %d %d %h", a, b, c, d));
          capture(a, b, c, d);
        end
        "A": begin
          void'($sscanf(line, "A %d", a));
          control(32'h4);
          @(negedge clk_img);
          check(snap_status[4], "sending after send all");
          packets_due += a;
          wait_until(2, packets_due, $sformatf("%0d blocks sent", a));
          wait_until(1, 0, "send all finished");
        end
        "B": begin
          void'($sscanf(line, "B %d", a));
          control({16'(a), 16'h0008});
        end
        "W": begin
          void'($sscanf(line, "W %d", a));
          packets_due += a;
          wait_until(2, packets_due, $sformatf("%0d requested blocks sent", a));
          wait_until(1, 0, "requests finished");
        end
        "X": begin
          control(32'h2);
          @(negedge clk_img);
          check(snap_status[1:0] == 2'd0, "released");
          record_base += 32 * 32 * record_length;
        end
        "I": begin
          void'($sscanf(line, "I %d", a));
          img_cycles(a);
        end
        "E": break;
        default: fail($sformatf("unknown script line: %s", line));
      endcase
    end
    if (fd != 0) $fclose(fd);

    load_stop = 1'b1;
    img_cycles(1000);
    wait (!load_running);
    uncopied_frames(seed);
    if ($test$plusargs("load")) begin
      check(passes_done > 10, $sformatf("%0d passes ran under the copies and readouts", passes_done));
      $display("load: %0d passes, %0d img cycles each on average, %0d sums checked", passes_done,
               pass_cycles / (passes_done == 0 ? 1 : passes_done), sums_checked);
    end
    check(expected.size() == 0, $sformatf("%0d expected packets never came", expected.size()));
    check(packets_dropped == 0, "no readout packet dropped");
    check(!protocol_error, "no protocol error");
    check(dut.u_snapshot.u_banks.u_grant_spacing.strobes > 0,
          $sformatf("%0d block read grants checked for spacing",
                    dut.u_snapshot.u_banks.u_grant_spacing.strobes));
    check(u_sram_a.errors + u_sram_b.errors + u_sram_c.errors == 0,
          $sformatf("SRAM bus checks, %0d errors", u_sram_a.errors + u_sram_b.errors + u_sram_c.errors));
    $display("packets %0d, bank accesses A %0d/%0d B %0d/%0d C %0d/%0d", packets_seen,
             u_sram_a.reads, u_sram_a.writes, u_sram_b.reads, u_sram_b.writes,
             u_sram_c.reads, u_sram_c.writes);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    longint limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 20000;
    #(limit_us * 64'd1_000_000);
    fail("simulation time limit");
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
