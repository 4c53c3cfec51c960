// ===========================================================================
// adc_monitor.sv
// Clock loss and word-count checks of one ADC
// ===========================================================================

module adc_monitor
  import adc_pkg::*;
#(
  parameter int LOSS_CYCLES    = 90,
  parameter int PRESENT_CYCLES = 100_000
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               reference_lost,

  input  logic               strobe_seen,
  output logic               absent,
  output logic               lost,
  output logic               loss_event,

  input  logic [2:0]         phase_now,
  input  logic               arm,
  input  logic [2:0]         arm_phase,
  input  logic               disarm,
  input  logic [COUNT_W-1:0] word_count,
  output logic               count_fault
);

  localparam int GAP_LIMIT = 16;
  localparam int SILENCE_W = $clog2(LOSS_CYCLES + 1);
  localparam int PRESENT_W = $clog2(PRESENT_CYCLES + 1);

  logic [SILENCE_W-1:0] silence;
  logic [PRESENT_W-1:0] present;
  logic                 armed;
  logic                 first_sample;
  logic [2:0]           check_phase;
  logic [COUNT_W-1:0]   expected;

  // Loss and return of the word strobe
  // After a reset the domain is held absent until the clock has been present
  // for PRESENT_CYCLES, as after a loss. lost is shown only once the strobe
  // has really been missing, so an img reset alone never reports a loss.
  always_ff @(posedge clk) begin
    loss_event <= 1'b0;

    if (rst) begin
      silence <= '0;
      present <= '0;
      absent  <= 1'b1;
      lost    <= 1'b0;
    end else begin
      if (strobe_seen)                            silence <= '0;
      else if (silence != SILENCE_W'(LOSS_CYCLES)) silence <= silence + 1'b1;

      if (silence == SILENCE_W'(LOSS_CYCLES - 1) && !strobe_seen) begin
        absent     <= 1'b1;
        lost       <= 1'b1;
        loss_event <= !absent;
      end

      // The reference, and with it the ADC clock, stopped while img was in
      // reset
      if (reference_lost) begin
        absent     <= 1'b1;
        lost       <= 1'b1;
        loss_event <= !lost;
      end

      if (!absent || reference_lost) begin
        present <= '0;
      end else if (silence > SILENCE_W'(GAP_LIMIT)) begin
        present <= '0;
      end else if (present == PRESENT_W'(PRESENT_CYCLES - 1)) begin
        absent <= 1'b0;
        lost   <= 1'b0;
      end else begin
        present <= present + 1'b1;
      end
    end
  end

  // Word count at the trained img phase
  always_ff @(posedge clk) begin
    count_fault <= 1'b0;

    if (rst || disarm || absent) begin
      armed        <= 1'b0;
      first_sample <= 1'b0;
      check_phase  <= '0;
      expected     <= '0;
    end else if (arm) begin
      armed        <= 1'b1;
      first_sample <= 1'b1;
      check_phase  <= arm_phase;
    end else if (armed && phase_now == check_phase) begin
      first_sample <= 1'b0;
      expected     <= word_count + COUNT_W'(2);
      if (!first_sample && word_count != expected) begin
        count_fault <= 1'b1;
        armed       <= 1'b0;
      end
    end
  end

endmodule
