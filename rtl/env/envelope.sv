// ===========================================================================
// envelope.sv
// Envelope, magnitude and amplitude correction along depth
// ===========================================================================

module envelope
  import wfd_pkg::*;
(
  input  logic                clk_img,
  input  logic                rst_img,
  input  logic                rst_settings,

  input  commit_word_t        commit_word,
  input  commit_control_t     commit_control,
  output logic [GEN_W-1:0]    active_generation,

  input  logic                env_start_valid,
  output logic                env_start_ready,
  input  logic [FRAME_W-1:0]  env_frame,
  input  logic [GEN_W-1:0]    env_generation,
  input  frame_flags_t        env_flags,
  input  logic                env_region,

  output logic                read_start,
  output logic                read_region,
  output logic                read_busy,

  input  logic                frame_valid,
  output logic                frame_ready,
  input  logic [ACC_W-1:0]    frame_sum,
  input  logic [COL_W-1:0]    frame_column,
  input  logic [ROW_W-1:0]    frame_row,
  input  logic                frame_last,
  input  logic                frame_damaged,

  output logic                damage_mark,
  output logic [FRAME_W-1:0]  damage_frame,

  output logic                amp_valid,
  output logic [COL_W-1:0]    amp_column,
  output logic [ROW_W-1:0]    amp_row,
  output logic                amp_column_last,
  output logic                amp_last,
  output logic [AMP_W-1:0]    amp_value,
  input  logic                amp_room,

  output logic                image_valid,
  input  logic                image_ready,
  output logic [17:0]         image_data
);

  localparam int FIFO_DEPTH = 64;
  localparam int HALF_TAPS  = 7;
  localparam int WINDOW     = 2 * HALF_TAPS + 1;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------
  logic [3:0]        pending_shift;
  logic              pending_valid;
  logic [GEN_W-1:0]  pending_generation;
  logic [3:0]        active_shift;
  logic [14:0]       round_term;
  logic              active_bank;
  logic              curve_default;
  logic              switch_settings;

  logic              curve_write;
  logic [8:0]        curve_write_address;
  logic [15:0]       curve_write_data;

  always_ff @(posedge clk_img) begin
    curve_write         <= commit_word.valid && (commit_word.address[15:8] == REG_CURVE[15:8]) &&
                           (commit_word.address[7:0] < 8'(MAX_ROWS));
    curve_write_address <= {!active_bank, commit_word.address[7:0]};
    curve_write_data    <= commit_word.data[15:0];
    if (commit_word.valid && (commit_word.address == REG_ENV_SHIFT))
      pending_shift <= commit_word.data[3:0];
  end

  // Settings and generations are cleared only at power-up, so imaging
  // resumes with them after a reset of img.
  always_ff @(posedge clk_img) begin
    if (rst_settings) begin
      pending_valid      <= 1'b0;
      pending_generation <= '0;
      active_generation  <= '0;
      active_shift       <= 4'd9;
      round_term         <= 15'd1 << 8;
      active_bank        <= 1'b0;
      curve_default      <= 1'b1;
    end else begin
      if (commit_control.apply_strobe) begin
        pending_valid      <= 1'b1;
        pending_generation <= commit_control.generation;
      end
      if (commit_control.abort_strobe) pending_valid <= 1'b0;

      if (switch_settings) begin
        pending_valid     <= 1'b0;
        active_generation <= pending_generation;
        active_shift      <= pending_shift;
        round_term        <= (pending_shift == '0) ? '0 : 15'd1 << (pending_shift - 1'b1);
        active_bank       <= !active_bank;
        curve_default     <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Frame sequencing
  // -------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    STREAM,
    FLUSH,
    DRAIN
  } state_t;

  state_t              state;
  logic [1:0]          header_word;
  logic [2:0]          flush_count;
  logic [FRAME_W-1:0]  frame_number;
  logic [GEN_W-1:0]    frame_generation;
  logic [63:0]         header_shift;
  logic [7:0]          in_flight;
  logic                credit;
  logic                accept;
  logic                bubble;
  logic                frame_taken;

  logic                fifo_push;
  logic [17:0]         fifo_push_data;
  logic [6:0]          fifo_count;
  logic                fifo_pop;

  // The handshakes are held off while img is in reset by a flop of the
  // unit's own, set with rst_img and released a cycle after it. The reset
  // copy comes from the clock and reset unit, and as a term of the ready
  // it began the longest img paths, through the gates and pass control.
  logic img_live;

  always_ff @(posedge clk_img or posedge rst_img) begin
    if (rst_img) img_live <= 1'b0;
    else         img_live <= 1'b1;
  end

  assign env_start_ready = img_live && (state == IDLE);
  assign read_busy       = state != IDLE;
  assign frame_ready     = img_live && (state == STREAM) && credit && image_ready && amp_room;
  assign accept          = frame_valid && frame_ready;
  assign bubble          = (state == FLUSH);

  // The settings switch a cycle after the frame is taken, from its captured
  // generation, because the start handshake runs through pass control and
  // the gates. Nothing reads them before the frame's first pixel.
  assign switch_settings = frame_taken && pending_valid && (frame_generation == pending_generation);

  always_ff @(posedge clk_img) begin
    read_start  <= 1'b0;
    frame_taken <= env_start_valid && env_start_ready;
    credit      <= (8'(fifo_count) + in_flight) < 8'(FIFO_DEPTH - 4);

    if (rst_img) begin
      state     <= IDLE;
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 8'(accept) - 8'(amp_valid);

      case (state)
        IDLE: begin
          if (env_start_valid) begin
            frame_number     <= env_frame;
            frame_generation <= env_generation;
            header_shift     <= {env_frame[31:16], env_frame[15:0], 16'(env_generation), env_flags};
            read_start       <= 1'b1;
            read_region      <= env_region;
            header_word      <= '0;
            state            <= HEADER;
          end
        end

        HEADER: begin
          if (fifo_count != 7'(FIFO_DEPTH)) begin
            header_word  <= header_word + 1'b1;
            header_shift <= header_shift << 16;
            if (header_word == 2'd3) state <= STREAM;
          end
        end

        STREAM: begin
          if (accept && frame_last) begin
            flush_count <= '0;
            state       <= FLUSH;
          end
        end

        FLUSH: begin
          flush_count <= flush_count + 1'b1;
          if (flush_count == 3'(HALF_TAPS - 1)) state <= DRAIN;
        end

        DRAIN: begin
          if (in_flight == '0) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Damage mark
  // -------------------------------------------------------------------------
  // The header words of the frame have already left when an sram reset cuts
  // its readout, so the first zeroed sum sends the frame number to the image
  // transmitter, which flags the packets that follow.
  logic frame_marked;

  assign damage_frame = frame_number;

  always_ff @(posedge clk_img) begin
    damage_mark <= 1'b0;
    if (rst_img || state == IDLE) begin
      frame_marked <= 1'b0;
    end else if (accept && frame_damaged && !frame_marked) begin
      frame_marked <= 1'b1;
      damage_mark  <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // In-phase value
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic              valid;
    logic [COL_W-1:0]  column;
    logic [ROW_W-1:0]  row;
    logic              last;
  } pixel_tag_t;

  logic                      slot1_shift;
  pixel_tag_t                slot1_tag;
  logic signed [ACC_W-1:0]   slot1_sum;
  logic                      slot1_zero;
  logic                      slot2_shift;
  pixel_tag_t                slot2_tag;
  logic signed [ACC_W:0]     slot2_rounded;
  logic                      slot3_shift;
  pixel_tag_t                slot3_tag;
  logic signed [ACC_W:0]     slot3_scaled;
  logic                      slot4_shift;
  pixel_tag_t                slot4_tag;
  logic signed [ENV_W-1:0]   slot4_value;

  always_ff @(posedge clk_img) begin
    slot1_shift   <= (accept || bubble) && !rst_img;
    slot1_tag.valid  <= accept;
    slot1_tag.column <= frame_column;
    slot1_tag.row    <= frame_row;
    slot1_tag.last   <= frame_last;
    slot1_sum     <= frame_sum;
    slot1_zero    <= !accept;

    slot2_shift   <= slot1_shift && !rst_img;
    slot2_tag     <= slot1_tag;
    slot2_rounded <= (slot1_zero ? '0 : (ACC_W+1)'(slot1_sum)) + (ACC_W+1)'(round_term);

    slot3_shift   <= slot2_shift && !rst_img;
    slot3_tag     <= slot2_tag;
    slot3_scaled  <= slot2_rounded >>> active_shift;

    slot4_shift   <= slot3_shift && !rst_img;
    slot4_tag     <= slot3_tag;
    if (slot3_scaled > (ACC_W+1)'(2**(ENV_W-1) - 1))   slot4_value <= ENV_W'(2**(ENV_W-1) - 1);
    else if (slot3_scaled < -(ACC_W+1)'(2**(ENV_W-1))) slot4_value <= ENV_W'(-(2**(ENV_W-1)));
    else                                               slot4_value <= ENV_W'(slot3_scaled);
  end

  // -------------------------------------------------------------------------
  // Hilbert window along depth
  // -------------------------------------------------------------------------
  // Entry 0 is the newest row and entry 7 the row being filtered. A tap
  // taken from another column, or from a flush bubble, counts as zero.
  // A tap difference needs 19 bits, one more than a multiplier port, so the
  // window passes on half of it and the odd bit, and the coefficient is added
  // back for an odd difference.
  pixel_tag_t [WINDOW-1:0]  window_tag;
  logic signed [ENV_W-1:0]  window_value [WINDOW];
  logic                     window_moved;

  always_ff @(posedge clk_img) begin
    window_moved <= slot4_shift && !rst_img;
    if (slot4_shift) begin
      window_tag[0]   <= slot4_tag;
      window_value[0] <= slot4_value;
      for (int k = 1; k < WINDOW; k++) begin
        window_tag[k]   <= window_tag[k-1];
        window_value[k] <= window_value[k-1];
      end
    end
    if (rst_img) begin
      pixel_tag_t entry;
      entry         = slot4_shift ? slot4_tag : window_tag[0];
      entry.valid   = 1'b0;
      window_tag[0] <= entry;
      for (int k = 1; k < WINDOW; k++) begin
        entry         = slot4_shift ? window_tag[k-1] : window_tag[k];
        entry.valid   = 1'b0;
        window_tag[k] <= entry;
      end
    end
  end

  localparam int TAP_COUNT = 4;
  function automatic int unsigned hilbert(input int tap);
    case (tap)
      0:       return HILBERT_H1;
      1:       return HILBERT_H3;
      2:       return HILBERT_H5;
      default: return HILBERT_H7;
    endcase
  endfunction

  logic                                     tap_valid;
  pixel_tag_t                               tap_tag;
  logic                                     tap_column_last;
  logic signed [ENV_W-1:0]                  tap_value;
  logic signed [ENV_W-1:0]                  tap_half [TAP_COUNT];
  logic [TAP_COUNT-1:0]                     tap_odd;

  always_ff @(posedge clk_img) begin
    tap_valid       <= window_moved && window_tag[HALF_TAPS].valid && !rst_img;
    tap_tag         <= window_tag[HALF_TAPS];
    tap_value       <= window_value[HALF_TAPS];
    tap_column_last <= !(window_tag[HALF_TAPS-1].valid &&
                         (window_tag[HALF_TAPS-1].column == window_tag[HALF_TAPS].column));
    for (int t = 0; t < TAP_COUNT; t++) begin
      logic signed [ENV_W:0] earlier;
      logic signed [ENV_W:0] later;
      logic signed [ENV_W:0] difference;
      earlier = '0;
      later   = '0;
      if (window_tag[HALF_TAPS+2*t+1].valid &&
          (window_tag[HALF_TAPS+2*t+1].column == window_tag[HALF_TAPS].column))
        earlier = (ENV_W+1)'(window_value[HALF_TAPS+2*t+1]);
      if (window_tag[HALF_TAPS-2*t-1].valid &&
          (window_tag[HALF_TAPS-2*t-1].column == window_tag[HALF_TAPS].column))
        later = (ENV_W+1)'(window_value[HALF_TAPS-2*t-1]);
      difference  = earlier - later;
      tap_half[t] <= ENV_W'(difference >>> 1);
      tap_odd[t]  <= difference[0];
    end
  end

  // -------------------------------------------------------------------------
  // Quadrature value
  // -------------------------------------------------------------------------
  localparam int PRODUCT_W = 36;

  typedef struct packed {
    logic              valid;
    pixel_tag_t        pixel;
    logic              column_last;
    logic [ENV_W-1:0]  value;
  } quad_tag_t;

  quad_tag_t [4:0]               quad_tag;
  logic signed [PRODUCT_W-1:0]   quad_product [TAP_COUNT];
  logic [TAP_COUNT-1:0]          quad_odd;
  logic signed [PRODUCT_W-1:0]   quad_term [TAP_COUNT];
  logic signed [PRODUCT_W-1:0]   quad_pair [2];
  logic signed [PRODUCT_W-1:0]   quad_total;
  logic signed [ENV_W-1:0]       quad_value;

  always_ff @(posedge clk_img) begin
    quad_tag[0].valid       <= tap_valid && !rst_img;
    quad_tag[0].pixel       <= tap_tag;
    quad_tag[0].column_last <= tap_column_last;
    quad_tag[0].value       <= tap_value;
    for (int k = 1; k < 5; k++) begin
      quad_tag_t moved;
      moved       = quad_tag[k-1];
      moved.valid = moved.valid && !rst_img;
      quad_tag[k] <= moved;
    end

    for (int t = 0; t < TAP_COUNT; t++) begin
      quad_product[t] <= PRODUCT_W'(tap_half[t] * $signed({1'b0, 16'(hilbert(t))}));
      quad_odd[t]     <= tap_odd[t];
      quad_term[t]    <= (quad_product[t] <<< 1) + (quad_odd[t] ? PRODUCT_W'(hilbert(t)) : '0);
    end

    quad_pair[0] <= quad_term[0] + quad_term[1];
    quad_pair[1] <= quad_term[2] + quad_term[3];
    quad_total   <= quad_pair[0] + quad_pair[1] + PRODUCT_W'(2**14);

    if ((quad_total >>> 15) > PRODUCT_W'(2**(ENV_W-1) - 1))    quad_value <= ENV_W'(2**(ENV_W-1) - 1);
    else if ((quad_total >>> 15) < -PRODUCT_W'(2**(ENV_W-1))) quad_value <= ENV_W'(-(2**(ENV_W-1)));
    else                                                     quad_value <= ENV_W'(quad_total >>> 15);
  end

  // -------------------------------------------------------------------------
  // Magnitude
  // -------------------------------------------------------------------------
  typedef struct packed {
    pixel_tag_t  pixel;
    logic        column_last;
  } root_tag_t;

  logic         power_valid [2];
  root_tag_t [1:0] power_tag;
  logic [35:0]  square_i;
  logic [35:0]  square_q;
  logic [35:0]  power;

  always_ff @(posedge clk_img) begin
    power_valid[0] <= quad_tag[4].valid && !rst_img;
    power_tag[0].pixel       <= quad_tag[4].pixel;
    power_tag[0].column_last <= quad_tag[4].column_last;
    square_i       <= 36'($signed(quad_tag[4].value) * $signed(quad_tag[4].value));
    square_q       <= 36'(quad_value * quad_value);

    power_valid[1] <= power_valid[0] && !rst_img;
    power_tag[1]   <= power_tag[0];
    power          <= square_i + square_q;
  end

  logic         root_valid;
  logic [17:0]  root_value;
  root_tag_t    root_tag;

  envelope_root #(
    .TAG_W ($bits(root_tag_t))
  ) u_root (
    .clk       (clk_img),
    .rst       (rst_img),
    .in_valid  (power_valid[1]),
    .in_square (power),
    .in_tag    (power_tag[1]),
    .out_valid (root_valid),
    .out_root  (root_value),
    .out_tag   (root_tag)
  );

  // -------------------------------------------------------------------------
  // Amplitude correction
  // -------------------------------------------------------------------------
  (* no_rw_check *) logic [15:0] curve_ram [512];

  logic         gain_valid [2];
  root_tag_t    gain_tag [2];
  logic [17:0]  gain_magnitude [2];
  logic [15:0]  curve_q;
  logic [15:0]  curve_value;
  logic         scaled_valid;
  root_tag_t    scaled_tag;
  logic [33:0]  scaled;

  always_ff @(posedge clk_img) begin
    if (curve_write) curve_ram[curve_write_address] <= curve_write_data;
    curve_q <= curve_ram[{active_bank, root_tag.pixel.row}];
  end

  always_ff @(posedge clk_img) begin
    gain_valid[0]     <= root_valid && !rst_img;
    gain_tag[0]       <= root_tag;
    gain_magnitude[0] <= root_value;

    gain_valid[1]     <= gain_valid[0] && !rst_img;
    gain_tag[1]       <= gain_tag[0];
    gain_magnitude[1] <= gain_magnitude[0];
    curve_value       <= curve_default ? 16'h0100 : curve_q;

    scaled_valid    <= gain_valid[1] && !rst_img;
    scaled_tag      <= gain_tag[1];
    scaled          <= 34'(gain_magnitude[1]) * 34'(curve_value);

    amp_valid       <= scaled_valid && !rst_img;
    amp_column      <= scaled_tag.pixel.column;
    amp_row         <= scaled_tag.pixel.row;
    amp_column_last <= scaled_tag.column_last;
    amp_last        <= scaled_tag.pixel.last;
    if (scaled + 34'd128 >= 34'(65536) << 8) amp_value <= 16'hFFFF;
    else                                     amp_value <= 16'((scaled + 34'd128) >> 8);
  end

  // -------------------------------------------------------------------------
  // Gates and peak hold
  // -------------------------------------------------------------------------
  // The amp_* stream is where the gate and peak-hold units attach. They see
  // every corrected pixel in pixel order and never stall it. amp_room holds
  // the reader back instead, and must stay high while the peak-hold input
  // has room for every pixel already in this pipeline.

  // -------------------------------------------------------------------------
  // Image stream
  // -------------------------------------------------------------------------
  // The FIFO sits in one block RAM. Its read latch and output register hold
  // the next two words, so a word reaches image_data three cycles after its
  // push and one can leave on every cycle. fifo_count includes both.
  logic [6:0]  fifo_write;
  logic [6:0]  fifo_fetch;
  logic        latch_full;
  logic        head_full;
  logic        fetch;
  logic        move;

  always_comb begin
    fifo_push      = 1'b0;
    fifo_push_data = {1'b0, amp_column_last, amp_value};
    // The four header words are loaded into header_shift with the frame and
    // leave from its top, so the FIFO's write data is one LUT from flops
    // placed beside it rather than a multiplexer of the frame registers.
    if (state == HEADER) begin
      fifo_push      = fifo_count != 7'(FIFO_DEPTH);
      fifo_push_data = {2'b10, header_shift[63:48]};
    end else if (amp_valid) begin
      fifo_push = 1'b1;
    end
  end

  assign image_valid = img_live && head_full;
  assign fifo_pop    = image_valid && image_ready;
  assign move        = latch_full && (!head_full || image_ready);
  assign fetch       = (fifo_write != fifo_fetch) && (!latch_full || move);

  always_ff @(posedge clk_img) begin
    if (rst_img) begin
      fifo_write <= '0;
      fifo_fetch <= '0;
      latch_full <= 1'b0;
      head_full  <= 1'b0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) fifo_write <= fifo_write + 1'b1;
      if (fetch)     fifo_fetch <= fifo_fetch + 1'b1;

      if (fetch)     latch_full <= 1'b1;
      else if (move) latch_full <= 1'b0;

      if (move)             head_full <= 1'b1;
      else if (image_ready) head_full <= 1'b0;

      fifo_count <= fifo_count + 7'(fifo_push) - 7'(fifo_pop);
    end
  end

  logic [35:0] fifo_write_word, fifo_read_word;
  logic [8:0]  fifo_write_row, fifo_read_row;

  assign fifo_write_word = {18'd0, fifo_push_data};
  assign fifo_write_row  = {3'd0, fifo_write[5:0]};
  assign fifo_read_row   = {3'd0, fifo_fetch[5:0]};
  assign image_data      = fifo_read_word[17:0];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] unused_high;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_high = fifo_read_word[35:18];

  PDPW16KD #(
    .DATA_WIDTH_W (36),
    .DATA_WIDTH_R (36),
    .REGMODE      ("OUTREG"),
    .RESETMODE    ("SYNC"),
    .GSR          ("DISABLED")
  ) u_fifo_ram (
    .DI0  (fifo_write_word[0]),  .DI1  (fifo_write_word[1]),  .DI2  (fifo_write_word[2]),
    .DI3  (fifo_write_word[3]),  .DI4  (fifo_write_word[4]),  .DI5  (fifo_write_word[5]),
    .DI6  (fifo_write_word[6]),  .DI7  (fifo_write_word[7]),  .DI8  (fifo_write_word[8]),
    .DI9  (fifo_write_word[9]),  .DI10 (fifo_write_word[10]), .DI11 (fifo_write_word[11]),
    .DI12 (fifo_write_word[12]), .DI13 (fifo_write_word[13]), .DI14 (fifo_write_word[14]),
    .DI15 (fifo_write_word[15]), .DI16 (fifo_write_word[16]), .DI17 (fifo_write_word[17]),
    .DI18 (fifo_write_word[18]), .DI19 (fifo_write_word[19]), .DI20 (fifo_write_word[20]),
    .DI21 (fifo_write_word[21]), .DI22 (fifo_write_word[22]), .DI23 (fifo_write_word[23]),
    .DI24 (fifo_write_word[24]), .DI25 (fifo_write_word[25]), .DI26 (fifo_write_word[26]),
    .DI27 (fifo_write_word[27]), .DI28 (fifo_write_word[28]), .DI29 (fifo_write_word[29]),
    .DI30 (fifo_write_word[30]), .DI31 (fifo_write_word[31]), .DI32 (fifo_write_word[32]),
    .DI33 (fifo_write_word[33]), .DI34 (fifo_write_word[34]), .DI35 (fifo_write_word[35]),
    .ADW0 (fifo_write_row[0]), .ADW1 (fifo_write_row[1]), .ADW2 (fifo_write_row[2]),
    .ADW3 (fifo_write_row[3]), .ADW4 (fifo_write_row[4]), .ADW5 (fifo_write_row[5]),
    .ADW6 (fifo_write_row[6]), .ADW7 (fifo_write_row[7]), .ADW8 (fifo_write_row[8]),
    .BE0 (1'b1), .BE1 (1'b1), .BE2 (1'b1), .BE3 (1'b1),
    .CEW (fifo_push), .CLKW (clk_img), .CSW0 (1'b0), .CSW1 (1'b0), .CSW2 (1'b0),
    .ADR0 (1'b0), .ADR1 (1'b0), .ADR2 (1'b0), .ADR3 (1'b0), .ADR4 (1'b0),
    .ADR5 (fifo_read_row[0]), .ADR6 (fifo_read_row[1]), .ADR7 (fifo_read_row[2]),
    .ADR8 (fifo_read_row[3]), .ADR9 (fifo_read_row[4]), .ADR10 (fifo_read_row[5]),
    .ADR11 (fifo_read_row[6]), .ADR12 (fifo_read_row[7]), .ADR13 (fifo_read_row[8]),
    .CER (fetch), .OCER (move), .CLKR (clk_img), .CSR0 (1'b0), .CSR1 (1'b0), .CSR2 (1'b0),
    .RST (1'b0),
    .DO0  (fifo_read_word[0]),  .DO1  (fifo_read_word[1]),  .DO2  (fifo_read_word[2]),
    .DO3  (fifo_read_word[3]),  .DO4  (fifo_read_word[4]),  .DO5  (fifo_read_word[5]),
    .DO6  (fifo_read_word[6]),  .DO7  (fifo_read_word[7]),  .DO8  (fifo_read_word[8]),
    .DO9  (fifo_read_word[9]),  .DO10 (fifo_read_word[10]), .DO11 (fifo_read_word[11]),
    .DO12 (fifo_read_word[12]), .DO13 (fifo_read_word[13]), .DO14 (fifo_read_word[14]),
    .DO15 (fifo_read_word[15]), .DO16 (fifo_read_word[16]), .DO17 (fifo_read_word[17]),
    .DO18 (fifo_read_word[18]), .DO19 (fifo_read_word[19]), .DO20 (fifo_read_word[20]),
    .DO21 (fifo_read_word[21]), .DO22 (fifo_read_word[22]), .DO23 (fifo_read_word[23]),
    .DO24 (fifo_read_word[24]), .DO25 (fifo_read_word[25]), .DO26 (fifo_read_word[26]),
    .DO27 (fifo_read_word[27]), .DO28 (fifo_read_word[28]), .DO29 (fifo_read_word[29]),
    .DO30 (fifo_read_word[30]), .DO31 (fifo_read_word[31]), .DO32 (fifo_read_word[32]),
    .DO33 (fifo_read_word[33]), .DO34 (fifo_read_word[34]), .DO35 (fifo_read_word[35])
  );

endmodule
