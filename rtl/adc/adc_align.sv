// ===========================================================================
// adc_align.sv
// Eye scan, word alignment and word assembly of one ADC
// ===========================================================================

module adc_align
  import adc_pkg::*;
#(
  parameter int OBSERVE_CYCLES = 1024,
  parameter int MIN_EYE_TAPS   = 16
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [LANES-1:0][3:0]       lane_bits,
  output logic                        delay_loadn,
  output logic [LANES-1:0]            delay_move,

  input  logic                        command_in_valid,
  input  align_command_t              command_in,
  output logic                        result_send,
  output align_result_t               result,

  output logic                        word_valid,
  output logic [8*12-1:0]             word_data,
  output logic                        fco_fault,
  output logic [COUNT_W-1:0]          word_count_gray,
  output logic [1:0]                  word_phase,
  output logic                        strobe_toggle
);

  localparam int SETTLE_CYCLES = 16;
  localparam int STEP_CYCLES   = 4;
  localparam int SEARCH_CYCLES = 48;
  localparam int VERIFY_WORDS  = 32;
  localparam int TIMER_W       = $clog2(OBSERVE_CYCLES + SETTLE_CYCLES) + 1;
  localparam int LAST_TAP      = (1 << TAP_W) - 1;

  typedef enum logic [3:0] {
    S_IDLE,
    S_LOAD,
    S_SETTLE,
    S_OBSERVE,
    S_RECORD,
    S_STEP,
    S_CENTRE,
    S_CENTRE_LOAD,
    S_CENTRE_STEP,
    S_SEARCH,
    S_VERIFY,
    S_FRAME_START,
    S_FRAME,
    S_FRAMED,
    S_REPORT
  } state_t;

  state_t                      state;
  logic [TIMER_W-1:0]          timer;
  logic [TAP_W-1:0]            tap;
  logic [LANES-1:0][3:0]       nibble;
  logic [LANES-1:0][23:0]      history;
  logic [LANES-1:0]            bit_error;
  logic [LANES-1:0]            lane_error;
  logic [LANES-1:0][TAP_W-1:0] run_start, best_start, centre;
  logic [LANES-1:0][TAP_W:0]   run_length, best_length;
  logic [TAP_W-1:0]            next_start, next_centre;
  logic [TAP_W:0]              next_length, head_sum;
  logic                        head_longer;
  logic                        longer, eyes_wide, at_centre, first_tap;
  logic                        centre_rotate;
  logic [3:0]                  lane_count;
  logic [LANES-1:0]            lane_select;
  logic [3:0]                  fco_match;
  logic [1:0]                  bit_offset;
  logic [7:0][2:0]             lane_offset, framed_offset;
  logic [7:0]                  lane_framed, slip_ok, pattern_ok;
  logic [2:0]                  slip;
  logic                        aligned;
  logic [5:0]                  verify_count;
  logic [COUNT_W-1:0]          word_count;
  logic                        result_ok;
  align_command_t              result_command;
  logic                        command_valid;
  align_command_t              command;

  // Local reset
  // The group's reset register is bound beside the pins, so the logic takes
  // it through a register of its own. Commands are gated by the input
  // reset, which this copy follows a cycle later, so none is lost at release.
  logic rst_local;

  (* keep *) always_ff @(posedge clk) rst_local <= rst;

  // Commands from img
  always_ff @(posedge clk) begin
    command_valid <= command_in_valid && !rst;
    command       <= command_in;
  end

  // Line history and eye checks
  always_ff @(posedge clk) nibble <= lane_bits;

  for (genvar l = 0; l < LANES; l++) begin : g_history
    always_ff @(posedge clk) history[l] <= {history[l][19:0], nibble[l]};

    if (l == FCO_LANE) begin : g_fco
      assign bit_error[l] = nibble[l] != history[l][23:20];
    end else begin : g_data
      assign bit_error[l] = nibble[l] != history[l][23:20] || nibble[l] == 4'h0 || nibble[l] == 4'hF;
    end
  end

  // Frame check
  // The compare is registered, so a match is seen one cycle after the word
  // phase that it belongs to, and every use below reads it a phase later.
  for (genvar b = 0; b < 4; b++) begin : g_fco_match
    always_ff @(posedge clk) fco_match[b] <= history[FCO_LANE][b + 4 +: 12] == FCO_PATTERN;
  end

  // Eye bookkeeping of the lane at the head of the ring
  // The per-lane registers rotate through one adder and comparator, lane 0
  // at the head, so nine cycles return every lane to its own place.
  // The first tap starts every lane afresh, so the ring needs no clearing,
  // and it is left out of the reset to keep that net small.
  // The sum and comparison for the next head are taken a cycle early.
  always_comb begin
    next_length = lane_error[0] ? '0 : first_tap ? (TAP_W + 1)'(1) : head_sum;
    next_start  = (first_tap || run_length[0] == '0) ? tap : run_start[0];
    longer      = state == S_RECORD && (first_tap || (!lane_error[0] && head_longer));
    next_centre = best_start[0] + TAP_W'(best_length[0] >> 1);
  end

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) lane_select[l] <= lane_count == 4'(l);

  always_ff @(posedge clk) begin
    if (state == S_RECORD) begin
      head_sum    <= run_length[1] + 1'b1;
      head_longer <= run_length[1] >= best_length[1];
    end else begin
      head_sum    <= run_length[0] + 1'b1;
      head_longer <= run_length[0] >= best_length[0];
    end
    first_tap <= tap == '0;
    at_centre <= tap == centre[0];
  end

  // The centre ring rotates on the last cycle of a step whose lane has
  // reached its centre. The flag is taken a cycle early so that the 63
  // enables of the ring follow one register.
  always_ff @(posedge clk)
    centre_rotate <= state == S_CENTRE_STEP && timer[1:0] == 2'(STEP_CYCLES - 2) && at_centre;

  // The ring moves on the state alone, outside the reset, so that the
  // reset is not in the enable of its 300 flops. A reset cycle that moves it
  // costs nothing, because the first tap of a scan starts every lane afresh.
  always_ff @(posedge clk) begin
    if (state == S_RECORD) begin
      run_length  <= {next_length, run_length[LANES-1:1]};
      run_start   <= {next_start, run_start[LANES-1:1]};
      best_length <= {longer ? next_length : best_length[0], best_length[LANES-1:1]};
      best_start  <= {longer ? next_start : best_start[0], best_start[LANES-1:1]};
    end else if (state == S_CENTRE) begin
      best_length <= {best_length[0], best_length[LANES-1:1]};
      best_start  <= {best_start[0], best_start[LANES-1:1]};
    end
  end

  // A checkerboard word framed one to three bits off spans a word edge,
  // where the pattern repeats a bit, so only the right offset reads 0xAAA or
  // 0x555.
  always_comb
    for (int l = 0; l < 8; l++)
      pattern_ok[l] = word_data[l*12 +: 12] == 12'hAAA || word_data[l*12 +: 12] == 12'h555;


  // Training sequence
  always_ff @(posedge clk) begin
    result_send <= 1'b0;
    delay_move  <= '0;

    if (rst_local) begin
      state          <= S_IDLE;
      timer          <= '0;
      tap            <= '0;
      delay_loadn    <= 1'b1;
      aligned        <= 1'b0;
      bit_offset     <= '0;
      lane_offset    <= '0;
      framed_offset  <= '0;
      lane_framed    <= '0;
      slip_ok        <= '0;
      slip           <= '0;
      verify_count   <= '0;
      result_ok      <= 1'b0;
      result_command <= CMD_NONE;
      centre         <= '0;
      lane_count     <= '0;
      eyes_wide      <= 1'b0;
    end else begin
      timer <= timer + 1'b1;

      case (state)
        S_IDLE: begin
          timer      <= '0;
          lane_count <= '0;
          if (command_valid && command != CMD_NONE) begin
            aligned        <= 1'b0;
            result_command <= command;
            result_ok      <= 1'b0;
            if (command == CMD_SCAN) state <= S_LOAD;
            else                     state <= S_SEARCH;
            tap            <= '0;
          end
        end

        // Sweep every tap
        S_LOAD: begin
          delay_loadn <= 1'b0;
          if (timer[1:0] == 2'(STEP_CYCLES - 1)) begin
            delay_loadn <= 1'b1;
            timer       <= '0;
            state       <= S_SETTLE;
          end
        end

        S_SETTLE: begin
          lane_error <= '0;
          if (timer[3:0] == 4'(SETTLE_CYCLES - 1)) begin
            timer <= '0;
            state <= S_OBSERVE;
          end
        end

        S_OBSERVE: begin
          lane_error <= lane_error | bit_error;
          if (timer == TIMER_W'(OBSERVE_CYCLES - 1)) state <= S_RECORD;
        end

        S_RECORD: begin
          lane_error  <= lane_error >> 1;
          lane_count  <= lane_count + 1'b1;
          timer       <= '0;
          if (lane_count == 4'(LANES - 1)) begin
            lane_count <= '0;
            eyes_wide  <= 1'b1;
            if (tap == TAP_W'(LAST_TAP)) state <= S_CENTRE;
            else                         state <= S_STEP;
          end
        end

        S_STEP: begin
          delay_move <= {LANES{timer[1:0] == 2'd0}};
          if (timer[1:0] == 2'(STEP_CYCLES - 1)) begin
            tap   <= tap + 1'b1;
            timer <= '0;
            state <= S_SETTLE;
          end
        end

        // Return each lane to the middle of its widest eye
        S_CENTRE: begin
          centre      <= {next_centre, centre[LANES-1:1]};
          if (best_length[0] < (TAP_W + 1)'(MIN_EYE_TAPS)) eyes_wide <= 1'b0;
          lane_count  <= lane_count + 1'b1;
          timer       <= '0;
          if (lane_count == 4'(LANES - 1)) begin
            lane_count <= '0;
            state      <= S_CENTRE_LOAD;
          end
        end

        S_CENTRE_LOAD: begin
          delay_loadn <= 1'b0;
          tap         <= '0;
          if (timer[1:0] == 2'(STEP_CYCLES - 1)) begin
            delay_loadn <= 1'b1;
            timer       <= '0;
            state       <= S_CENTRE_STEP;
          end
        end

        // One lane at a time, the target at the head of the centre ring.
        // at_centre is registered, so the pulse waits a cycle after each
        // step for it to follow tap.
        S_CENTRE_STEP: begin
          for (int l = 0; l < LANES; l++)
            delay_move[l] <= timer[1:0] == 2'd1 && lane_select[l] && !at_centre;
          if (timer[1:0] == 2'(STEP_CYCLES - 1)) begin
            timer <= '0;
            tap   <= tap + 1'b1;
            if (at_centre) begin
              tap        <= '0;
              lane_count <= lane_count + 1'b1;
              if (lane_count == 4'(LANES - 1)) begin
                result_ok <= eyes_wide;
                state     <= S_REPORT;
              end
            end
          end
        end

        // Frame alignment on the FCO lane
        S_SEARCH: begin
          if (|fco_match) begin
            bit_offset   <= fco_match[0] ? 2'd0 : fco_match[1] ? 2'd1 : fco_match[2] ? 2'd2 : 2'd3;
            verify_count <= '0;
            state        <= S_VERIFY;
          end else if (timer[5:0] == 6'(SEARCH_CYCLES)) begin
            state <= S_REPORT;
          end
        end

        S_VERIFY: begin
          if (word_phase == 2'd1) begin
            verify_count <= verify_count + 1'b1;
            if (!fco_match[bit_offset])                 state <= S_REPORT;
            else if (verify_count == 6'(VERIFY_WORDS)) state <= S_FRAME_START;
          end
        end

        S_FRAME_START: begin
          lane_offset  <= {8{3'(bit_offset)}};
          lane_framed  <= '0;
          slip_ok      <= '1;
          slip         <= '0;
          verify_count <= '0;
          state        <= S_FRAME;
        end

        // Data lanes may sit up to two bits either side of FCO. All lanes
        // try each offset for a few words, and each keeps the first that
        // held the pattern. lane_offset counts from two bits below FCO.
        S_FRAME: begin
          if (word_phase == 2'd1) begin
            verify_count <= verify_count + 1'b1;
            if (verify_count >= 6'd2) slip_ok <= slip_ok & pattern_ok;
            if (verify_count == 6'd10) begin
              for (int l = 0; l < 8; l++) begin
                if (slip_ok[l] && !lane_framed[l]) begin
                  lane_framed[l]   <= 1'b1;
                  framed_offset[l] <= lane_offset[l];
                end
                lane_offset[l] <= lane_offset[l] + 1'b1;
              end
              slip_ok      <= '1;
              verify_count <= '0;
              slip         <= slip + 1'b1;
              if (slip == 3'd4) state <= S_FRAMED;
            end
          end
        end

        S_FRAMED: begin
          lane_offset <= framed_offset;
          aligned     <= &lane_framed;
          result_ok   <= &lane_framed;
          state       <= S_REPORT;
        end

        S_REPORT: begin
          result_send <= 1'b1;
          state       <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase

      if (centre_rotate) centre <= {centre[0], centre[LANES-1:1]};
    end
  end

  assign result = {result_command, result_ok, centre};

  // Word phase and assembly
  always_ff @(posedge clk) begin
    if (rst_local)                                word_phase <= '0;
    else if (state == S_SEARCH && |fco_match) word_phase <= 2'd2;
    else                                    word_phase <= (word_phase == 2'd2) ? 2'd0 : word_phase + 1'b1;
  end

  for (genvar l = 0; l < 8; l++) begin : g_word
    always_ff @(posedge clk) word_data[l*12 +: 12] <= history[l][5'(lane_offset[l]) + 5'd2 +: 12];
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      word_valid      <= 1'b0;
      fco_fault       <= 1'b0;
      word_count      <= '0;
      word_count_gray <= '0;
    end else begin
      word_valid      <= aligned && word_phase == 2'd0;
      fco_fault       <= aligned && word_phase == 2'd1 && !fco_match[bit_offset];
      word_count_gray <= word_count ^ (word_count >> 1);
      if (aligned && word_phase == 2'd0) word_count <= word_count + 1'b1;
    end
  end

  // Clock monitor strobe
  // It runs from its power-up value and ignores rst, because img must see
  // this clock while the domain is held in reset after a loss.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] strobe_phase = 2'd0;
  logic       strobe_level = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    strobe_phase <= (strobe_phase == 2'd2) ? 2'd0 : strobe_phase + 1'b1;
    if (strobe_phase == 2'd0) strobe_level <= ~strobe_level;
  end

  assign strobe_toggle = strobe_level;

endmodule
