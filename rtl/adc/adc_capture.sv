// ===========================================================================
// adc_capture.sv
// Capture, alignment and labelling of the four ADCs
// ===========================================================================

module adc_capture
  import adc_pkg::*;
#(
  parameter int LOSS_CYCLES         = 90,
  parameter int PRESENT_CYCLES      = 100_000,
  parameter int SCAN_OBSERVE_CYCLES = 1024,
  parameter int MIN_EYE_TAPS        = 16,
  parameter int SPI_HALF_PERIOD     = 6,
  parameter int RESET_CYCLES        = 16
) (
  input  logic                     clk_img,
  input  logic                     rst_img,
  input  logic                     reference_lost,

  // ADC pins
  input  logic [3:0]               adc_dco,
  input  logic [3:0]               adc_fco,
  input  logic [31:0]              adc_data,
  output logic                     adc_sclk,
  inout  wire                      adc_sdio,
  output logic [3:0]               adc_csn,
  output logic                     adc_pdn,

  // Divided ADC clock domains
  output logic [3:0]               adc_clk,
  output logic [3:0]               adc_rst,
  output logic [3:0][1:0]          adc_word_phase,

  // Words in img
  output logic [3:0]               word_valid,
  output logic [3:0][31:0]         word_index,
  output logic [3:0][8*12-1:0]     word_samples,
  output logic [3:0]               adc_ready,
  output logic [3:0]               adc_lost,
  output logic [3:0]               adc_fault,
  output logic [3:0]               adc_reset,

  // Host registers
  input  logic [3:0]               adc_reset_request,
  input  logic [3:0]               retrain_request,
  output logic [3:0]               adc_training,
  output logic [31:0]              slip_count,
  output logic [31:0]              loss_count,
  output logic [31:0][TAP_W-1:0]   lane_taps,
  input  logic                     spi_write,
  input  logic [1:0]               spi_select,
  input  logic [14:0]              spi_address,
  input  logic [7:0]               spi_value,
  output logic                     spi_busy,

  // Frame boundaries for the rejoin
  input  logic                     running,
  input  logic                     firing_valid,
  input  logic                     firing_last,

  // Ramp restart through the sequencer
  output logic                     sync_request,
  input  logic                     sync_answer,
  input  logic [31:0]              sync_index
);

  localparam int HOLD_W = $clog2(RESET_CYCLES + 1);

  logic [3:0]                   domain_in_reset, link_rst;
  logic [3:0]                   edge_stop, divider_reset;
  logic [3:0]                   command_send, command_busy, result_valid;
  align_command_t               command;
  align_command_t [3:0]         result_command;
  logic [3:0]                   result_ok;
  logic [3:0]                   fco_fault, count_fault, fault, fault_q, loss_event;
  logic [3:0][COUNT_W-1:0]      word_count;
  logic [3:0]                   strobe_seen;
  logic [3:0]                   pop;
  logic [3:0][8*12-1:0]         pop_data;
  logic [3:0]                   checks_active, disarm, arm, restart, absent;
  logic [2:0]                   arm_phase;
  logic [3:0][2:0]              phase;
  logic [3:0]                   label_adjust;
  logic [31:0]                  label_delta;
  logic [3:0]                   view_valid;
  logic [3:0][31:0]             view_index;
  logic [3:0][11:0]             view_sample;
  logic                         sdio_out, sdio_enable;

  // -------------------------------------------------------------------------
  // One group per ADC
  // -------------------------------------------------------------------------
  // Everything below that names one ADC is kept beside its pins. Every
  // signal from the trainer is registered again on arrival and every signal
  // back to it leaves from a register, so no path crosses the die twice.
  for (genvar n = 0; n < 4; n++) begin : g_adc
    logic                    rst_local;
    logic                    reference_lost_local;
    logic                    checks_local, arm_local, disarm_local;
    logic [2:0]              arm_phase_local;
    logic                    adjust_local;
    logic [31:0]             delta_local, delta_plus_one;
    logic                    reset_request_local, restart_local;
    logic                    edge_stop_local, divider_reset_local;
    logic                    command_send_local;
    align_command_t          command_local;
    align_result_t           result_word;
    logic [2:0]              phase_count;
    logic                    fault_strobe, fault_seen;
    logic                    hold, link, link_status;
    logic [HOLD_W-1:0]       hold_count;
    logic                    reset_shown;
    logic [7:0][TAP_W-1:0]   taps;
    logic                    popped;
    logic [8*12-1:0]         popped_data;
    logic [31:0]             label;
    logic                    out_valid;
    logic [31:0]             out_index;
    logic [8*12-1:0]         out_samples;
    logic                    trainer_valid;
    logic [31:0]             trainer_index;
    logic [11:0]             trainer_sample;

    // img reset and trainer controls, registered on arrival
    // The copies of shared controls would be merged without keep. The edge
    // clock controls are registered here again beside the primitives.
    (* keep *) always_ff @(posedge clk_img) rst_local <= rst_img;

    (* keep *) always_ff @(posedge clk_img) begin
      edge_stop_local      <= edge_stop[n];
      divider_reset_local  <= divider_reset[n];
      command_send_local   <= command_send[n];
      command_local        <= command;
      checks_local         <= checks_active[n];
      arm_local            <= arm[n];
      disarm_local         <= disarm[n];
      arm_phase_local      <= arm_phase;
      adjust_local         <= label_adjust[n];
      delta_local          <= label_delta;
      delta_plus_one       <= delta_local + 1'b1;
      reset_request_local  <= adc_reset_request[n];
      restart_local        <= restart[n];
      reference_lost_local <= reference_lost;
    end

    // img phase, one of five
    always_ff @(posedge clk_img) begin
      if (rst_local)                phase_count <= '0;
      else if (phase_count == 3'd4) phase_count <= '0;
      else                          phase_count <= phase_count + 1'b1;
    end

    assign phase[n] = phase_count;

    adc_group #(
      .OBSERVE_CYCLES (SCAN_OBSERVE_CYCLES),
      .MIN_EYE_TAPS   (MIN_EYE_TAPS)
    ) u_group (
      .dco             (adc_dco[n]),
      .fco             (adc_fco[n]),
      .data            (adc_data[n*8 +: 8]),
      .adc_clk         (adc_clk[n]),
      .adc_rst         (adc_rst[n]),
      .adc_word_phase  (adc_word_phase[n]),
      .clk_img         (clk_img),
      .rst_img         (rst_local),
      .link_rst        (link),
      .domain_hold     (hold),
      .edge_stop       (edge_stop_local),
      .divider_reset   (divider_reset_local),
      .domain_in_reset (domain_in_reset[n]),
      .command_send    (command_send_local),
      .command         (command_local),
      .command_busy    (command_busy[n]),
      .result_valid    (result_valid[n]),
      .result          (result_word),
      .fco_fault       (fco_fault[n]),
      .word_count      (word_count[n]),
      .strobe_seen     (strobe_seen[n]),
      .word_valid      (pop[n]),
      .word_data       (pop_data[n])
    );

    adc_monitor #(
      .LOSS_CYCLES    (LOSS_CYCLES),
      .PRESENT_CYCLES (PRESENT_CYCLES)
    ) u_monitor (
      .clk            (clk_img),
      .rst            (rst_local),
      .reference_lost (reference_lost_local),
      .strobe_seen    (strobe_seen[n]),
      .absent         (absent[n]),
      .lost           (adc_lost[n]),
      .loss_event     (loss_event[n]),
      .phase_now      (phase_count),
      .arm            (arm_local),
      .arm_phase      (arm_phase_local),
      .disarm         (disarm_local),
      .word_count     (word_count[n]),
      .count_fault    (count_fault[n])
    );

    // One strobe per upset. The trainer takes a few cycles to withdraw
    // checks_active, so later faults of the same upset, and the count jump
    // of a domain reset, are masked here.
    always_ff @(posedge clk_img) begin
      // One expression, so that the flop takes no enable or reset of its own
      fault_seen <= !rst_local && checks_local && (fault_seen || fault_strobe);

      if (rst_local || link) fault_strobe <= 1'b0;
      else fault_strobe <= (fco_fault[n] || count_fault[n]) && checks_local && !fault_seen && !fault_strobe;
    end

    assign fault[n] = fault_strobe;

    // Domain resets
    // A host request or a retrain holds the domain for RESET_CYCLES, an
    // absent clock for as long as it is absent. adc_reset covers the hold and
    // the release, until img has seen the domain leave reset.
    always_ff @(posedge clk_img) begin
      if (rst_local)                                 hold_count <= '0;
      else if (reset_request_local || restart_local) hold_count <= HOLD_W'(RESET_CYCLES);
      else if (hold_count != '0)                     hold_count <= hold_count - 1'b1;
    end

    always_ff @(posedge clk_img) begin
      hold        <= rst_local || absent[n] || hold_count != '0;
      reset_shown <= rst_local || reset_request_local || restart_local || hold_count != '0 ||
                     hold || domain_in_reset[n];
    end

    // The trainer reads its own copy, so the link reset net stays local
    (* keep *) always_ff @(posedge clk_img) begin
      link        <= rst_local || hold || domain_in_reset[n];
      link_status <= rst_local || hold || domain_in_reset[n];
    end

    assign adc_reset[n] = reset_shown;
    assign link_rst[n]  = link_status;

    // Trained taps
    always_ff @(posedge clk_img) begin
      if (rst_local) begin
        taps <= '0;
      end else if (result_valid[n] && result_word.command == CMD_SCAN && result_word.ok) begin
        taps <= result_word.taps[7:0];
      end
    end

    assign lane_taps[n*8 +: 8] = taps;
    assign result_command[n]   = result_word.command;
    assign result_ok[n]        = result_word.ok;

    // Labelled words
    // delta_plus_one is ready a cycle ahead of adjust_local, so the successor
    // of the delta is at hand when a word and an adjustment meet.
    always_ff @(posedge clk_img) begin
      popped_data <= pop_data[n];
      if (popped) begin
        out_index   <= label;
        out_samples <= popped_data;
      end

      if (link) begin
        popped    <= 1'b0;
        out_valid <= 1'b0;
        label     <= '0;
      end else begin
        popped    <= pop[n];
        out_valid <= popped;
        if (adjust_local) label <= label + (popped ? delta_plus_one : delta_local);
        else if (popped)  label <= label + 1'b1;
      end
    end

    assign word_valid[n]   = out_valid;
    assign word_index[n]   = out_index;
    assign word_samples[n] = out_samples;

    // Trainer view of the words
    // One lane per word, chosen by the low bits of its index
    always_ff @(posedge clk_img) begin
      trainer_valid  <= out_valid && !link;
      trainer_index  <= out_index;
      trainer_sample <= out_samples[12*out_index[2:0] +: 12];
    end

    assign view_valid[n]  = trainer_valid;
    assign view_index[n]  = trainer_index;
    assign view_sample[n] = trainer_sample;
  end

  // -------------------------------------------------------------------------
  // Faults and counters
  // -------------------------------------------------------------------------
  function automatic logic [31:0] ones(input logic [3:0] bits);
    return 32'(bits[0]) + 32'(bits[1]) + 32'(bits[2]) + 32'(bits[3]);
  endfunction

  // adc_fault is delayed to rise with the fall of adc_ready, as the trainer
  // registers the fault once more on arrival.
  always_ff @(posedge clk_img) begin
    if (rst_img) begin
      fault_q    <= '0;
      adc_fault  <= '0;
      slip_count <= '0;
      loss_count <= '0;
    end else begin
      fault_q    <= fault;
      adc_fault  <= fault_q;
      slip_count <= slip_count + ones(fault);
      loss_count <= loss_count + ones(loss_event);
    end
  end

  // -------------------------------------------------------------------------
  // Training
  // -------------------------------------------------------------------------
  adc_trainer #(
    .SPI_HALF_PERIOD (SPI_HALF_PERIOD)
  ) u_trainer (
    .clk             (clk_img),
    .rst             (rst_img),
    .lost            (adc_lost),
    .link_rst        (link_rst),
    .fault           (fault),
    .retrain_request (retrain_request),
    .ready           (adc_ready),
    .training        (adc_training),
    .checks_active   (checks_active),
    .disarm          (disarm),
    .restart         (restart),
    .edge_stop       (edge_stop),
    .divider_reset   (divider_reset),
    .command_send    (command_send),
    .command         (command),
    .command_busy    (command_busy),
    .result_valid    (result_valid),
    .result_command  (result_command),
    .result_ok       (result_ok),
    .phase           (phase),
    .word_count      (word_count),
    .arm             (arm),
    .arm_phase       (arm_phase),
    .word_valid      (view_valid),
    .word_sample     (view_sample),
    .word_index      (view_index),
    .label_adjust    (label_adjust),
    .label_delta     (label_delta),
    .running         (running),
    .firing_valid    (firing_valid),
    .firing_last     (firing_last),
    .sync_request    (sync_request),
    .sync_answer     (sync_answer),
    .sync_index      (sync_index),
    .host_write      (spi_write),
    .host_select     (spi_select),
    .host_address    (spi_address),
    .host_value      (spi_value),
    .host_busy       (spi_busy),
    .adc_sclk        (adc_sclk),
    .sdio_out        (sdio_out),
    .sdio_enable     (sdio_enable),
    .adc_csn         (adc_csn)
  );

  assign adc_sdio = sdio_enable ? sdio_out : 1'bz;
  assign adc_pdn  = 1'b0;

endmodule
