// ===========================================================================
// adc_trainer.sv
// Training sequence and labelling of the four ADCs
// ===========================================================================

module adc_trainer
  import adc_pkg::*;
#(
  parameter int SPI_HALF_PERIOD = 6,
  parameter int WATCHDOG_W      = 20
) (
  input  logic                          clk,
  input  logic                          rst,

  // ADC state
  input  logic [3:0]                    lost,
  input  logic [3:0]                    link_rst,
  input  logic [3:0]                    fault,
  input  logic [3:0]                    retrain_request,
  output logic [3:0]                    ready,
  output logic [3:0]                    training,
  output logic [3:0]                    checks_active,
  output logic [3:0]                    disarm,
  output logic [3:0]                    restart,

  // Edge clock restart
  output logic [3:0]                    edge_stop,
  output logic [3:0]                    divider_reset,

  // Alignment engines
  output logic [3:0]                    command_send,
  output align_command_t                command,
  input  logic [3:0]                    command_busy,
  input  logic [3:0]                    result_valid,
  input  align_command_t [3:0]          result_command,
  input  logic [3:0]                    result_ok,

  // Word-count phase
  input  logic [3:0][2:0]               phase,
  input  logic [3:0][COUNT_W-1:0]       word_count,
  output logic [3:0]                    arm,
  output logic [2:0]                    arm_phase,

  // Labelled words, one lane of each
  input  logic [3:0]                    word_valid,
  input  logic [3:0][11:0]              word_sample,
  input  logic [3:0][31:0]              word_index,
  output logic [3:0]                    label_adjust,
  output logic [31:0]                   label_delta,

  // Frame boundaries
  input  logic                          running,
  input  logic                          firing_valid,
  input  logic                          firing_last,

  // Ramp restart
  output logic                          sync_request,
  input  logic                          sync_answer,
  input  logic [31:0]                   sync_index,

  // Host SPI writes
  input  logic                          host_write,
  input  logic [1:0]                    host_select,
  input  logic [14:0]                   host_address,
  input  logic [7:0]                    host_value,
  output logic                          host_busy,

  // SPI
  output logic                          adc_sclk,
  output logic                          sdio_out,
  output logic                          sdio_enable,
  output logic [3:0]                    adc_csn
);

  localparam int EDGE_STEP     = 16;
  localparam int SETTLE_WORDS  = 64;
  localparam int SKIP_WORDS    = 4;
  localparam int VERIFY_WORDS  = 16;
  localparam int FLUSH_WORDS   = 128;
  localparam int PHASE_PERIODS = 256;

  typedef enum logic [4:0] {
    T_IDLE,
    T_EDGE,
    T_SPI,
    T_SPI_WAIT,
    T_COMMAND,
    T_RESULT,
    T_PHASE,
    T_CHOOSE,
    T_SYNC,
    T_SYNC_WAIT,
    T_SETTLE,
    T_RAMP,
    T_ADJUST,
    T_APPLY,
    T_SKIP,
    T_VERIFY,
    T_FLUSH,
    T_DONE
  } state_t;

  state_t                  state, after_spi, after_result;
  logic [1:0]              current, pick;
  logic                    pick_found;
  logic [3:0]              need, candidates, joining;
  logic [WATCHDOG_W-1:0]   watchdog;
  logic [6:0]              edge_step;
  logic [7:0]              words;
  logic [7:0]              spi_value;
  logic                    spi_start, spi_busy;
  logic [8:0]              periods;
  logic [4:0][8:0]         changes;
  logic [9:0]              score, best_score;
  logic [2:0]              choose_index, best_phase;
  logic [COUNT_W-1:0]      count_previous;
  logic [31:0]             sync_base;
  logic [11:0]             ramp_value;
  logic [31:0]             ramp_index;
  logic                    abort, expired;
  logic                    word_in, result_in, command_free;
  logic [11:0]             lane_sample;
  logic [31:0]             index;
  logic [COUNT_W-1:0]      count_now;
  logic [2:0]              phase_q;
  logic [11:0]             expected_ramp;
  logic                    lanes_expected;
  align_command_t          result_command_q;
  logic                    result_ok_q;
  logic [3:0]              lost_q, link_rst_q, fault_q, retrain_q, upset;
  logic [3:0]              restarting;
  logic                    running_q, boundary;
  logic                    host_pending, host_start;
  logic [1:0]              host_select_q;
  logic [14:0]             host_address_q;
  logic [7:0]              host_value_q;

  // -------------------------------------------------------------------------
  // ADC status on arrival
  // -------------------------------------------------------------------------
  // The groups sit at the die edges, so their status is registered here
  // before any logic.
  always_ff @(posedge clk) begin
    lost_q     <= lost;
    link_rst_q <= link_rst;
    fault_q    <= fault;
    retrain_q  <= retrain_request;
    running_q  <= running;
    boundary   <= firing_valid && firing_last;
  end

  // A retrain request counts only for a trained ADC
  assign upset = lost_q | link_rst_q | fault_q | (retrain_q & ~need);

  // -------------------------------------------------------------------------
  // Choice of the next ADC
  // -------------------------------------------------------------------------
  assign candidates = need & ~lost_q & ~link_rst_q & ~restarting;

  always_comb begin
    pick       = current;
    pick_found = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (candidates[2'(current + 2'(step))]) begin
        pick       = 2'(current + 2'(step));
        pick_found = 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Current ADC views, registered to keep the ADC select off the step logic
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    abort          <= upset[current];
    word_in        <= word_valid[current];
    lane_sample    <= word_sample[current];
    index          <= word_index[current];
    result_in      <= result_valid[current];
    result_command_q <= align_command_t'(result_command[current]);
    result_ok_q      <= result_ok[current];
    command_free   <= !command_busy[current];
    count_now      <= word_count[current];
    phase_q        <= phase[current];
    expired        <= watchdog == '1;
  end

  assign expected_ramp = 12'(index - sync_base);

  // Each group returns the lane named by the low bits of the word index, so
  // the sixteen words of the check see every lane twice.
  assign lanes_expected = lane_sample == expected_ramp;

  // Phase farthest from the word-count edges: no change at k nor at k + 1
  always_ff @(posedge clk) begin
    score <= '0;
    for (int k = 0; k < 5; k++)
      if (choose_index == 3'(k)) score <= 10'(changes[k]) + 10'(changes[(k + 1) % 5]);
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    spi_start    <= 1'b0;
    command_send <= '0;
    arm          <= '0;
    label_adjust <= '0;
    sync_request <= 1'b0;
    disarm       <= '0;
    restart      <= '0;

    if (rst) begin
      state          <= T_IDLE;
      after_spi      <= T_IDLE;
      after_result   <= T_IDLE;
      current        <= 2'd3;
      need           <= '1;
      ready          <= '0;
      training       <= '0;
      joining        <= '0;
      restarting     <= '0;
      checks_active  <= '0;
      edge_stop      <= '0;
      // Every divider and IDDRX2F is held in reset with the trainer, so each
      // starts from a known state before its ADC is first trained
      divider_reset  <= '1;
      command        <= CMD_NONE;
      arm_phase      <= '0;
      label_delta    <= '0;
      watchdog       <= '0;
      edge_step      <= '0;
      words          <= '0;
      spi_value      <= '0;
      periods        <= '0;
      changes        <= '0;
      choose_index   <= '0;
      best_score     <= '0;
      best_phase     <= '0;
      count_previous <= '0;
      sync_base      <= '0;
      ramp_value     <= '0;
      ramp_index     <= '0;
    end else begin
      watchdog <= watchdog + 1'b1;
      if (word_in) words <= words + 1'b1;

      case (state)
        T_IDLE: begin
          training      <= '0;
          edge_stop     <= '0;
          divider_reset <= '0;
          watchdog      <= '0;
          edge_step     <= '0;
          if (pick_found) begin
            current                <= pick;
            training[pick]         <= 1'b1;
            ready[pick]            <= 1'b0;
            checks_active[pick]    <= 1'b0;
            disarm[pick]           <= 1'b1;
            state                  <= T_EDGE;
          end
        end

        // Restart the divider with the edge clock stopped
        T_EDGE: begin
          edge_step <= edge_step + 1'b1;
          edge_stop[current]     <= edge_step < 7'(3 * EDGE_STEP);
          divider_reset[current] <= edge_step >= 7'(EDGE_STEP) && edge_step < 7'(2 * EDGE_STEP);
          if (edge_step == 7'(4 * EDGE_STEP)) begin
            spi_value <= TEST_CHECKERBOARD;
            after_spi <= T_COMMAND;
            command   <= CMD_SCAN;
            state     <= T_SPI;
          end
        end

        T_SPI: if (!spi_busy && !host_pending && !host_start) begin
          spi_start <= 1'b1;
          state     <= T_SPI_WAIT;
        end

        T_SPI_WAIT: if (!spi_start && !spi_busy) begin
          watchdog <= '0;
          words    <= '0;
          state    <= after_spi;
        end

        // Eye scan, then frame alignment
        T_COMMAND: if (command_free && !command_send[current]) begin
          command_send[current] <= 1'b1;
          after_result          <= T_PHASE;
          if (command == CMD_SCAN) after_result <= T_COMMAND;
          state                 <= T_RESULT;
        end

        T_RESULT: if (result_in) begin
          watchdog <= '0;
          if (result_command_q != command || !result_ok_q) begin
            state <= T_IDLE;
          end else begin
            if (command == CMD_ALIGN) checks_active[current] <= !abort;
            command <= CMD_ALIGN;
            periods <= '0;
            changes <= '0;
            state   <= after_result;
          end
        end

        // Word-count edges against the img phase
        T_PHASE: begin
          count_previous <= count_now;
          if (watchdog > WATCHDOG_W'(8) && count_now != count_previous)
            changes[phase_q] <= changes[phase_q] + 1'b1;
          if (phase_q == 3'd4) periods <= periods + 1'b1;
          if (periods == 9'(PHASE_PERIODS)) begin
            choose_index <= '0;
            state        <= T_CHOOSE;
          end
        end

        // score lags choose_index by one cycle
        T_CHOOSE: begin
          choose_index <= choose_index + 1'b1;
          if (choose_index != '0 && choose_index != 3'd6 &&
              (choose_index == 3'd1 || score < best_score)) begin
            best_score <= score;
            best_phase <= choose_index - 1'b1;
          end
          if (choose_index == 3'd6) begin
            arm[current] <= 1'b1;
            arm_phase    <= best_phase;
            spi_value    <= TEST_RAMP;
            after_spi    <= T_SYNC;
            state        <= T_SPI;
          end
        end

        // Ramp restart at a known sample index
        T_SYNC: begin
          sync_request <= 1'b1;
          state        <= T_SYNC_WAIT;
        end

        T_SYNC_WAIT: if (sync_answer) begin
          sync_base <= sync_index;
          words     <= '0;
          state     <= T_SETTLE;
        end

        T_SETTLE: if (words == 8'(SETTLE_WORDS)) state <= T_RAMP;

        T_RAMP: if (word_in) begin
          ramp_value <= lane_sample;
          ramp_index <= index;
          state      <= T_ADJUST;
        end

        T_ADJUST: begin
          label_delta <= sync_base + 32'(ramp_value) - ramp_index;
          state       <= T_APPLY;
        end

        T_APPLY: begin
          label_adjust[current] <= 1'b1;
          words                 <= '0;
          state                 <= T_SKIP;
        end

        T_SKIP: if (words == 8'(SKIP_WORDS)) begin
          words <= '0;
          state <= T_VERIFY;
        end

        T_VERIFY: begin
          if (word_in && !lanes_expected) begin
            state <= T_IDLE;
          end else if (words == 8'(VERIFY_WORDS)) begin
            spi_value <= TEST_NORMAL;
            after_spi <= T_FLUSH;
            state     <= T_SPI;
          end
        end

        // Let the converter pipeline refill after the mode change
        T_FLUSH: if (words == 8'(FLUSH_WORDS)) state <= T_DONE;

        // abort is registered, so an upset in the cycle before still counts
        T_DONE: begin
          joining[current] <= !abort;
          need[current]    <= abort;
          state            <= T_IDLE;
        end

        default: state <= T_IDLE;
      endcase

      if (state != T_IDLE && (abort || expired)) state <= T_IDLE;

      // Rejoin at a frame boundary
      // A trained ADC waits for the firing event of the last firing of a
      // frame, so every record of the next frame sees it ready from its first
      // word. While the sequencer is stopped it rejoins at once.
      for (int n = 0; n < 4; n++) begin
        if (joining[n] && (!running_q || boundary)) begin
          joining[n] <= 1'b0;
          ready[n]   <= 1'b1;
        end
      end

      // Any upset takes precedence over the steps above
      for (int n = 0; n < 4; n++) begin
        if (upset[n]) begin
          need[n]          <= 1'b1;
          ready[n]         <= 1'b0;
          joining[n]       <= 1'b0;
          checks_active[n] <= 1'b0;
          disarm[n]        <= 1'b1;
        end
      end

      // Domain reset of a retrain
      // A fault or an accepted request resets the adcN domain through its
      // group. The ADC is not picked again until its link reset has been seen,
      // because the reset reaches the trainer a few cycles later.
      for (int n = 0; n < 4; n++) begin
        if (fault_q[n] || (retrain_q[n] && !need[n])) begin
          restart[n]    <= 1'b1;
          restarting[n] <= 1'b1;
        end else if (link_rst_q[n]) begin
          restarting[n] <= 1'b0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // SPI
  // -------------------------------------------------------------------------
  // The register bank refuses a host write while the master is busy or an
  // ADC trains, so a host frame waits here only when it was taken just
  // before a training began. The trainer then lets it go first.
  always_ff @(posedge clk) begin
    if (rst) begin
      host_pending <= 1'b0;
      host_start   <= 1'b0;
    end else begin
      host_start <= 1'b0;
      if (host_write) begin
        host_pending   <= 1'b1;
        host_select_q  <= host_select;
        host_address_q <= host_address;
        host_value_q   <= host_value;
      end else if (host_pending && !spi_busy && !spi_start && !host_start) begin
        host_pending <= 1'b0;
        host_start   <= 1'b1;
      end
    end
  end

  assign host_busy = host_pending || host_start || spi_busy;

  adc_spi #(.HALF_PERIOD(SPI_HALF_PERIOD)) u_spi (
    .clk         (clk),
    .rst         (rst),
    .start       (spi_start || host_start),
    .select      (host_start ? host_select_q : current),
    .address     (host_start ? host_address_q : adc_pkg::ADC_REG_TEST_MODE),
    .value       (host_start ? host_value_q : spi_value),
    .busy        (spi_busy),
    .sclk        (adc_sclk),
    .sdio_out    (sdio_out),
    .sdio_enable (sdio_enable),
    .csn         (adc_csn)
  );

endmodule
