// ===========================================================================
// sram_reset_control.sv
// Drain before reset, link resets and sram status
// ===========================================================================

module sram_reset_control (
  input  logic       clk_img,
  input  logic       rst_img,
  input  logic       clk_sram,
  input  logic       rst_sram_pll,

  input  logic       host_reset_request,
  input  logic       scan_start,

  input  logic [2:0] writes_idle,
  output logic       hold,
  output logic       rst_sram,
  output logic       link_rst_sram,
  output logic [5:0] link_rst_copies,
  output logic       link_rst_img,

  output logic       sram_in_reset,
  output logic       sram_reset_seen,
  output logic       peak_valid
);

  // Cycles of sram reset after a drain, and of link reset after any reset
  // on either side. Both are longer than the three img cycles that the
  // other side needs to see them, and the link reset outlasts the eight
  // cycles in which reads already issued still return.
  localparam int RESET_CYCLES = 16;
  localparam int LINK_CYCLES  = 16;

  // The banks take hold through two registers into a select stage a cycle
  // ahead of the decision, and their idle flags come back through two more,
  // so the drain looks at them only after a few cycles. Four would just do,
  // and five keeps a cycle in hand.
  localparam int DRAIN_CYCLES = 5;

  // -------------------------------------------------------------------------
  // Host request, drain and domain reset
  // -------------------------------------------------------------------------
  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    RESET
  } drain_state_t;

  // The PLL reset comes from the clock and reset unit on the far side of
  // the die, so the drain and the link logic take it through a register of
  // their own here. The drain and rst_sram follow it a cycle later.
  logic pll_reset_local;

  (* keep *) always_ff @(posedge clk_sram) pll_reset_local <= rst_sram_pll;

  drain_state_t drain_state;
  logic [4:0]   reset_count;
  logic         request_at_sram;

  pulse_sync u_request (
    .src_clk   (clk_img),
    .src_rst   (rst_img),
    .src_pulse (host_reset_request),
    .dst_clk   (clk_sram),
    .dst_rst   (rst_sram_pll),
    .dst_pulse (request_at_sram)
  );

  // New commands stop at once. Writes already issued, and the writes of
  // reads already issued, still reach the SRAM before the pin registers are
  // reset. The idle flags of the banks and the count's end are registered
  // before the state decode, so the drain waits one cycle longer.
  drain_state_t drain_next;
  logic         banks_idle;
  logic         count_done;

  always_comb begin
    drain_next = drain_state;
    case (drain_state)
      RUN:     if (request_at_sram) drain_next = DRAIN;
      DRAIN:   if (banks_idle && count_done) drain_next = RESET;
      default: if (count_done) drain_next = RUN;
    endcase
  end

  always_ff @(posedge clk_sram) begin
    banks_idle <= &writes_idle;
    if (pll_reset_local) begin
      drain_state <= RUN;
      reset_count <= '0;
      count_done  <= 1'b1;
      hold        <= 1'b0;
      rst_sram    <= 1'b1;
    end else begin
      drain_state <= drain_next;
      if (drain_next != drain_state) begin
        reset_count <= (drain_next == DRAIN) ? 5'(DRAIN_CYCLES) : 5'(RESET_CYCLES - 1);
        count_done  <= 1'b0;
      end else if (reset_count != '0) begin
        reset_count <= reset_count - 1'b1;
        count_done  <= (reset_count == 5'd1);
      end
      hold     <= (drain_next == DRAIN);
      rst_sram <= (drain_next == RESET);
    end
  end

  // -------------------------------------------------------------------------
  // Link reset
  // -------------------------------------------------------------------------
  // Both ends of every crossing are reset together. sram follows the img
  // reset itself, and img follows the sram link reset, so neither holds the
  // other and the img end always leaves last. Each link reset is a register
  // behind a sync_bit, three edges in all, one fewer than the data
  // crossings take.
  logic       img_reset_at_sram;
  logic       link_at_img;
  logic [4:0] link_count;
  logic       link_counting;

  sync_bit #(.RESET_VALUE(1'b1)) u_img_reset (
    .clk (clk_sram), .rst (1'b0), .d (rst_img), .q (img_reset_at_sram));

  // The link reset follows the PLL reset a cycle later, through
  // pll_reset_local, and outlasts it by LINK_CYCLES.
  always_ff @(posedge clk_sram) begin
    if (pll_reset_local || rst_sram || img_reset_at_sram) link_count <= 5'(LINK_CYCLES);
    else if (link_count != '0)                            link_count <= link_count - 1'b1;
    link_counting <= pll_reset_local || rst_sram || img_reset_at_sram || (link_count[4:1] != '0);
    link_rst_sram <= pll_reset_local || rst_sram || img_reset_at_sram || link_counting;
  end

  // Copies of the link reset for the peak-hold unit, the snapshot, each
  // bank's port and the drained flags, which lie far from here. Each copy
  // is a register of its own, kept apart in synthesis so that it is placed
  // beside its unit, and every copy switches in the same cycle as
  // link_rst_sram. The count's zero test is a flag of its own, so each
  // copy is one LUT from flops.
  for (genvar k = 0; k < 6; k++) begin : g_link_copy
    (* keep *)
    always_ff @(posedge clk_sram)
      link_rst_copies[k] <= pll_reset_local || rst_sram || img_reset_at_sram || link_counting;
  end

  sync_bit #(.RESET_VALUE(1'b1)) u_link (
    .clk (clk_img), .rst (1'b0), .d (link_rst_sram), .q (link_at_img));

  always_ff @(posedge clk_img) begin
    link_rst_img <= rst_img || link_at_img;
  end

  // -------------------------------------------------------------------------
  // Status in img
  // -------------------------------------------------------------------------
  logic in_reset_q;
  logic host_pending;

  sync_bit #(.RESET_VALUE(1'b1)) u_in_reset (
    .clk (clk_img), .rst (rst_img), .d (rst_sram), .q (sram_in_reset));

  // A reset that the host did not ask for comes from a lost clock or PLL.
  // Its writes were cut off, so the peak-hold image is not trusted again
  // until the next scan start.
  always_ff @(posedge clk_img) begin
    if (rst_img) begin
      in_reset_q      <= 1'b1;
      host_pending    <= 1'b0;
      peak_valid      <= 1'b0;
      sram_reset_seen <= 1'b0;
    end else begin
      in_reset_q      <= sram_in_reset;
      sram_reset_seen <= sram_in_reset && !in_reset_q;

      if (host_reset_request)                host_pending <= 1'b1;
      else if (!sram_in_reset && in_reset_q) host_pending <= 1'b0;

      if (scan_start)                                            peak_valid <= 1'b1;
      else if (sram_in_reset && !in_reset_q && !host_pending)    peak_valid <= 1'b0;
    end
  end

endmodule
