// ===========================================================================
// adc_model.sv
// Behavioural serial-LVDS ADC, eight lanes
// ===========================================================================

`timescale 1ps/1ps

module adc_model #(
  parameter int ADC_INDEX       = 0,
  parameter int OUTPUT_DELAY_PS = 3000,    // sample edge to start of its word
  parameter int DATA_SKEW_PS    = 0,       // data edges against the centred position
  parameter int LANE_SKEW_PS    = 0,       // extra skew of the odd lanes
  parameter int JITTER_PS       = 175,     // peak data edge jitter
  parameter int WANDER_PS       = 500,     // peak drift of the whole output
  parameter int WANDER_SAMPLES  = 40000,   // period of that drift
  parameter int EYE_WANDER_PS   = 150,     // peak drift of data against DCO
  parameter int RAMP_START      = 0        // ramp value before the first SYNC
) (
  input  wire        sample_clk,
  input  wire        sync,
  input  wire [31:0] pulse_trig,
  input  wire        pdn,
  input  wire        sclk,
  input  wire        csn,
  inout  wire        sdio,
  output logic       dco,
  output logic       fco,
  output logic [7:0] data
);

  import tb_pkg::*;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------
  localparam int          RING        = 64;
  localparam real         UNIT_PS     = 25000.0 / 12.0;   // one bit at 480 Mb/s
  localparam logic [11:0] FCO_PATTERN = 12'hFC0;
  localparam int          SPI_MIN_PS  = 100000;           // 10 MHz
  localparam int          SYNC_GAP_PS = 1000;             // SYNC setup and hold

  localparam logic [7:0] MODE_NORMAL  = 8'h00;
  localparam logic [7:0] MODE_CHECKER = 8'h04;
  localparam logic [7:0] MODE_RAMP    = 8'h0F;

  typedef struct {
    longint sample;
    int     frame;
    int     firing;
  } trigger_t;

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------
  longint      sample_count  = 0;            // sample edges seen
  longint      edge_time     [RING];
  logic [11:0] word_ring     [RING][8];
  longint      ramp_base;
  bit          synced        = 1'b0;
  logic        sync_last     = 1'b0;
  longint      sync_change   = -1;
  longint      last_edge     = -1;

  logic [7:0]  registers     [int];
  logic [7:0]  test_mode     = MODE_NORMAL;

  trigger_t    triggers      [$];
  int          frame_count   = -1;
  logic [31:0] trig_last     = '0;

  longint      drop_word_at  = -1;
  longint      drop_edge_at  = -1;
  longint      stop_from     = -1;
  longint      stop_until    = -1;

  int unsigned jitter_state  = 32'h1234_5678 + ADC_INDEX * 7919;
  int          errors        = 0;

  function automatic void error(string what);
    errors++;
    if (errors <= 20) $display("[%0t] ERROR %s", $time, what);
  endfunction

  function automatic void report();
    check(errors == 0, $sformatf("adc%0d SPI, SYNC and faults, %0d errors", ADC_INDEX, errors));
  endfunction

  // -------------------------------------------------------------------------
  // Faults
  // -------------------------------------------------------------------------
  // +adcN_fault=KIND:FRAME:FIRING:OFFSET[:LENGTH] adds one, and so do
  // adcN_fault1 to adcN_fault3.
  function automatic void arm_faults(trigger_t trigger);
    for (int i = adc_faults.size() - 1; i >= 0; i--) begin
      adc_fault_t fault = adc_faults[i];
      if (fault.adc != ADC_INDEX || fault.frame != trigger.frame || fault.firing != trigger.firing)
        continue;
      case (fault.kind)
        "drop_word": drop_word_at = trigger.sample + fault.offset;
        "drop_eclk": drop_edge_at = trigger.sample + fault.offset;
        default: begin
          stop_from  = trigger.sample + fault.offset;
          stop_until = stop_from + fault.length;
        end
      endcase
      $display("[%0t] adc%0d: %s at sample %0d", $time, ADC_INDEX, fault.kind,
               trigger.sample + fault.offset);
      adc_faults.delete(i);
    end
  endfunction

  initial begin
    string text;
    for (int slot = 0; slot < 4; slot++) begin
      string name;
      name = (slot == 0) ? $sformatf("adc%0d_fault=%%s", ADC_INDEX)
                         : $sformatf("adc%0d_fault%0d=%%s", ADC_INDEX, slot);
      if ($value$plusargs(name, text)) begin
        string  fields[$];
        string  field;
        longint numbers[4];
        field   = "";
        numbers = '{0, 0, 0, 0};
        for (int i = 0; i <= text.len(); i++) begin
          if (i == text.len() || text[i] == ":") begin
            fields.push_back(field);
            field = "";
          end else
            field = {field, string'(text[i])};
        end
        for (int i = 1; i < fields.size() && i <= 4; i++)
          if (!parse_number(fields[i], numbers[i-1]))
            error($sformatf("adc%0d: bad fault argument %s", ADC_INDEX, text));
        if (!add_adc_fault(ADC_INDEX, fields[0], int'(numbers[0]), int'(numbers[1]),
                           numbers[2], numbers[3]))
          error($sformatf("adc%0d: bad fault %s", ADC_INDEX, text));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Triggers
  // -------------------------------------------------------------------------
  // Analog time zero is the last sample edge at or before the rising edge of
  // pulse_trig[k]; sample_count - 1 is that edge here, because a trigger
  // launched by the edge changes after this model has counted it.
  always @(pulse_trig) begin
    automatic logic [31:0] rising = pulse_trig & ~trig_last;
    trig_last = pulse_trig;
    for (int k = 0; k < 32; k++) begin
      if (!rising[k]) continue;
      begin
        trigger_t trigger;
        if (k == 0 || frame_count < 0) frame_count++;
        trigger.sample = sample_count - 1;
        trigger.frame  = frame_count;
        trigger.firing = k;
        triggers.push_back(trigger);
        if (triggers.size() > 8) void'(triggers.pop_front());
        arm_faults(trigger);
      end
    end
  end

  // Converted samples leave this many samples after the sample edge.
  // +adc_latency=N overrides the case, to see a time-zero check fail.
  int latency_override = -1;

  initial void'($value$plusargs("adc_latency=%d", latency_override));

  function automatic int pipeline_latency();
    if (latency_override >= 0) return latency_override;
    return (test_case != null) ? test_case.adc_latency : 16;
  endfunction

  function automatic logic [11:0] converted(int lane, longint sample);
    for (int i = triggers.size() - 1; i >= 0; i--)
      if (triggers[i].sample <= sample)
        return analog_sample(triggers[i].frame, triggers[i].firing, ADC_INDEX * 8 + lane,
                             sample - triggers[i].sample);
    return '0;
  endfunction

  // -------------------------------------------------------------------------
  // Sampling
  // -------------------------------------------------------------------------
  always @(sync) begin
    if (last_edge >= 0 && $time - last_edge < SYNC_GAP_PS)
      error($sformatf("adc%0d: SYNC changed %0d ps after a sample edge", ADC_INDEX,
                      $time - last_edge));
    sync_change = $time;
  end

  always @(posedge sample_clk) begin
    automatic longint n = sample_count;
    last_edge = $time;
    if (sync_change >= 0 && $time - sync_change < SYNC_GAP_PS && sync != sync_last)
      error($sformatf("adc%0d: SYNC changed %0d ps before a sample edge", ADC_INDEX,
                      $time - sync_change));
    if (sync && !sync_last) begin
      ramp_base = n;
      synced    = 1'b1;
    end
    sync_last = sync;

    edge_time[n % RING] = $time;
    for (int lane = 0; lane < 8; lane++) begin
      logic [11:0] value;
      case (test_mode)
        MODE_CHECKER: value = n[0] ? 12'h555 : 12'hAAA;
        MODE_RAMP:    value = synced ? 12'(n - ramp_base) : 12'(n + RAMP_START);
        default:      value = converted(lane, n - pipeline_latency());
      endcase
      word_ring[n % RING][lane] = value;
    end
    sample_count = n + 1;
  end

  // -------------------------------------------------------------------------
  // Serial output
  // -------------------------------------------------------------------------
  function automatic int abs(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic real triangle(longint n, int period);
    real phase = real'(n % period) / real'(period);
    return (phase < 0.5) ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase;
  endfunction

  function automatic int jitter();
    jitter_state = jitter_state * 32'd1103515245 + 32'd12345;
    if (JITTER_PS == 0) return 0;
    return int'(jitter_state[30:16] % (2 * JITTER_PS + 1)) - JITTER_PS;
  endfunction

  // Event kinds within one word
  localparam byte EVENT_DCO  = 0;
  localparam byte EVENT_EVEN = 1;   // even lanes and FCO
  localparam byte EVENT_ODD  = 2;
  localparam byte EVENT_ALL  = 3;

  task automatic send_word(longint n);
    longint times [36];
    byte    kinds [36];
    byte    bits  [36];
    int     count = 0;
    longint start;
    real    eye;

    start = edge_time[n % RING] + OUTPUT_DELAY_PS
          + longint'(WANDER_PS * triangle(n, WANDER_SAMPLES));
    eye   = DATA_SKEW_PS + EYE_WANDER_PS * triangle(n + WANDER_SAMPLES / 3, WANDER_SAMPLES * 3);

    for (int b = 0; b < 12; b++) begin
      longint data_edge = start + longint'(b * UNIT_PS + eye) + jitter();
      if (!(n == drop_word_at || (n == drop_edge_at && (b == 4 || b == 5)))) begin
        times[count] = start + longint'((b + 0.5) * UNIT_PS);
        kinds[count] = EVENT_DCO;
        bits[count]  = byte'(b);
        count++;
      end
      times[count] = data_edge;
      kinds[count] = (LANE_SKEW_PS == 0) ? EVENT_ALL : EVENT_EVEN;
      bits[count]  = byte'(b);
      count++;
      if (LANE_SKEW_PS != 0) begin
        times[count] = data_edge + LANE_SKEW_PS;
        kinds[count] = EVENT_ODD;
        bits[count]  = byte'(b);
        count++;
      end
    end

    // Insertion sort, the list is nearly in order
    for (int i = 1; i < count; i++)
      for (int j = i; j > 0 && times[j] < times[j-1]; j--) begin
        longint t = times[j];
        byte    k = kinds[j];
        byte    v = bits[j];
        times[j] = times[j-1]; kinds[j] = kinds[j-1]; bits[j] = bits[j-1];
        times[j-1] = t;        kinds[j-1] = k;        bits[j-1] = v;
      end

    for (int i = 0; i < count; i++) begin
      int b = bits[i];
      if (times[i] > $time) #(times[i] - $time);
      if (kinds[i] == EVENT_DCO)
        dco = (b % 2 == 0);
      else begin
        if (kinds[i] != EVENT_ODD) fco = FCO_PATTERN[11 - b];
        for (int lane = 0; lane < 8; lane++)
          if (kinds[i] == EVENT_ALL || (kinds[i] == EVENT_EVEN) == (lane % 2 == 0))
            data[lane] = word_ring[n % RING][lane][11 - b];
      end
    end
  endtask

  initial begin
    automatic longint n = 0;
    dco  = 1'b0;
    fco  = 1'b0;
    data = '0;

    // Every event of a word must fall after its sample edge and inside its own word
    if (OUTPUT_DELAY_PS - WANDER_PS - abs(DATA_SKEW_PS) - abs(LANE_SKEW_PS) - EYE_WANDER_PS
        - JITTER_PS < 100)
      $fatal(1, "adc%0d: OUTPUT_DELAY_PS too small for the skew and wander", ADC_INDEX);
    if (abs(DATA_SKEW_PS) + abs(LANE_SKEW_PS) + EYE_WANDER_PS + JITTER_PS >= UNIT_PS / 2)
      $fatal(1, "adc%0d: skew and wander exceed half a bit", ADC_INDEX);

    forever begin
      wait (sample_count > n);
      if (sample_count - n > RING / 2) n = sample_count - 1;
      if (pdn || adc_clock_off[ADC_INDEX] || (n >= stop_from && n < stop_until)) begin
        if (n == stop_from) adc_stop_time[ADC_INDEX] = $time;
        dco = 1'b0;
      end
      else
        send_word(n);
      n++;
    end
  end

  // -------------------------------------------------------------------------
  // Three-wire SPI
  // -------------------------------------------------------------------------
  bit          spi_open   = 1'b0;
  int          spi_bits   = 0;
  logic [23:0] spi_shift  = '0;
  bit          spi_read   = 1'b0;
  logic [7:0]  spi_data   = '0;
  logic        sdio_drive = 1'b0;
  logic        sdio_value = 1'b0;
  longint      sclk_rise  = -1;

  assign sdio = sdio_drive ? sdio_value : 1'bz;

  always @(negedge csn) begin
    spi_open  = 1'b1;
    spi_bits  = 0;
    spi_read  = 1'b0;
    sclk_rise = -1;
  end

  always @(posedge csn) begin
    sdio_drive = 1'b0;
    if (spi_open && spi_bits != 24)
      error($sformatf("adc%0d: SPI frame of %0d bits", ADC_INDEX, spi_bits));
    spi_open = 1'b0;
  end

  always @(posedge sclk) begin
    if (!csn) begin
      if (sclk_rise >= 0 && $time - sclk_rise < SPI_MIN_PS)
        error($sformatf("adc%0d: SCLK period %0d ps", ADC_INDEX, $time - sclk_rise));
      sclk_rise = $time;

      if (!spi_read || spi_bits < 16) spi_shift = {spi_shift[22:0], sdio};
      spi_bits++;

      if (spi_bits == 16 && spi_shift[15]) begin
        automatic int address = int'(spi_shift[14:0]);
        spi_read = 1'b1;
        spi_data = registers.exists(address) ? registers[address] : 8'h00;
      end

      if (spi_bits == 24 && !spi_read) begin
        automatic int address = int'(spi_shift[22:8]);
        registers[address] = spi_shift[7:0];
        if (address == 'h0D) begin
          if (!(spi_shift[7:0] inside {MODE_NORMAL, MODE_CHECKER, MODE_RAMP}))
            error($sformatf("adc%0d: test mode 0x%02h is not supported", ADC_INDEX,
                            spi_shift[7:0]));
          test_mode = spi_shift[7:0];
          $display("[%0t] adc%0d: test mode 0x%02h", $time, ADC_INDEX, test_mode);
        end
      end
    end
  end

  // Read data leaves on falling edges, bit 7 first, after the address
  always @(negedge sclk) begin
    if (!csn && spi_read && spi_bits >= 16 && spi_bits < 24) begin
      sdio_drive = 1'b1;
      sdio_value = spi_data[23 - spi_bits];
    end
  end

endmodule
