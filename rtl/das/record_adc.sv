// ===========================================================================
// record_adc.sv
// Word queue, conditioning and record window of one ADC
// ===========================================================================

module record_adc (
  input  logic              clk,
  input  logic              rst,

  input  logic              word_valid,
  input  logic [31:0]       word_index,
  input  logic [95:0]       word_samples,
  input  logic              adc_ready,
  input  logic              adc_lost,
  input  logic              adc_fault,
  input  logic              adc_reset,

  input  logic [7:0][11:0]  offset,
  input  logic [7:0][15:0]  gain,
  input  logic [31:0]       window_start,
  input  logic [11:0]       record_length,
  input  logic              window_enable,

  output logic              write_valid,
  output logic              write_phase,
  output logic              write_odd,
  output logic [9:0]        write_address,
  output logic [3:0][15:0]  write_data,
  output logic              word_written,
  output logic              word_last,
  output logic              word_past,
  output logic              overflow,

  output logic              delayed_ready,
  output logic              delayed_lost,
  output logic              delayed_fault,
  output logic              delayed_reset
);

  // -------------------------------------------------------------------------
  // Word delay
  // -------------------------------------------------------------------------
  // Words are delayed by 17 cycles before the window test, because with a
  // start delay of zero the first word of a record can reach img before its
  // firing event has crossed from ref and opened the window. The ADC status
  // is delayed with the words so that faults line up with the data.
  localparam int DELAY_DEPTH = 16;

  (* ram_style = "block" *) logic [132:0] delay_storage [DELAY_DEPTH];
  logic [132:0]                      delay_read;
  logic [132:0]                      delay_output;
  logic [$clog2(DELAY_DEPTH)-1:0]    delay_pointer;
  logic [$clog2(DELAY_DEPTH):0]      delay_fill;
  logic                              delayed_valid;
  logic [31:0]                       delayed_index;
  logic [95:0]                       delayed_samples;
  logic [3:0]                        delayed_status;
  logic                              filled;

  always_ff @(posedge clk) begin
    delay_storage[delay_pointer] <= {adc_ready, adc_lost, adc_fault, adc_reset,
                                     word_valid && adc_ready, word_index, word_samples};
    delay_pointer                <= delay_pointer + 1'b1;
    delay_read                   <= delay_storage[delay_pointer + 1'b1];
    delay_output                 <= delay_read;
    if (rst) begin
      delay_fill <= '0;
      filled     <= 1'b0;
    end else if (!filled) begin
      delay_fill <= delay_fill + 1'b1;
      filled     <= delay_fill == ($bits(delay_fill))'(DELAY_DEPTH);
    end
  end

  // The storage is block RAM. Its read runs one entry ahead of the write,
  // so the two ports never meet, and the entry read is the next to be
  // overwritten, 15 cycles old. Until the storage has been filled once after
  // reset its contents are stale.
  assign {delayed_status, delayed_valid, delayed_index, delayed_samples} = delay_output;
  assign delayed_ready = filled && delayed_status[3];
  assign delayed_lost  = filled && delayed_status[2];
  assign delayed_fault = filled && delayed_status[1];
  assign delayed_reset = filled && delayed_status[0];

  // -------------------------------------------------------------------------
  // Skid and service registers
  // -------------------------------------------------------------------------
  // A word is served in two cycles. Words arrive every 2.5 cycles on average,
  // and the skid register takes a second word that synchronizer jitter
  // brings in on the next cycle.
  logic        skid_valid;
  logic [31:0] skid_index;
  logic [95:0] skid_samples;
  logic        service_valid;
  logic        service_phase;
  logic [31:0] service_index;
  logic [95:0] service_samples;
  logic        arriving;
  logic        service_free;
  logic        skid_open;
  logic        skid_valid_next;
  logic        service_valid_next;
  logic        service_phase_next;
  logic        service_free_next;
  logic        service_load;
  logic        skid_load;

  assign arriving     = delayed_valid && filled && !rst;
  assign service_free = !service_valid || service_phase;
  assign skid_open    = skid_valid == service_free;

  always_comb begin
    service_valid_next = service_valid;
    service_phase_next = 1'b1;
    skid_valid_next    = skid_valid;
    if (service_free) begin
      service_valid_next = skid_valid || arriving;
      service_phase_next = 1'b0;
    end
    if (skid_open) skid_valid_next = arriving;
    if (rst) begin
      service_valid_next = 1'b0;
      service_phase_next = 1'b0;
      skid_valid_next    = 1'b0;
    end
    service_free_next = !service_valid_next || service_phase_next;
  end

  // The loads of the 128 word bits are enabled from flags formed a cycle
  // ahead, so that no gate and no reset sits before their enables. The skid
  // takes a word whenever it opens, since it is marked empty when none came.
  always_ff @(posedge clk) begin
    service_valid <= service_valid_next;
    service_phase <= service_phase_next;
    skid_valid    <= skid_valid_next;
    service_load  <= service_free_next;
    skid_load     <= skid_valid_next == service_free_next;
    overflow      <= !rst && !skid_open && skid_valid && arriving;

    if (service_load) begin
      service_index   <= skid_valid ? skid_index : delayed_index;
      service_samples <= skid_valid ? skid_samples : delayed_samples;
    end

    if (skid_load) begin
      skid_index   <= delayed_index;
      skid_samples <= delayed_samples;
    end
  end

  // -------------------------------------------------------------------------
  // Offset removal and window position
  // -------------------------------------------------------------------------
  // Multiplier m serves lane m in phase 0 and lane m + 4 in phase 1.
  logic                   stage1_valid;
  logic                   stage1_phase;
  logic [31:0]            stage1_position;
  logic [3:0][12:0]       stage1_difference;
  logic [3:0][15:0]       stage1_gain;

  always_ff @(posedge clk) begin
    stage1_valid    <= service_valid && !rst;
    stage1_phase    <= service_phase;
    stage1_position <= service_index - window_start;
    for (int m = 0; m < 4; m++) begin
      logic [2:0] lane;
      lane = {service_phase, 2'(m)};
      stage1_difference[m] <= 13'($signed(service_samples[12*lane +: 12])) -
                              13'($signed(offset[lane]));
      stage1_gain[m]       <= gain[lane];
    end
  end

  // -------------------------------------------------------------------------
  // Gain and window test
  // -------------------------------------------------------------------------
  logic                   stage2_valid;
  logic                   stage2_phase;
  logic                   stage2_inside;
  logic                   stage2_last;
  logic                   stage2_past;
  logic [10:0]            stage2_offset;
  logic [3:0][29:0]       stage2_product;

  always_ff @(posedge clk) begin
    stage2_valid  <= stage1_valid && !rst;
    stage2_phase  <= stage1_phase;
    stage2_offset <= stage1_position[10:0];
    stage2_inside <= (stage1_position[31:12] == '0) && (stage1_position[11:0] < record_length);
    stage2_last   <= stage1_position == 32'(record_length) - 32'd1;
    stage2_past   <= !stage1_position[31] && (stage1_position >= 32'(record_length));
    for (int m = 0; m < 4; m++)
      stage2_product[m] <= 30'($signed(stage1_difference[m]) * $signed({1'b0, stage1_gain[m]}));
  end

  // -------------------------------------------------------------------------
  // Round and saturate
  // -------------------------------------------------------------------------
  // The window enable comes from the record sequencer across the die, so the
  // ADC keeps its own registered copy.
  logic enable_local;

  (* keep *) always_ff @(posedge clk) enable_local <= window_enable;

  always_ff @(posedge clk) begin
    write_valid   <= stage2_valid && stage2_inside && enable_local && !rst;
    write_phase   <= stage2_phase;
    write_odd     <= stage2_offset[0];
    write_address <= stage2_offset[10:1];
    word_written  <= stage2_valid && stage2_phase && stage2_inside && enable_local && !rst;
    word_last     <= stage2_valid && stage2_phase && stage2_last && enable_local && !rst;
    word_past     <= stage2_valid && stage2_phase && stage2_past && enable_local && !rst;
    for (int m = 0; m < 4; m++) begin
      logic signed [17:0] rounded;
      rounded = 18'(($signed(stage2_product[m]) + 30'sd2048) >>> 12);
      if (rounded > 18'sd32767)       write_data[m] <= 16'h7FFF;
      else if (rounded < -18'sd32768) write_data[m] <= 16'h8000;
      else                            write_data[m] <= rounded[15:0];
    end
  end

endmodule
