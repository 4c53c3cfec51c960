// ===========================================================================
// reg_bank.sv
// Register map, shadow settings and commit sequencing
// ===========================================================================

// RESET, REBOOT and the registers from 0x0600 to 0x060A are answered in eth
// and never reach this bank.
module reg_bank
  import wfd_pkg::*;
#(
  parameter logic [31:0] VERSION_VALUE  = 32'h0001_0000,
  parameter int          NUM_STAGES     = 4,
  parameter int          TAP_W          = 7,
  parameter int          TARGET_TIMEOUT = 4096,
  parameter int          REPEAT_DELAY   = 16
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                rst_img,

  // register bus from the eth master
  input  logic                                rb_request,
  input  logic                                rb_write,
  input  logic [15:0]                         rb_address,
  input  logic [31:0]                         rb_write_data,
  output logic                                rb_answer,
  output logic [31:0]                         rb_read_data,
  output logic [1:0]                          rb_status,

  // other domains in reset, synchronized to img
  input  logic                                sram_in_reset,
  input  logic [NUM_ADCS-1:0]                 adc_in_reset,

  // status and counters from the units
  input  logic                                running,
  input  logic                                sequencer_running,
  input  logic [NUM_ADCS-1:0]                 adc_ready,
  input  logic [NUM_ADCS-1:0]                 adc_lost,
  input  logic [NUM_ADCS-1:0]                 adc_training,
  input  logic                                geometry_valid,
  input  logic [FRAME_W-1:0]                  frame,
  input  frame_flags_t                        last_flags,
  input  logic [31:0]                         flagged_frames,
  input  logic [31:0]                         pass_cut_count,
  input  logic [31:0]                         peak_counts,
  input  logic                                peak_sending,
  input  logic [31:0]                         snap_status,
  input  logic [31:0]                         adc_slips,
  input  logic [31:0]                         adc_losses,
  input  logic [NUM_CHANNELS-1:0][TAP_W-1:0]  adc_taps,
  input  logic [31:0]                         adc_spi_read_data,

  // direct settings
  output logic                                control_run,
  output logic                                peak_fold_flagged,
  output logic [31:0]                         frames_to_run,
  output logic                                peak_scan_start,
  output logic                                peak_send,
  output logic [NUM_ADCS-1:0]                 adc_retrain,
  output logic                                adc_spi_write,
  output logic [31:0]                         adc_spi_data,
  output logic                                snap_write,
  output logic [31:0]                         snap_control,

  // commit bus
  output commit_word_t                        commit_word,
  output commit_control_t                     commit_control,
  input  logic                                geometry_busy,
  input  logic [3:0]                          geometry_status,
  output logic                                target_request,
  output logic [FRAME_W-1:0]                  target_frame,
  output logic [GEN_W-1:0]                    target_generation,
  input  logic                                target_answer,
  input  logic                                target_late,
  input  logic [NUM_STAGES-1:0][GEN_W-1:0]    active_generation
);

  // -------------------------------------------------------------------------
  // Request entry
  // -------------------------------------------------------------------------
  // The request and the unit states that decide its status are registered
  // here first, because they come from across the die. Both take the same
  // cycle, so a request still meets every state change of the request
  // before it.
  logic                 request_q;
  logic                 write_q;
  logic [15:0]          address_q;
  logic [31:0]          write_data_q;
  logic                 sram_in_reset_q;
  logic [NUM_ADCS-1:0]  adc_in_reset_q;
  logic                 peak_sending_q;
  logic [31:0]          snap_status_q;

  // Status words read back, registered for the same reason
  logic                              running_q;
  logic                              sequencer_running_q;
  logic [NUM_ADCS-1:0]               adc_ready_q;
  logic [NUM_ADCS-1:0]               adc_lost_q;
  logic [NUM_ADCS-1:0]               adc_training_q;
  logic                              geometry_valid_q;
  logic [FRAME_W-1:0]                frame_q;
  frame_flags_t                      last_flags_q;
  logic [31:0]                       flagged_frames_q;
  logic [31:0]                       pass_cut_count_q;
  logic [31:0]                       peak_counts_q;
  logic [31:0]                       adc_slips_q;
  logic [31:0]                       adc_losses_q;
  logic [NUM_CHANNELS-1:0][TAP_W-1:0] adc_taps_q;
  logic [31:0]                       adc_spi_read_data_q;

  always_ff @(posedge clk) begin
    running_q           <= running;
    sequencer_running_q <= sequencer_running;
    adc_ready_q         <= adc_ready;
    adc_lost_q          <= adc_lost;
    adc_training_q      <= adc_training;
    geometry_valid_q    <= geometry_valid;
    frame_q             <= frame;
    last_flags_q        <= last_flags;
    flagged_frames_q    <= flagged_frames;
    pass_cut_count_q    <= pass_cut_count;
    peak_counts_q       <= peak_counts;
    adc_slips_q         <= adc_slips;
    adc_losses_q        <= adc_losses;
    adc_taps_q          <= adc_taps;
    adc_spi_read_data_q <= adc_spi_read_data;
  end

  always_ff @(posedge clk) begin
    request_q       <= rb_request && !rst;
    write_q         <= rb_write;
    write_data_q    <= rb_write_data;
    sram_in_reset_q <= sram_in_reset;
    adc_in_reset_q  <= adc_in_reset;
    peak_sending_q  <= peak_sending;
    snap_status_q   <= snap_status;
  end

  // The address is held in three copies, each kept in synthesis, so that
  // the class decode and the tap select share no decode term with the
  // register decode beside the shadow RAMs. Shared terms were placed
  // between the three and took 9 ns of routing. Without keep on every copy
  // the unkept one is merged into a kept one.
  logic [15:0] address_class;
  logic [15:0] address_tap;

  (* keep *) always_ff @(posedge clk) address_q     <= rb_address;
  (* keep *) always_ff @(posedge clk) address_class <= rb_address;
  (* keep *) always_ff @(posedge clk) address_tap   <= rb_address;

  localparam int TIMER_W = $clog2(TARGET_TIMEOUT + 1);

  // -------------------------------------------------------------------------
  // Shadow address map
  // -------------------------------------------------------------------------
  // Each group keeps its low address bits in the RAM index, so both
  // directions of the map are a compare and a concatenation.
  function automatic logic [9:0] shadow_index(input logic [15:0] address);
    logic [9:0] hit;
    hit = '0;
    if (address[15:2] == REG_FIRING_PERIOD[15:2])       hit = {1'b1, 7'd0, address[1:0]};
    else if (address[15:3] == REG_VELOCITY[15:3])       hit = {1'b1, 6'd1, address[2:0]};
    else if (address[15:5] == REG_ELEM_X[15:5])         hit = {1'b1, 4'd1, address[4:0]};
    else if (address[15:6] == REG_OFFSET[15:6])         hit = {1'b1, 3'd1, address[5:0]};
    else if (address >= REG_CURVE && address < REG_CURVE + 16'd160)
                                                        hit = {1'b1, 1'b1, address[7:0]};
    else if (address == REG_ENV_SHIFT)                  hit = {1'b1, 9'd416};
    else if (address[15:5] == REG_GATE[15:5])           hit = {1'b1, 4'b1110, address[4:0]};
    return hit;
  endfunction

  function automatic logic [16:0] shadow_address(input logic [8:0] index);
    logic [16:0] hit;
    hit = '0;
    if (index[8:2] == 7'd0)                             hit = {1'b1, REG_FIRING_PERIOD[15:2], index[1:0]};
    else if (index[8:3] == 6'd1)                        hit = {1'b1, REG_VELOCITY[15:3], index[2:0]};
    else if (index[8:5] == 4'd1)                        hit = {1'b1, REG_ELEM_X[15:5], index[4:0]};
    else if (index[8:6] == 3'd1)                        hit = {1'b1, REG_OFFSET[15:6], index[5:0]};
    else if (index[8] && index[7:0] < 8'd160)           hit = {1'b1, REG_CURVE[15:8], index[7:0]};
    else if (index == 9'd416)                           hit = {1'b1, REG_ENV_SHIFT};
    else if (index[8:5] == 4'b1110)                     hit = {1'b1, REG_GATE[15:5], index[4:0]};
    return hit;
  endfunction

  // Fields of the shadow settings. Only the page and the low bits that tell
  // the registers of a group apart are decoded, so the mask is defined for
  // shadow addresses alone.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] field_mask(input logic [10:0] address);
    logic [31:0] mask;
    case (address[10:8])
      REG_FIRING_PERIOD[10:8]:
        case (address[1:0])
          REG_FIRING_PERIOD[1:0]: mask = 32'h0000_FFFF;
          REG_TRIGGER_WIDTH[1:0]: mask = 32'h0000_00FF;
          default:                mask = 32'h0000_0FFF;
        endcase
      REG_VELOCITY[10:8]:
        if (address[5])
          mask = 32'h00FF_FFFF;
        else
          case (address[2:0])
            REG_VELOCITY[2:0]:      mask = 32'h0000_3FFF;
            REG_COLUMNS[2:0],
            REG_ROWS[2:0]:          mask = 32'h0000_00FF;
            REG_T0[2:0]:            mask = 32'h0000_FFFF;
            default:                mask = 32'h00FF_FFFF;
          endcase
      REG_OFFSET[10:8]:             mask = address[5] ? 32'h0000_FFFF : 32'h0000_0FFF;
      REG_CURVE[10:8]:              mask = address[7:4] == REG_ENV_SHIFT[7:4] ? 32'h0000_000F
                                                                              : 32'h0000_FFFF;
      default:                      mask = address[1:0] == 2'd2 ? 32'h0000_FFFF : 32'h0000_00FF;
    endcase
    return mask;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Defaults: 0.8 mm pitch array on steel, 128 x 160 grid at 0.2 x 0.1 mm
  function automatic logic [31:0] shadow_default(input logic [15:0] address);
    logic [31:0] value;
    value = '0;
    case (address)
      REG_FIRING_PERIOD: value = 32'd6250;
      REG_RECORD_LEN:    value = 32'd2048;
      REG_TRIGGER_WIDTH: value = 32'd4;
      REG_VELOCITY:      value = 32'd5900;
      REG_X0:            value = -32'sd12700;
      REG_DX:            value = 32'd51200;
      REG_Z0:            value = 32'd2000;
      REG_DZ:            value = 32'd25600;
      REG_COLUMNS:       value = 32'd128;
      REG_ROWS:          value = 32'd160;
      REG_ENV_SHIFT:     value = 32'd9;
      default: begin
        if (address[15:5] == REG_ELEM_X[15:5])       value = 32'({address[4:0], 9'd0}) + 32'({address[4:0], 8'd0})
                                                           + 32'({address[4:0], 5'd0}) - 32'd12400;
        else if (address[15:5] == REG_GAIN[15:5])    value = 32'h1000;
        else if (address >= REG_CURVE && address < REG_CURVE + 16'd160)
                                                     value = 32'h0100;
      end
    endcase
    return value & field_mask(address[10:0]);
  endfunction

  // -------------------------------------------------------------------------
  // Shadow RAM
  // -------------------------------------------------------------------------
  logic [31:0] shadow_ram [512];
  logic        a_write;
  logic [8:0]  a_index;
  logic [31:0] a_data;
  logic [31:0] a_read;
  logic [8:0]  b_index;
  logic [31:0] b_read;

  always_ff @(posedge clk) begin
    if (a_write) shadow_ram[a_index] <= a_data;
    a_read <= shadow_ram[a_index];
  end

  always_ff @(posedge clk) begin
    b_read <= shadow_ram[b_index];
  end

  // The power-up reset loads the defaults, and accesses meanwhile are
  // answered as in reset. The map and the default value take a register
  // stage each, so the fill writes two cycles behind its index.
  logic        initializing;
  logic        init_running;
  logic [8:0]  init_index;
  logic        init_map_valid;
  logic [8:0]  init_map_index;
  logic [16:0] init_map;
  logic        init_write;
  logic [8:0]  init_write_index;
  logic [31:0] init_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      initializing   <= 1'b1;
      init_running   <= 1'b1;
      init_index     <= '0;
      init_map_valid <= 1'b0;
      init_write     <= 1'b0;
    end else begin
      if (init_running) begin
        init_index <= init_index + 1'b1;
        if (init_index == '1) init_running <= 1'b0;
      end
      init_map_valid <= init_running;
      init_write     <= init_map_valid && init_map[16];
      if (!init_running && !init_map_valid && !init_write) initializing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    init_map_index   <= init_index;
    init_map         <= shadow_address(init_index);
    init_write_index <= init_map_index;
    init_data        <= shadow_default(init_map[15:0]);
  end

  // -------------------------------------------------------------------------
  // Commit state
  // -------------------------------------------------------------------------
  typedef enum logic [2:0] {
    C_IDLE,
    C_BEGIN,
    C_STREAM,
    C_END,
    C_GEOMETRY,
    C_TARGET,
    C_FINISH
  } commit_state_t;

  commit_state_t      commit_state;
  logic [GEN_W-1:0]   applied_generation;
  logic [GEN_W-1:0]   pending_generation;
  logic [GEN_W-1:0]   agreed_generation;
  logic [FRAME_W-1:0] pending_frame;
  logic [3:0]         commit_code;
  logic [9:0]         stream_index;
  logic               stream_valid;
  logic [15:0]        stream_address;
  logic [1:0]         settle;
  logic [TIMER_W-1:0] target_timer;
  logic               timer_at_repeat;
  logic               timer_at_timeout;
  logic               target_repeat;
  logic               finish_apply;

  logic stages_switched;
  logic stages_switched_q;
  logic all_agree;

  always_comb begin
    stages_switched = 1'b1;
    all_agree       = 1'b1;
    for (int i = 0; i < NUM_STAGES; i++) begin
      if (active_generation[i] != applied_generation) stages_switched = 1'b0;
      if (active_generation[i] != active_generation[0]) all_agree = 1'b0;
    end
  end

  // Registered compare, cleared in the cycle that applies a generation so
  // that a commit in the next cycle is still refused.
  always_ff @(posedge clk) begin
    stages_switched_q <= !rst && stages_switched && !(commit_state == C_FINISH && finish_apply);
  end

  logic commit_active;
  logic shadow_locked;

  assign commit_active = (commit_state != C_IDLE);
  assign shadow_locked = commit_active && commit_state != C_TARGET && commit_state != C_FINISH;

  // -------------------------------------------------------------------------
  // Access decode
  // -------------------------------------------------------------------------
  // The address is decoded into one-hot read selects, the shadow index, the
  // write target and the status that the request alone decides, all
  // registered, because the decode and the read multiplexer were the
  // deepest cones of img. The shadow RAM, the commit sequence and the
  // decision act on the decoded stage.
  localparam int S_ID             = 0;
  localparam int S_VERSION        = 1;
  localparam int S_STATUS         = 2;
  localparam int S_CONTROL        = 3;
  localparam int S_COMMIT_STATUS  = 4;
  localparam int S_FRAME          = 5;
  localparam int S_LAST_FLAGS     = 6;
  localparam int S_FLAGGED_FRAMES = 7;
  localparam int S_PASS_CUT_COUNT = 8;
  localparam int S_FRAMES         = 9;
  localparam int S_PEAK_COUNTS    = 10;
  localparam int S_ADC_STATUS     = 11;
  localparam int S_ADC_SLIPS      = 12;
  localparam int S_ADC_LOSSES     = 13;
  localparam int S_ADC_SPI        = 14;
  localparam int S_SNAP_CONTROL   = 15;
  localparam int S_COMMIT         = 16;
  localparam int NUM_SOURCES      = 17;

  localparam int T_CONTROL      = 0;
  localparam int T_FRAMES       = 1;
  localparam int T_PEAK_CONTROL = 2;
  localparam int T_ADC_CONTROL  = 3;
  localparam int T_ADC_SPI      = 4;
  localparam int T_SNAP_CONTROL = 5;
  localparam int T_COMMIT       = 6;
  localparam int NUM_TARGETS    = 7;

  logic [1:0]  tap_adc;
  logic        is_tap;
  logic [4:0]  tap_word_index;
  logic        tap_hit;
  // The entry status is formed in two steps: the address class and each
  // refusal condition are registered side by side with the decode, and
  // combined into entry_status from those flops
  logic        class_plain, class_peak, class_snap, class_control, class_writable;
  logic        peak_busy, snap_busy, spi_busy, control_busy;

  assign tap_adc   = 2'((address_class[4:0] + 5'd16) >> 3);
  assign is_tap    = address_class >= REG_ADC_TAPS && address_class < REG_ADC_TAPS + 16'(NUM_CHANNELS);
  assign tap_word_index = address_tap[4:0] + 5'd16;
  assign tap_hit        = address_tap >= REG_ADC_TAPS && address_tap < REG_ADC_TAPS + 16'(NUM_CHANNELS);

  // Page flags and the low byte are registered a cycle ahead of the class
  // decode, which held eight LUT levels when it compared the whole address.
  // The request waits a cycle in request_p to match, and the address holds
  // from the request until its answer.
  localparam int NUM_PAGES = 16;

  logic [NUM_PAGES-1:0] page_p;
  logic [7:0]           low_p;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PAGES; p++) page_p[p] <= address_class[15:8] == 8'(p);
    low_p <= address_class[7:0];
  end

  function automatic logic at(input logic [NUM_PAGES-1:0] pages, input logic [7:0] low,
                              input logic [15:0] register_address);
    return register_address[15:12] == 4'd0 && pages[register_address[11:8]] &&
           low == register_address[7:0];
  endfunction

  // Icarus takes no packed array parameter, so the classes list their
  // registers one by one
  always_comb begin
    class_plain = at(page_p, low_p, REG_ID)             || at(page_p, low_p, REG_VERSION)        ||
                  at(page_p, low_p, REG_STATUS)         || at(page_p, low_p, REG_CONTROL)        ||
                  at(page_p, low_p, REG_COMMIT)         || at(page_p, low_p, REG_COMMIT_STATUS)  ||
                  at(page_p, low_p, REG_FRAME)          || at(page_p, low_p, REG_LAST_FLAGS)     ||
                  at(page_p, low_p, REG_FLAGGED_FRAMES) || at(page_p, low_p, REG_PASS_CUT_COUNT) ||
                  at(page_p, low_p, REG_FRAMES)         || at(page_p, low_p, REG_PEAK_COUNTS)    ||
                  at(page_p, low_p, REG_ADC_STATUS)     || at(page_p, low_p, REG_ADC_CONTROL)    ||
                  at(page_p, low_p, REG_ADC_SLIPS)      || at(page_p, low_p, REG_ADC_LOSSES)     ||
                  at(page_p, low_p, REG_ADC_SPI);

    class_writable = at(page_p, low_p, REG_CONTROL)      || at(page_p, low_p, REG_COMMIT)      ||
                     at(page_p, low_p, REG_FRAMES)       || at(page_p, low_p, REG_PEAK_CONTROL) ||
                     at(page_p, low_p, REG_ADC_CONTROL)  || at(page_p, low_p, REG_ADC_SPI)     ||
                     at(page_p, low_p, REG_SNAP_CONTROL);

    class_peak = at(page_p, low_p, REG_PEAK_CONTROL);
    class_snap = at(page_p, low_p, REG_SNAP_CONTROL);

    // RUN is refused once RUN is clear or the run has fired its last frame,
    // until that frame has been sent
    class_control = at(page_p, low_p, REG_CONTROL);
    control_busy  = write_q && write_data_q[0] && running_q &&
                    (!control_run || !sequencer_running_q);

    peak_busy = write_q && write_data_q[1] && peak_sending_q;
    spi_busy  = write_q && (adc_spi_read_data_q[0] || adc_training_q != '0) &&
                at(page_p, low_p, REG_ADC_SPI);
    snap_busy = write_q && ((write_data_q[0] && snap_status_q[1:0] != 2'd0) ||
                            ((write_data_q[1] || write_data_q[2] || write_data_q[3]) &&
                             snap_status_q[1:0] != 2'd3) ||
                            (write_data_q[3] && (write_data_q[31:16] >= snap_status_q[31:16] ||
                                                  snap_status_q[5])));
  end

  logic        is_tap_p;

  always_ff @(posedge clk) is_tap_p <= is_tap;

  logic        class_plain_d, class_peak_d, class_snap_d, class_tap_d, class_writable_d;
  logic        peak_busy_d, snap_busy_d, spi_busy_d, control_busy_d, sram_reset_d, tap_reset_d;
  logic        write_d;
  logic [1:0]  entry_status;

  always_ff @(posedge clk) begin
    class_plain_d    <= class_plain;
    class_peak_d     <= class_peak;
    class_snap_d     <= class_snap;
    class_tap_d      <= !class_plain && !class_peak && !class_snap && is_tap_p;
    class_writable_d <= class_writable;
    peak_busy_d      <= peak_busy;
    snap_busy_d      <= snap_busy;
    spi_busy_d       <= spi_busy;
    control_busy_d   <= class_control && control_busy;
    sram_reset_d     <= sram_in_reset_q;
    tap_reset_d      <= adc_in_reset_q[tap_adc];
  end

  always_comb begin
    entry_status = RB_OK;
    if (class_peak_d || class_snap_d) begin
      if (sram_reset_d)
        entry_status = RB_IN_RESET;
      else if ((class_peak_d && peak_busy_d) || (class_snap_d && snap_busy_d))
        entry_status = RB_BUSY;
    end else if (class_tap_d) begin
      if (tap_reset_d) entry_status = RB_IN_RESET;
    end else if (spi_busy_d) begin
      entry_status = RB_BUSY;
    end else if (!class_plain_d) begin
      entry_status = RB_UNMAPPED;
    end else if (control_busy_d) begin
      entry_status = RB_BUSY;
    end

    // Read-only registers refuse writes
    if (write_d && !class_writable_d && entry_status == RB_OK) entry_status = RB_UNMAPPED;
  end

  logic                                  request_p;
  logic                                  request_d;
  logic [31:0]                           write_data_d;
  logic [9:0]                            shadow_d;
  logic [31:0]                           field_mask_d;
  logic                                  is_commit_d;
  logic [NUM_SOURCES-1:0]                select_d;
  logic [NUM_ADCS-1:0]                   tap_select_d;
  logic [NUM_ADCS-1:0][TAP_W-1:0]        tap_word_d;
  logic [NUM_TARGETS-1:0]                target_d;

  always_ff @(posedge clk) begin
    request_p      <= request_q && !rst;
    request_d      <= request_p && !rst;
    write_d        <= write_q;
    write_data_d   <= write_data_q;
    shadow_d       <= shadow_index(address_q);
    field_mask_d   <= field_mask(address_q[10:0]);
    is_commit_d    <= write_q && address_q == REG_COMMIT;

    select_d[S_ID]             <= address_q == REG_ID;
    select_d[S_VERSION]        <= address_q == REG_VERSION;
    select_d[S_STATUS]         <= address_q == REG_STATUS;
    select_d[S_CONTROL]        <= address_q == REG_CONTROL;
    select_d[S_COMMIT_STATUS]  <= address_q == REG_COMMIT_STATUS;
    select_d[S_FRAME]          <= address_q == REG_FRAME;
    select_d[S_LAST_FLAGS]     <= address_q == REG_LAST_FLAGS;
    select_d[S_FLAGGED_FRAMES] <= address_q == REG_FLAGGED_FRAMES;
    select_d[S_PASS_CUT_COUNT] <= address_q == REG_PASS_CUT_COUNT;
    select_d[S_FRAMES]         <= address_q == REG_FRAMES;
    select_d[S_PEAK_COUNTS]    <= address_q == REG_PEAK_COUNTS;
    select_d[S_ADC_STATUS]     <= address_q == REG_ADC_STATUS;
    select_d[S_ADC_SLIPS]      <= address_q == REG_ADC_SLIPS;
    select_d[S_ADC_LOSSES]     <= address_q == REG_ADC_LOSSES;
    select_d[S_ADC_SPI]        <= address_q == REG_ADC_SPI;
    select_d[S_SNAP_CONTROL]   <= address_q == REG_SNAP_CONTROL;
    select_d[S_COMMIT]         <= address_q == REG_COMMIT;

    // Taps are picked within each ADC here and between ADCs at the decision
    for (int n = 0; n < NUM_ADCS; n++) begin
      tap_select_d[n] <= tap_hit && tap_word_index[4:3] == 2'(n);
      tap_word_d[n]   <= adc_taps_q[8*n + 32'(tap_word_index[2:0])];
    end

    target_d[T_CONTROL]      <= address_q == REG_CONTROL;
    target_d[T_FRAMES]       <= address_q == REG_FRAMES;
    target_d[T_PEAK_CONTROL] <= address_q == REG_PEAK_CONTROL;
    target_d[T_ADC_CONTROL]  <= address_q == REG_ADC_CONTROL;
    target_d[T_ADC_SPI]      <= address_q == REG_ADC_SPI;
    target_d[T_SNAP_CONTROL] <= address_q == REG_SNAP_CONTROL;
    target_d[T_COMMIT]       <= address_q == REG_COMMIT;
  end

  logic [NUM_SOURCES-1:0][31:0] source_word;
  logic [31:0]                  direct_read;
  logic [1:0]                   direct_status;
  logic                         commit_accept;
  logic [31:0]                  commit_written;

  always_comb begin
    source_word                   = '0;
    source_word[S_ID]             = ID_VALUE;
    source_word[S_VERSION]        = VERSION_VALUE;
    source_word[S_STATUS]         = {18'd0, geometry_valid_q, commit_active || !stages_switched_q,
                                     adc_lost_q, adc_ready_q, 3'd0, running_q};
    source_word[S_CONTROL]        = {30'd0, peak_fold_flagged, control_run};
    source_word[S_COMMIT_STATUS]  = {8'd0, pending_generation, agreed_generation, 4'd0, commit_code};
    source_word[S_FRAME]          = 32'(frame_q);
    source_word[S_LAST_FLAGS]     = {16'd0, last_flags_q};
    source_word[S_FLAGGED_FRAMES] = flagged_frames_q;
    source_word[S_PASS_CUT_COUNT] = pass_cut_count_q;
    source_word[S_FRAMES]         = frames_to_run;
    source_word[S_PEAK_COUNTS]    = peak_counts_q;
    for (int n = 0; n < NUM_ADCS; n++)
      source_word[S_ADC_STATUS][8*n +: 3] = {adc_training_q[n], adc_lost_q[n], adc_ready_q[n]};
    source_word[S_ADC_SLIPS]      = adc_slips_q;
    source_word[S_ADC_LOSSES]     = adc_losses_q;
    source_word[S_ADC_SPI]        = adc_spi_read_data_q;
    source_word[S_SNAP_CONTROL]   = snap_status_q;
    source_word[S_COMMIT]         = commit_written;

    // One-hot AND-OR, no priority
    direct_read = '0;
    for (int k = 0; k < NUM_SOURCES; k++)
      if (select_d[k]) direct_read = direct_read | source_word[k];
    for (int n = 0; n < NUM_ADCS; n++)
      if (tap_select_d[n]) direct_read = direct_read | 32'(tap_word_d[n]);

    // A commit that meets an unfinished one is answered busy, and one that
    // meets a generation not yet in use everywhere is refused in COMMIT_STATUS
    direct_status = (is_commit_d && commit_active) ? RB_BUSY : entry_status;
  end

  assign commit_accept = is_commit_d && !commit_active && stages_switched_q;

  // -------------------------------------------------------------------------
  // Access decision
  // -------------------------------------------------------------------------
  // The status, read word and write target are registered again before
  // they are used, so the answer leaves two cycles after the request entry.
  logic        decided;
  logic        decided_apply;
  logic [NUM_TARGETS-1:0] decided_target;
  logic        decided_from_ram;
  logic [31:0] decided_read;
  logic [1:0]  decided_status;
  logic [31:0] decided_data;

  always_ff @(posedge clk) begin
    decided          <= request_d && !rst;
    decided_apply    <= !initializing && write_d && direct_status == RB_OK;
    decided_from_ram <= shadow_d[9] && !write_d;
    decided_read     <= write_d ? '0 : direct_read;
    decided_data     <= write_data_d;
    decided_target   <= target_d;

    if (initializing)
      decided_status <= RB_IN_RESET;
    else if (shadow_d[9])
      decided_status <= (write_d && shadow_locked) ? RB_BUSY : RB_OK;
    else
      decided_status <= direct_status;
  end

  // -------------------------------------------------------------------------
  // Access answer
  // -------------------------------------------------------------------------
  logic        answer_from_ram;
  logic [31:0] answer_direct;
  logic [31:0] answer_ram;
  logic [1:0]  answer_status;
  logic        answer_pending;

  assign a_index = initializing ? init_write_index : shadow_d[8:0];
  assign a_write = initializing ? init_write
                                : (request_d && write_d && shadow_d[9] && !shadow_locked);
  assign a_data  = initializing ? init_data : write_data_d & field_mask_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_pending    <= 1'b0;
      answer_from_ram   <= 1'b0;
      answer_direct     <= '0;
      answer_ram        <= '0;
      answer_status     <= RB_OK;
      rb_answer         <= 1'b0;
      rb_read_data      <= '0;
      rb_status         <= RB_OK;
      control_run       <= 1'b0;
      peak_fold_flagged <= 1'b0;
      frames_to_run     <= '0;
      peak_scan_start   <= 1'b0;
      peak_send         <= 1'b0;
      adc_retrain       <= '0;
      adc_spi_write     <= 1'b0;
      adc_spi_data      <= '0;
      snap_write        <= 1'b0;
      snap_control      <= '0;
      commit_written    <= '0;
    end else begin
      rb_answer       <= 1'b0;
      answer_pending  <= 1'b0;
      peak_scan_start <= 1'b0;
      peak_send       <= 1'b0;
      adc_retrain     <= '0;
      adc_spi_write   <= 1'b0;
      snap_write      <= 1'b0;

      if (decided) begin
        answer_pending  <= 1'b1;
        answer_from_ram <= decided_from_ram;
        answer_direct   <= decided_read;
        answer_ram      <= a_read;
        answer_status   <= decided_status;

        if (decided_apply) begin
          if (decided_target[T_CONTROL]) begin
            control_run       <= decided_data[0];
            peak_fold_flagged <= decided_data[1];
          end
          if (decided_target[T_FRAMES]) frames_to_run  <= decided_data;
          if (decided_target[T_COMMIT]) commit_written <= decided_data;
          if (decided_target[T_PEAK_CONTROL]) begin
            peak_scan_start <= decided_data[0];
            peak_send       <= decided_data[1];
          end
          if (decided_target[T_ADC_CONTROL]) adc_retrain <= decided_data[NUM_ADCS-1:0];
          if (decided_target[T_ADC_SPI]) begin
            adc_spi_write <= 1'b1;
            adc_spi_data  <= decided_data;
          end
          if (decided_target[T_SNAP_CONTROL]) begin
            snap_write   <= 1'b1;
            snap_control <= decided_data;
          end
        end
      end

      if (answer_pending) begin
        rb_answer    <= 1'b1;
        rb_read_data <= (answer_status != RB_OK) ? '0 : (answer_from_ram ? answer_ram : answer_direct);
        rb_status    <= answer_status;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Commit sequence
  // -------------------------------------------------------------------------
  // geometry_busy is watched from two cycles after end_strobe, so the
  // converter must raise it no later than the cycle after end_strobe.
  logic [16:0] stream_map;

  assign b_index    = stream_index[8:0];
  assign stream_map = shadow_address(stream_index[8:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_state       <= C_IDLE;
      applied_generation <= '0;
      pending_generation <= '0;
      agreed_generation  <= '0;
      pending_frame      <= '0;
      commit_code        <= COMMIT_OK;
      stream_index       <= '0;
      stream_valid       <= 1'b0;
      stream_address     <= '0;
      settle             <= '0;
      target_timer       <= '0;
      timer_at_repeat    <= REPEAT_DELAY == 0;
      timer_at_timeout   <= TARGET_TIMEOUT == 0;
      target_repeat      <= 1'b0;
      finish_apply       <= 1'b0;
      commit_word        <= '0;
      commit_control     <= '0;
      target_request     <= 1'b0;
      target_frame       <= '0;
      target_generation  <= '0;
    end else begin
      commit_word                 <= '0;
      commit_control.begin_strobe <= 1'b0;
      commit_control.end_strobe   <= 1'b0;
      commit_control.apply_strobe <= 1'b0;
      commit_control.abort_strobe <= 1'b0;
      target_request              <= 1'b0;

      if (all_agree) agreed_generation <= active_generation[0];

      // RAM word of the previous index
      stream_valid   <= (commit_state == C_STREAM) && stream_map[16];
      stream_address <= stream_map[15:0];
      if (stream_valid) begin
        commit_word.valid   <= 1'b1;
        commit_word.address <= stream_address;
        commit_word.data    <= b_read;
      end

      case (commit_state)
        C_IDLE: begin
          if (request_d && !initializing && !rst_img && is_commit_d) begin
            if (commit_accept) begin
              pending_generation <= applied_generation + 1'b1;
              pending_frame      <= FRAME_W'(write_data_d);
              commit_code        <= COMMIT_PENDING;
              commit_state       <= C_BEGIN;
            end else begin
              commit_code <= COMMIT_BUSY;
            end
          end
        end

        C_BEGIN: begin
          commit_control.begin_strobe <= 1'b1;
          commit_control.generation   <= pending_generation;
          commit_control.first_frame  <= pending_frame;
          stream_index                <= '0;
          commit_state                <= C_STREAM;
        end

        C_STREAM: begin
          stream_index <= stream_index + 1'b1;
          if (stream_index == 10'd511) commit_state <= C_END;
        end

        // The last word leaves two cycles after the last index
        C_END: begin
          settle <= settle + 1'b1;
          if (settle == 2'd2) begin
            commit_control.end_strobe <= 1'b1;
            settle                    <= '0;
            commit_state              <= C_GEOMETRY;
          end
        end

        C_GEOMETRY: begin
          if (settle != 2'd2) begin
            settle <= settle + 1'b1;
          end else if (!geometry_busy) begin
            if (geometry_status != COMMIT_OK) begin
              commit_code  <= geometry_status;
              finish_apply <= 1'b0;
              commit_state <= C_FINISH;
            end else begin
              target_request    <= 1'b1;
              target_frame      <= pending_frame;
              target_generation <= pending_generation;
              target_timer      <= '0;
              timer_at_repeat   <= REPEAT_DELAY == 0;
              timer_at_timeout  <= TARGET_TIMEOUT == 0;
              commit_state      <= C_TARGET;
            end
          end
        end

        // The sequencer's accepted answer is binding, so apply follows it
        C_TARGET: begin
          // The compares are registered a step ahead of the count
          target_timer     <= target_timer + 1'b1;
          timer_at_repeat  <= target_timer == TIMER_W'(REPEAT_DELAY - 1);
          timer_at_timeout <= target_timer == TIMER_W'(TARGET_TIMEOUT - 1);
          if (target_repeat && timer_at_repeat) begin
            target_request <= 1'b1;
            target_repeat  <= 1'b0;
          end
          if (target_answer) begin
            finish_apply  <= !target_late;
            commit_code   <= target_late ? COMMIT_LATE : COMMIT_OK;
            target_repeat <= 1'b0;
            commit_state  <= C_FINISH;
          end else if (timer_at_timeout) begin
            finish_apply  <= 1'b0;
            commit_code   <= COMMIT_BUSY;
            target_repeat <= 1'b0;
            commit_state  <= C_FINISH;
          end
        end

        default: begin
          settle <= '0;
          commit_control.generation  <= pending_generation;
          commit_control.first_frame <= pending_frame;
          if (finish_apply) begin
            commit_control.apply_strobe <= 1'b1;
            applied_generation          <= pending_generation;
          end else begin
            commit_control.abort_strobe <= 1'b1;
            pending_generation          <= applied_generation;
          end
          commit_state <= C_IDLE;
        end
      endcase

      // A reset of img drops a commit that has not reached the sequencer.
      // A target already sent is asked for again after the reset, because
      // the sequencer may hold it while the reset lost the request or its
      // answer.
      if (rst_img) begin
        case (commit_state)
          C_BEGIN, C_STREAM, C_END, C_GEOMETRY: begin
            commit_word                 <= '0;
            commit_control.begin_strobe <= 1'b0;
            commit_control.end_strobe   <= 1'b0;
            target_request              <= 1'b0;
            stream_valid                <= 1'b0;
            settle                      <= '0;
            pending_generation          <= applied_generation;
            commit_code                 <= COMMIT_ABANDONED;
            commit_state                <= C_IDLE;
          end
          C_TARGET: begin
            target_timer     <= '0;
            timer_at_repeat  <= REPEAT_DELAY == 0;
            timer_at_timeout <= TARGET_TIMEOUT == 0;
            target_repeat    <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

endmodule
