// ===========================================================================
// tb_pkg.sv
// Testbench scoreboard, case files and Ethernet functions
// ===========================================================================

`timescale 1ps/1ps

package tb_pkg;

  // -------------------------------------------------------------------------
  // Scoreboard
  // -------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  function automatic void pass(string what);
    passed++;
    $display("[%0t] PASS %s", $time, what);
  endfunction

  function automatic void fail(string what);
    failed++;
    $display("[%0t] FAIL %s", $time, what);
  endfunction

  function automatic void check(bit ok, string what);
    if (ok) pass(what);
    else    fail(what);
  endfunction

  function automatic void summary();
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  // -------------------------------------------------------------------------
  // Number parsing, decimal or 0x-prefixed hexadecimal
  // -------------------------------------------------------------------------
  function automatic bit parse_number(string text, output longint value);
    string digits;
    bit    negative = 1'b0;
    value = 0;
    if (text.len() == 0) return 1'b0;
    if (text[0] == "-") begin
      negative = 1'b1;
      text     = text.substr(1, text.len() - 1);
    end
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X")) begin
      digits = text.substr(2, text.len() - 1);
      for (int i = 0; i < digits.len(); i++) begin
        byte c = digits[i];
        if      (c >= "0" && c <= "9") value = value * 16 + (c - "0");
        else if (c >= "a" && c <= "f") value = value * 16 + (c - "a" + 10);
        else if (c >= "A" && c <= "F") value = value * 16 + (c - "A" + 10);
        else if (c != "_") return 1'b0;
      end
    end else begin
      for (int i = 0; i < text.len(); i++) begin
        byte c = text[i];
        if (c >= "0" && c <= "9") value = value * 10 + (c - "0");
        else if (c != "_") return 1'b0;
      end
    end
    if (negative) value = -value;
    return 1'b1;
  endfunction

  // Splits a line into words, dropping a trailing comment
  function automatic void split_words(string line, ref string words[$]);
    string word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      byte c = line[i];
      if (c == "#") break;
      if (c == " " || c == "\t" || c == "\n" || c == "\r" || c == "=") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else
        word = {word, string'(c)};
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  // -------------------------------------------------------------------------
  // Test case files
  // -------------------------------------------------------------------------
  class case_data;
    string       dir;
    string       meta[string];
    int          frames;
    int          data_frames;
    int          columns;
    int          rows;
    int          window_start;
    int          window_len;
    int          adc_latency;
    logic [11:0] adc[];
    logic [15:0] image[];
    logic [15:0] flags[];
    logic [31:0] gates[];        // amplitude in 31:16, row in 15:0
    bit          has_gates;

    // Frame rules, exact unless frame_rules.txt says otherwise
    string       rule_kind[];
    logic [15:0] rule_required[];
    logic [15:0] rule_allowed[];
    bit          rule_lossy[];

    // Images with silent ADCs, keyed by frame * 16 + ADC mask
    logic [15:0] silent_image[int][];
    logic [31:0] silent_gates[int][];

    // Peak-hold readouts in script order, each as its packets' payload words.
    // A word may also take its value in peak_cut, which an abandoned fold
    // gives to the pixels it reached.
    int          peak_packets[$];
    int          peak_words[$];
    int          peak_first[$];
    logic [15:0] peak_payload[$];
    logic [15:0] peak_cut[$];

    // Snapshot, when the case takes one
    int          snapshot_frame = -1;
    int          snapshot_generation;
    int          snapshot_flags;
    int          snapshot_record_len;
    int          snapshot_blocks;
    logic [15:0] snapshot[];

    // Device addresses the host talks to, the build defaults unless the
    // case's user sector holds a valid record
    longint      device_mac = 48'h02_57_46_44_00_01;
    longint      device_ip  = 32'hC0_A8_0A_02;
    logic [7:0]  flash_user[$];

    // Rate figures with their specification value and bounds, when listed
    string       rate_name[$];
    string       rate_value[$];
    string       rate_source[$];
    real         rate_low[$];
    real         rate_high[$];
    bit          rate_has_low[$];
    bit          rate_has_high[$];

    function automatic bit meta_int(string key, output int value, input int fallback = -1);
      longint parsed;
      if (!meta.exists(key)) begin
        value = fallback;
        return fallback >= 0;
      end
      if (!parse_number(meta[key], parsed)) return 1'b0;
      value = int'(parsed);
      return 1'b1;
    endfunction

    // Reads one hexadecimal value per line into values, skipping blank and
    // comment lines; returns the count or -1 when the file is missing.
    static function automatic int read_hex(string path, ref logic [31:0] values[$]);
      int    fd;
      string line;
      values.delete();
      fd = $fopen(path, "r");
      if (fd == 0) return -1;
      while ($fgets(line, fd) > 0) begin
        logic [31:0] value;
        string       words[$];
        split_words(line, words);
        if (words.size() == 0 || words[0].substr(0, 1) == "//") continue;
        if ($sscanf(words[0], "%h", value) != 1) begin
          $display("tb_pkg: bad line in %s: %s", path, line);
          $fclose(fd);
          return -1;
        end
        values.push_back(value);
      end
      $fclose(fd);
      return values.size();
    endfunction

    function automatic bit load(string case_dir);
      int          fd;
      string       line;
      logic [31:0] values[$];
      int          expected;

      dir = case_dir;

      // Metadata
      fd = $fopen({dir, "/meta.txt"}, "r");
      if (fd == 0) begin
        fail({"case: cannot open ", dir, "/meta.txt"});
        return 1'b0;
      end
      while ($fgets(line, fd) > 0) begin
        string words[$];
        split_words(line, words);
        if (words.size() >= 2) meta[words[0]] = words[1];
      end
      $fclose(fd);

      if (!meta_int("frames", frames) || !meta_int("columns", columns) ||
          !meta_int("rows", rows) || !meta_int("window_start", window_start) ||
          !meta_int("window_len", window_len, 0) || !meta_int("adc_latency", adc_latency, 16) ||
          !meta_int("data_frames", data_frames, frames) || (data_frames < 1 && frames > 0)) begin
        fail("case: meta.txt lacks frames, columns, rows or window_start");
        return 1'b0;
      end

      // ADC records
      expected = data_frames * 32 * 32 * window_len;
      if (read_hex({dir, "/adc.hex"}, values) != expected) begin
        fail($sformatf("case: adc.hex has %0d samples, %0d expected", values.size(), expected));
        return 1'b0;
      end
      adc = new[expected];
      foreach (values[i]) adc[i] = values[i][11:0];

      // Expected images and flags
      expected = frames * columns * rows;
      if (read_hex({dir, "/expected_image.hex"}, values) != expected) begin
        fail($sformatf("case: expected_image.hex has %0d values, %0d expected",
                       values.size(), expected));
        return 1'b0;
      end
      image = new[expected];
      foreach (values[i]) image[i] = values[i][15:0];

      if (read_hex({dir, "/expected_flags.txt"}, values) != frames) begin
        fail($sformatf("case: expected_flags.txt has %0d lines, %0d expected",
                       values.size(), frames));
        return 1'b0;
      end
      flags = new[frames];
      foreach (values[i]) flags[i] = values[i][15:0];

      // Gate results are optional
      has_gates = 1'b0;
      expected  = frames * columns * 4;
      case (read_hex({dir, "/expected_gates.hex"}, values))
        -1: ;
        expected: begin
          gates = new[expected];
          foreach (values[i]) gates[i] = values[i];
          has_gates = 1'b1;
        end
        default: begin
          fail($sformatf("case: expected_gates.hex has %0d values, %0d expected",
                         values.size(), expected));
          return 1'b0;
        end
      endcase

      if (!load_rules() || !load_readouts() || !load_rates()) return 1'b0;

      $display("tb_pkg: case %s, %0d frames of %0d x %0d, window %0d+%0d, ADC latency %0d",
               dir, frames, columns, rows, window_start, window_len, adc_latency);
      return 1'b1;
    endfunction

    // Optional frame rules and images with silent ADCs
    function automatic bit load_rules();
      int          fd;
      string       line;
      logic [31:0] values[$];
      int          count;
      int          block = 2 + columns * rows + columns * 4;

      rule_kind     = new[frames];
      rule_required = new[frames];
      rule_allowed  = new[frames];
      rule_lossy    = new[frames];
      foreach (rule_kind[i]) rule_kind[i] = "exact";

      fd = $fopen({dir, "/frame_rules.txt"}, "r");
      if (fd != 0) begin
        count = 0;
        while ($fgets(line, fd) > 0) begin
          string       words[$];
          logic [15:0] required, allowed;
          int          lossy;
          split_words(line, words);
          if (words.size() == 0) continue;
          if (count >= frames || words.size() != 4 || !(words[0] inside
              {"exact", "image", "flags", "silent", "recover", "snapshot", "lost"}) ||
              $sscanf(words[1], "%h", required) != 1 || $sscanf(words[2], "%h", allowed) != 1 ||
              $sscanf(words[3], "%d", lossy) != 1) begin
            fail({"case: bad line in frame_rules.txt: ", line});
            $fclose(fd);
            return 1'b0;
          end
          rule_kind[count]     = words[0];
          rule_required[count] = required;
          rule_allowed[count]  = allowed;
          rule_lossy[count]    = lossy != 0;
          count++;
        end
        $fclose(fd);
        if (count != frames) begin
          fail($sformatf("case: frame_rules.txt has %0d lines, %0d expected", count, frames));
          return 1'b0;
        end
      end

      count = read_hex({dir, "/expected_silent.hex"}, values);
      if (count == -1) return 1'b1;
      if (count % block != 0) begin
        fail($sformatf("case: expected_silent.hex has %0d values, not a multiple of %0d",
                       count, block));
        return 1'b0;
      end
      for (int at = 0; at < count; at += block) begin
        int key = int'(values[at]) * 16 + int'(values[at + 1][3:0]);
        silent_image[key] = new[columns * rows];
        silent_gates[key] = new[columns * 4];
        for (int n = 0; n < columns * rows; n++) silent_image[key][n] = values[at + 2 + n][15:0];
        for (int n = 0; n < columns * 4; n++)
          silent_gates[key][n] = values[at + 2 + columns * rows + n];
      end
      return 1'b1;
    endfunction

    // Peak-hold readouts, snapshot samples and the user sector, each optional
    function automatic bit load_readouts();
      logic [31:0] values[$];
      int          count;
      longint      parsed;

      count = read_hex({dir, "/expected_peak.hex"}, values);
      for (int at = 0; at < count; ) begin
        int packets, words;
        if (at + 2 > count) break;
        packets = int'(values[at]);
        words   = int'(values[at + 1]);
        at += 2;
        if (packets < 1 || words < 12 || at + packets * words > count) begin
          fail("case: expected_peak.hex is cut short");
          return 1'b0;
        end
        peak_packets.push_back(packets);
        peak_words.push_back(words);
        peak_first.push_back(peak_payload.size());
        for (int n = 0; n < packets * words; n++) peak_payload.push_back(values[at + n][15:0]);
        at += packets * words;
      end

      // Both files hold the same readouts, packets and header words
      peak_cut = peak_payload;
      count = read_hex({dir, "/expected_peak_cut.hex"}, values);
      if (count >= 0) begin
        int at = 0;
        bit same = count == 2 * peak_packets.size() + peak_payload.size();
        foreach (peak_packets[r]) begin
          if (!same) break;
          same = values[at] == peak_packets[r] && values[at + 1] == peak_words[r];
          at += 2;
          for (int n = 0; n < peak_packets[r] * peak_words[r]; n++) begin
            peak_cut[peak_first[r] + n] = values[at + n][15:0];
            if (n % peak_words[r] < 12 && values[at + n][15:0] != peak_payload[peak_first[r] + n])
              same = 1'b0;
          end
          at += peak_packets[r] * peak_words[r];
        end
        if (!same) begin
          fail("case: expected_peak_cut.hex does not follow expected_peak.hex");
          return 1'b0;
        end
      end

      if (meta.exists("snapshot_frame")) begin
        if (!meta_int("snapshot_frame", snapshot_frame) ||
            !meta_int("snapshot_generation", snapshot_generation) ||
            !meta_int("snapshot_flags", snapshot_flags) ||
            !meta_int("snapshot_record_len", snapshot_record_len) ||
            !meta_int("snapshot_blocks", snapshot_blocks)) begin
          fail("case: meta.txt has a snapshot frame without its fields");
          return 1'b0;
        end
        count = read_hex({dir, "/expected_snapshot.hex"}, values);
        if (count != 32 * 32 * snapshot_record_len) begin
          fail($sformatf("case: expected_snapshot.hex has %0d samples, %0d expected", count,
                         32 * 32 * snapshot_record_len));
          return 1'b0;
        end
        snapshot = new[count];
        foreach (values[i]) snapshot[i] = values[i][15:0];
      end

      if (meta.exists("device_mac")) begin
        if (!parse_number(meta["device_mac"], parsed)) return 1'b0;
        device_mac = parsed;
        if (!meta.exists("device_ip") || !parse_number(meta["device_ip"], parsed)) return 1'b0;
        device_ip = parsed;
      end

      count = read_hex({dir, "/flash_user.hex"}, values);
      foreach (values[i]) flash_user.push_back(values[i][7:0]);
      return 1'b1;
    endfunction

    // Optional rates.txt: figure, specification value and the low and high
    // bounds, '-' where there is none, and the source after a '#'
    function automatic bit load_rates();
      int    fd;
      string line;

      fd = $fopen({dir, "/rates.txt"}, "r");
      if (fd == 0) return 1'b1;
      while ($fgets(line, fd) > 0) begin
        string words[$];
        string source = "";
        real   bound[2];
        bit    has[2];
        for (int i = 0; i < line.len(); i++)
          if (line[i] == "#") begin
            source = line.substr(i + 1, line.len() - 1);
            while (source.len() > 0 && (source[0] == " "))
              source = source.substr(1, source.len() - 1);
            while (source.len() > 0 && (source[source.len() - 1] inside {"\n", "\r", " "}))
              source = source.substr(0, source.len() - 2);
            break;
          end
        split_words(line, words);
        if (words.size() == 0) continue;
        if (words.size() != 4) begin
          fail({"case: bad line in rates.txt: ", line});
          $fclose(fd);
          return 1'b0;
        end
        for (int k = 0; k < 2; k++) begin
          has[k]   = words[k + 2] != "-";
          bound[k] = 0.0;
          if (has[k] && $sscanf(words[k + 2], "%f", bound[k]) != 1) begin
            fail({"case: bad bound in rates.txt: ", line});
            $fclose(fd);
            return 1'b0;
          end
        end
        rate_name.push_back(words[0]);
        rate_value.push_back(words[1]);
        rate_source.push_back(source);
        rate_low.push_back(bound[0]);
        rate_high.push_back(bound[1]);
        rate_has_low.push_back(has[0]);
        rate_has_high.push_back(has[1]);
      end
      $fclose(fd);
      if (rate_name.size() == 0) begin
        fail("case: rates.txt lists no figure");
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Converter input at analog time t samples after the trigger edge
    function automatic logic [11:0] sample(int frame, int firing, int channel, longint t);
      int index;
      if (frame < 0 || frame >= frames || t < window_start || t >= window_start + window_len)
        return '0;
      index = (((frame % data_frames) * 32 + firing) * 32 + channel) * window_len;
      index += t - window_start;
      return adc[index];
    endfunction
  endclass

  case_data test_case;

  function automatic logic [11:0] analog_sample(int frame, int firing, int channel, longint t);
    if (test_case == null) return '0;
    return test_case.sample(frame, firing, channel, t);
  endfunction

  // -------------------------------------------------------------------------
  // Ethernet frames between the PHY and the host
  // -------------------------------------------------------------------------
  class eth_frame;
    byte unsigned data[$];
    longint       time_ps;      // when the host took it from the PHY
  endclass

  eth_frame to_device[$];
  eth_frame from_device[$];
  int       from_device_count = 0;     // frames pushed, for waiting on

  // -------------------------------------------------------------------------
  // ADC faults, armed by the ADC model when the named firing is triggered
  // -------------------------------------------------------------------------
  typedef struct {
    int     adc;
    string  kind;       // drop_word, drop_eclk or stop_clock
    int     frame;
    int     firing;
    longint offset;     // samples after the trigger edge
    longint length;     // samples, stop_clock only
  } adc_fault_t;

  adc_fault_t adc_faults[$];

  // Times of each ADC's clock stop and of the device's loss report
  longint adc_stop_time [4] = '{-1, -1, -1, -1};
  longint adc_lost_time [4] = '{-1, -1, -1, -1};

  // Resets seen per domain after power-up, counted by the testbench
  int reset_count[string];

  // Receive clock cut, armed by the host and applied by the testbench
  longint rx_cut_ps    = 0;
  bit     rx_cut_armed = 1'b0;

  // Reference clock stop, applied by the testbench
  longint ref_stop_ps = 0;

  // Ports seen in the first cycle after their reset ends, in all and for
  // the ports of each ADC group
  int release_checks   = 0;
  int release_failures = 0;
  int adc_release_checks   [4] = '{0, 0, 0, 0};
  int adc_release_failures [4] = '{0, 0, 0, 0};

  // Start of each ADC domain's last reset, after the latest trigger edge
  longint adc_reset_offset [4] = '{-1, -1, -1, -1};

  // Peak-hold read-modify-writes of the SRAM banks at a host reset of sram:
  // bank drains seen, reads whose write was still due as the bank took the
  // hold, and reads whose write never came before the bank was reset
  int peak_drains    = 0;
  int peak_in_flight = 0;
  int peak_lost      = 0;

  // Data packets of each frame as the host received them: image and gate
  // packets, their UDP payload and line bytes, and the last arrival
  int     stream_image_packets [int];
  int     stream_gate_packets  [int];
  longint stream_image_bytes   [int];
  longint stream_gate_bytes    [int];
  longint stream_line_bytes    [int];
  longint stream_last_ps       [int];
  int     stream_flagged       [int];

  // Peak-hold readouts, from the request's answer to the last packet
  longint peak_readout_ps[$];

  // Configuration flash frames and reconfig_n pulses seen by the testbench
  int     flash_frames      = 0;
  longint reload_fall[$];
  longint reload_width[$];
  bit     reload_flash_busy[$];
  int     reloads_expected  = 0;

  // ADC whose group holds the instance at path, or -1
  function automatic int adc_group_of(string path);
    string key = "u_adc_capture.g_adc[";
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) begin
        byte digit = path[i + key.len()];
        if (digit >= "0" && digit <= "3") return digit - "0";
      end
    return -1;
  endfunction

  function automatic bit add_adc_fault(int adc, string kind, int frame, int firing,
                                       longint offset, longint length);
    adc_fault_t fault;
    if (adc < 0 || adc > 3 || !(kind inside {"drop_word", "drop_eclk", "stop_clock"})) return 1'b0;
    fault.adc    = adc;
    fault.kind   = kind;
    fault.frame  = frame;
    fault.firing = firing;
    fault.offset = offset;
    fault.length = length;
    adc_faults.push_back(fault);
    return 1'b1;
  endfunction

  // ADC clocks held off, the interlock pin, a receive clock stop and the
  // status LEDs, driven or watched by the testbench for the host
  logic [3:0] adc_clock_off = '0;
  bit         interlock_low = 1'b0;
  longint     rxc_stop_ps   = 0;
  logic [3:0] led_pins      = '0;

  // ADC SPI frames at the pins, per chip select
  int          spi_frames    [4] = '{0, 0, 0, 0};
  int          spi_last_bits [4] = '{0, 0, 0, 0};
  logic [23:0] spi_last_word [4] = '{24'd0, 24'd0, 24'd0, 24'd0};
  longint      spi_start_ps  [4] = '{-1, -1, -1, -1};
  longint      spi_end_ps    [4] = '{-1, -1, -1, -1};

  function automatic logic [31:0] crc32(const ref byte unsigned data[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Ones-complement sum for IPv4 and UDP checksums
  function automatic logic [31:0] add16(logic [31:0] sum, const ref byte unsigned data[$],
                                        input int first, input int count);
    for (int i = 0; i < count; i += 2) begin
      logic [15:0] word;
      word = {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
      sum += word;
    end
    return sum;
  endfunction

  function automatic logic [15:0] fold16(logic [31:0] sum);
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

endpackage
