// ===========================================================================
// rate_monitor.sv
// Frame, pass, SRAM and link rates against their bounds
// ===========================================================================

`timescale 1ps/1ps

module rate_monitor (
  input wire [31:0]       pulse_trig,

  input wire              clk_img,
  input wire              record_done,
  input wire              pass_start,
  input wire [4:0]        pass_element,
  input wire              pass_open,
  input wire              pass_region,
  input wire              pass_first,
  input wire              pass_close,
  input wire              pass_drained,
  input wire [1:0]        das_valid,
  input wire [1:0]        das_last,
  input wire              frame_closed,
  input wire [15:0]       frame_closed_flags,
  input wire [31:0]       flagged_frames,
  input wire [31:0]       pass_cut_count,

  input wire              clk_eth,
  input wire              image_dropped,
  input wire [31:0]       tx_dropped,

  input wire [2:0]        bank_clk,
  input wire [2:0]        bank_cen,
  input wire [2:0][20:0]  bank_addr
);

  import tb_pkg::*;

  localparam int     BANKS          = 3;
  localparam real    LINK_BYTES_S   = 125.0e6;
  // Spec 17 reckons the payload left in full-size datagrams, 1,472 bytes
  // of UDP payload in 1,538 bytes of line time
  localparam real    DATAGRAM_SHARE = 1472.0 / 1538.0;
  localparam longint PS_PER_S       = 64'd1_000_000_000_000;

  // The previous frame's read and fold overlap the passes of firings 0 and
  // 1, and the passes of firings 2 to 5 can start late behind them, so each
  // group has bounds of its own. This holds while the frame read starts at
  // the frame close, as it does in a case without a held readout.
  localparam int     OVERLAPPED_LAST = 1;
  localparam int     DELAYED_LAST    = 5;

  // -------------------------------------------------------------------------
  // SRAM accesses at the bank pins
  // -------------------------------------------------------------------------
  bank_traffic u_bank_a (.clk (bank_clk[0]), .cen (bank_cen[0]), .addr (bank_addr[0]));
  bank_traffic u_bank_b (.clk (bank_clk[1]), .cen (bank_cen[1]), .addr (bank_addr[1]));
  bank_traffic u_bank_c (.clk (bank_clk[2]), .cen (bank_cen[2]), .addr (bank_addr[2]));

  typedef struct {
    longint cycles   [BANKS];
    longint accesses [BANKS];
    longint region   [BANKS][2];
  } bank_sample_t;

  function automatic bank_sample_t bank_sample();
    bank_sample_t sample;
    sample.cycles[0]   = u_bank_a.cycles;
    sample.cycles[1]   = u_bank_b.cycles;
    sample.cycles[2]   = u_bank_c.cycles;
    sample.accesses[0] = u_bank_a.accesses;
    sample.accesses[1] = u_bank_b.accesses;
    sample.accesses[2] = u_bank_c.accesses;
    for (int r = 0; r < 2; r++) begin
      sample.region[0][r] = u_bank_a.region_accesses[r];
      sample.region[1][r] = u_bank_b.region_accesses[r];
      sample.region[2][r] = u_bank_c.region_accesses[r];
    end
    return sample;
  endfunction

  // -------------------------------------------------------------------------
  // Triggers and frame starts
  // -------------------------------------------------------------------------
  longint       trigger_ps[$];
  longint       frame_start_ps[$];
  bank_sample_t frame_start_banks[$];
  logic [31:0]  trig_last = '0;

  always @(pulse_trig) begin
    logic [31:0] rising;
    rising    = pulse_trig & ~trig_last;
    trig_last = pulse_trig;
    for (int k = 0; k < 32; k++)
      if (rising[k]) begin
        trigger_ps.push_back($time);
        if (k == 0) begin
          frame_start_ps.push_back($time);
          frame_start_banks.push_back(bank_sample());
        end
      end
  end

  // -------------------------------------------------------------------------
  // Passes in img cycles
  // -------------------------------------------------------------------------
  typedef struct {
    longint       start_cycle;
    int           element;
    bit           first;
    bit           region;
    int           lanes_done;
    longint       last_cycle;
    longint       close_cycle;
    bit           drained;
    longint       drained_ps;
    bank_sample_t opened;
    bank_sample_t ended;
  } pass_t;

  pass_t  passes[$];
  longint record_done_ps[$];
  longint img_cycle      = 0;
  int     frames_closed  = 0;
  int     frames_flagged = 0;

  always @(posedge clk_img) begin
    img_cycle++;
    if (record_done) record_done_ps.push_back($time);

    if (pass_start) begin
      pass_t entry;
      entry.start_cycle = img_cycle;
      entry.element     = int'(pass_element);
      entry.first       = 1'b0;
      entry.region      = 1'b0;
      entry.lanes_done  = 0;
      entry.last_cycle  = -1;
      entry.close_cycle = -1;
      entry.drained     = 1'b0;
      entry.drained_ps  = -1;
      passes.push_back(entry);
    end

    if (passes.size() > 0) begin
      int n;
      n = passes.size() - 1;
      if (pass_open) begin
        passes[n].first  = pass_first;
        passes[n].region = pass_region;
        passes[n].opened = bank_sample();
      end
      for (int lane = 0; lane < 2; lane++)
        if (das_valid[lane] && das_last[lane]) begin
          passes[n].lanes_done++;
          if (passes[n].lanes_done == 2) passes[n].last_cycle = img_cycle;
        end
      if (pass_close) passes[n].close_cycle = img_cycle;
      if (pass_drained && !passes[n].drained) begin
        passes[n].drained    = 1'b1;
        passes[n].drained_ps = $time;
        passes[n].ended      = bank_sample();
        note_pass(n);
      end
    end

    if (frame_closed) begin
      frames_closed++;
      if (frame_closed_flags != '0) frames_flagged++;
    end
  end

  // One line per pass, so that a long run shows its progress
  function automatic void note_pass(int n);
    pass_t  pass = passes[n];
    longint trigger = (n < trigger_ps.size()) ? trigger_ps[n] : -1;
    string  kind = "";
    if (pass.first) kind = " first";
    $display("[%0t] rates: pass %0d, firing %0d%s, %0d img cycles to its last pixel, drained %0.2f us after its trigger, bank accesses %0d %0d %0d",
             $time, n, pass.element, kind,
             pass.last_cycle - pass.start_cycle,
             (trigger < 0) ? -1.0 : real'(pass.drained_ps - trigger) / 1.0e6,
             pass.ended.region[0][pass.region] - pass.opened.region[0][pass.region],
             pass.ended.region[1][pass.region] - pass.opened.region[1][pass.region],
             pass.ended.region[2][pass.region] - pass.opened.region[2][pass.region]);
  endfunction

  // -------------------------------------------------------------------------
  // Dropped image and gate packets
  // -------------------------------------------------------------------------
  int drop_strobes = 0;

  always @(posedge clk_eth)
    if (image_dropped) drop_strobes++;

  // -------------------------------------------------------------------------
  // Figures
  // -------------------------------------------------------------------------
  real   samples[string][$];
  string notes[string];

  function automatic void add(string name, real value);
    samples[name].push_back(value);
  endfunction

  function automatic string pass_figure(string name, int firing);
    if (firing <= OVERLAPPED_LAST) return {name, "_overlapped"};
    if (firing <= DELAYED_LAST)    return {name, "_delayed"};
    return name;
  endfunction

  function automatic real microseconds(longint ps);
    return real'(ps) / 1.0e6;
  endfunction

  function automatic void gather();
    int     frames  = test_case.frames;
    int     columns = test_case.columns;
    int     image_per_frame = columns / 4;
    int     gates_per_frame = (columns + 31) / 32;
    longint delivered[$];
    int     delivered_frame[$];
    real    frame_period_s = 0.0;

    // Triggers and frames
    for (int n = 1; n < trigger_ps.size(); n++)
      add("firing_period_us", microseconds(trigger_ps[n] - trigger_ps[n - 1]));
    for (int f = 1; f < frame_start_ps.size(); f++)
      add("frame_period_us", microseconds(frame_start_ps[f] - frame_start_ps[f - 1]));
    if (frame_start_ps.size() > 1)
      frame_period_s = real'(frame_start_ps[frame_start_ps.size() - 1] - frame_start_ps[0]) /
                       real'(frame_start_ps.size() - 1) / real'(PS_PER_S);

    // Frames at the host, complete when every image and gate packet came
    for (int f = 0; f < frames; f++)
      if (stream_last_ps.exists(f) && stream_image_packets[f] == image_per_frame &&
          stream_gate_packets[f] == gates_per_frame) begin
        delivered.push_back(stream_last_ps[f]);
        delivered_frame.push_back(f);
        if (f < frame_start_ps.size())
          add("delivery_latency_us", microseconds(stream_last_ps[f] - frame_start_ps[f]));
        add("image_bytes_per_frame", real'(stream_image_bytes[f]));
        add("gate_bytes_per_frame", real'(stream_gate_bytes[f]));
        add("line_bytes_per_frame", real'(stream_line_bytes[f]));
        if (frame_period_s > 0.0)
          add("payload_left_mb_per_s",
              (LINK_BYTES_S - real'(stream_line_bytes[f]) / frame_period_s) * DATAGRAM_SHARE / 1.0e6);
      end
    add("frames_delivered", real'(delivered.size()));
    for (int n = 1; n < delivered.size(); n++)
      if (delivered_frame[n] == delivered_frame[n - 1] + 1)
        add("delivery_interval_us", microseconds(delivered[n] - delivered[n - 1]));
    if (delivered.size() > 1)
      add("frame_rate_per_s", real'(delivered_frame[delivered.size() - 1] - delivered_frame[0]) *
                              real'(PS_PER_S) / real'(delivered[delivered.size() - 1] - delivered[0]));

    for (int n = 0; n < record_done_ps.size() && n < trigger_ps.size(); n++)
      add("record_complete_us", microseconds(record_done_ps[n] - trigger_ps[n]));

    // Passes, which follow the firings one for one in a case without a
    // snapshot
    for (int n = 0; n < passes.size(); n++) begin
      pass_t pass = passes[n];
      longint region_total = 0;
      if (!pass.drained || pass.last_cycle < 0) continue;
      if (pass.element != n % 32) begin
        notes["pass_img_cycles"] = $sformatf("pass %0d images firing %0d, not %0d", n,
                                             pass.element, n % 32);
        break;
      end
      add(pass_figure("pass_img_cycles", pass.element), real'(pass.last_cycle - pass.start_cycle));
      if (n < trigger_ps.size())
        add(pass_figure("pass_end_us", pass.element), microseconds(pass.drained_ps - trigger_ps[n]));
      for (int b = 0; b < BANKS; b++) begin
        longint count  = pass.ended.region[b][pass.region] - pass.opened.region[b][pass.region];
        longint cycles = pass.ended.cycles[b] - pass.opened.cycles[b];
        region_total += count;
        add(pass.first ? "sram_first_pass_bank" : "sram_pass_bank", real'(count));
        if (cycles > 0)
          add("bank_busy_pass_percent",
              100.0 * real'(pass.ended.accesses[b] - pass.opened.accesses[b]) / real'(cycles));
      end
      add(pass.first ? "sram_first_pass_total" : "sram_pass_total", real'(region_total));
    end
    for (int f = 0; f < frames; f++) begin
      int count = 0;
      foreach (passes[n])
        if (n / 32 == f && passes[n].drained) count++;
      add("passes_per_frame", real'(count));
    end

    // Whole frame periods at the SRAM pins
    for (int f = 1; f < frame_start_banks.size(); f++) begin
      bank_sample_t first  = frame_start_banks[f - 1];
      bank_sample_t last   = frame_start_banks[f];
      real          window = real'(frame_start_ps[f] - frame_start_ps[f - 1]) / real'(PS_PER_S);
      longint       total  = 0;
      for (int b = 0; b < BANKS; b++) begin
        longint count = last.accesses[b] - first.accesses[b];
        total += count;
        add("sram_rate_bank_m_per_s", real'(count) / window / 1.0e6);
        add("bank_busy_frame_percent",
            100.0 * real'(count) / real'(last.cycles[b] - first.cycles[b]));
      end
      add("sram_rate_total_m_per_s", real'(total) / window / 1.0e6);
    end

    // Drops and flags, counted in the device and read as its registers
    add("packets_dropped", real'(drop_strobes));
    add("packets_dropped", real'(tx_dropped));
    add("passes_cut", real'(pass_cut_count));
    add("flagged_frames", real'(flagged_frames));
    add("flagged_frames", real'(frames_flagged));
    foreach (stream_flagged[f]) add("flagged_frames_at_host", real'(stream_flagged[f]));

    foreach (peak_readout_ps[n]) add("peak_readout_us", microseconds(peak_readout_ps[n]));
  endfunction

  function automatic string spread(string name);
    real values[$] = samples[name];
    real low, high, total = 0.0;
    int  count = values.size();
    low  = values[0];
    high = values[0];
    foreach (values[n]) begin
      if (values[n] < low)  low  = values[n];
      if (values[n] > high) high = values[n];
      total += values[n];
    end
    if (count == 1 || low == high)
      return $sformatf("%0d x %0.2f", count, low);
    return $sformatf("%0d from %0.2f to %0.2f, mean %0.2f", count, low, high, total / count);
  endfunction

  // Every figure that rates.txt lists must have been measured and lie
  // within its bounds; a figure it does not list is only printed
  function automatic void report();
    bit listed[string];

    if (test_case == null || test_case.rate_name.size() == 0) return;
    gather();
    $display("tb: %0d passes, %0d frames closed by pass control, %0d triggers",
             passes.size(), frames_closed, trigger_ps.size());

    foreach (test_case.rate_name[i]) begin
      string name  = test_case.rate_name[i];
      string bound = $sformatf("%s to %s",
                               test_case.rate_has_low[i]  ? $sformatf("%0.2f", test_case.rate_low[i])  : "-",
                               test_case.rate_has_high[i] ? $sformatf("%0.2f", test_case.rate_high[i]) : "-");
      int    outside = 0;
      real   values[$];
      listed[name] = 1'b1;
      if (!samples.exists(name) || samples[name].size() == 0) begin
        fail($sformatf("rate %s: not measured%s, specification %s, bound %s, %s", name,
                       notes.exists(name) ? {" (", notes[name], ")"} : "",
                       test_case.rate_value[i], bound, test_case.rate_source[i]));
        continue;
      end
      values = samples[name];
      foreach (values[n])
        if ((test_case.rate_has_low[i] && values[n] < test_case.rate_low[i]) ||
            (test_case.rate_has_high[i] && values[n] > test_case.rate_high[i]))
          outside++;
      check(outside == 0 && !notes.exists(name),
            $sformatf("rate %s: %s, %0d outside, specification %s, bound %s, %s", name,
                      spread(name), outside, test_case.rate_value[i], bound,
                      test_case.rate_source[i]));
    end

    foreach (samples[name])
      if (!listed.exists(name) && samples[name].size() > 0)
        $display("tb: rate %s: %s, no bound listed", name, spread(name));
  endfunction

endmodule

// ===========================================================================
// Accesses of one SRAM bank
// ===========================================================================
// Every cycle with CEN low is an access. The two accumulation regions are
// counted apart, so that a pass can be told from the frame read beside it.
module bank_traffic (
  input wire        clk,
  input wire        cen,
  input wire [20:0] addr
);

  longint cycles   = 0;
  longint accesses = 0;
  longint region_accesses [2] = '{0, 0};

  always @(posedge clk) begin
    cycles++;
    if (!cen) begin
      accesses++;
      if (addr < 21'h00_4000) region_accesses[addr[13]]++;
    end
  end

endmodule
