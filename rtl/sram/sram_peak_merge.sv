// ===========================================================================
// sram_peak_merge.sv
// Readout words of three banks merged in order
// ===========================================================================

// Word n comes from bank n mod 3. Each bank holds a credit per place in its
// queue. The queues sit in block RAM, one per bank because all three banks
// can deliver in the same cycle. Each bank's words are registered as they
// arrive, because they come from across the die. A queue's read latch and
// output register hold its next two words, so a word can be taken four
// cycles after it arrives. The output has a spare register, so the merge
// never waits on out_ready within a cycle. A word is taken at most every
// other cycle.
// WIDTH must be at most 36 and CREDITS at most 512.
module sram_peak_merge #(
  parameter int WIDTH   = 16,
  parameter int CREDITS = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  start,
  input  logic [14:0]           start_words,
  output logic                  bank_start,
  output logic [14:0]           bank_words,
  output logic [2:0]            credit,
  input  logic [2:0]            data_valid,
  input  logic [2:0][WIDTH-1:0] data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data,
  output logic                  merge_error
);

  localparam int AW = $clog2(CREDITS);

  logic [2:0][WIDTH-1:0]         queue_head;
  logic [2:0]                    arrived;
  logic [2:0][WIDTH-1:0]         arrived_data;
  logic [2:0][CREDITS-1:0]       stored;
  logic [2:0][AW:0]              queue_write;
  logic [2:0][AW:0]              queue_fetch;
  logic [2:0]                    latch_full;
  logic [2:0]                    head_full;
  logic [2:0][AW:0]              queue_count;
  logic [2:0]                    pop;
  logic [2:0]                    move;
  logic [2:0]                    fetch;
  logic                          busy;
  logic [2:0]                    bank;
  logic [14:0]                   left;
  logic                          last;
  logic                          advance;
  logic                          take;
  logic                          took;
  logic                          turn_full;
  logic                          spare_valid;
  logic [WIDTH-1:0]              spare_data;
  logic [WIDTH-1:0]              taken_data;

  // -------------------------------------------------------------------------
  // Start, passed to the banks
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    bank_start <= !rst && start;
    if (start) bank_words <= start_words;
  end

  // -------------------------------------------------------------------------
  // Queues
  // -------------------------------------------------------------------------
  // The bank in turn is one-hot, and a take waits only on flops: whether
  // the head of the bank in turn is full is a register of its own, so the
  // take is one LUT over flops before it enables the turn and the word
  // count. No take follows a take, so that register is written from the
  // turn and the flags as they stand, never from the take itself.
  assign advance = busy && !spare_valid && !took;
  assign take    = advance && turn_full;

  // The words in block RAM that are not yet fetched are a thermometer
  // code. A fetch waits while the latch and the head are both full, even in
  // the cycle of a pop, so it is one LUT over flops. The latch moves into
  // the head only while the head is empty, not in the cycle of a pop, so
  // the output register's enable is one LUT over the queue's own two flags
  // and never waits on the turn. Neither costs anything, because the
  // bank's next turn is at least six cycles after its pop and the head is
  // full again two cycles after it.
  for (genvar b = 0; b < 3; b++) begin : g_queue
    logic [35:0] write_word, read_word;
    logic [8:0]  write_row, read_row;

    logic turn;

    assign turn     = advance && bank[b];
    assign pop[b]   = turn && head_full[b];
    assign move[b]  = latch_full[b] && !head_full[b];
    assign fetch[b] = stored[b][0] && !(latch_full[b] && head_full[b]);

    always_ff @(posedge clk) begin
      arrived_data[b] <= data[b];
      if (rst)                          stored[b] <= '0;
      else if (arrived[b] && !fetch[b]) stored[b] <= {stored[b][CREDITS-2:0], 1'b1};
      else if (fetch[b] && !arrived[b]) stored[b] <= {1'b0, stored[b][CREDITS-1:1]};
    end

    assign write_word    = 36'(arrived_data[b]);
    assign write_row     = 9'(queue_write[b][AW-1:0]);
    assign read_row      = 9'(queue_fetch[b][AW-1:0]);
    assign queue_head[b] = read_word[WIDTH-1:0];

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_high;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_high = ^(read_word >> WIDTH);

    PDPW16KD #(
      .DATA_WIDTH_W (36),
      .DATA_WIDTH_R (36),
      .REGMODE      ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .GSR          ("DISABLED")
    ) u_ram (
      .DI0  (write_word[0]),  .DI1  (write_word[1]),  .DI2  (write_word[2]),  .DI3  (write_word[3]),
      .DI4  (write_word[4]),  .DI5  (write_word[5]),  .DI6  (write_word[6]),  .DI7  (write_word[7]),
      .DI8  (write_word[8]),  .DI9  (write_word[9]),  .DI10 (write_word[10]), .DI11 (write_word[11]),
      .DI12 (write_word[12]), .DI13 (write_word[13]), .DI14 (write_word[14]), .DI15 (write_word[15]),
      .DI16 (write_word[16]), .DI17 (write_word[17]), .DI18 (write_word[18]), .DI19 (write_word[19]),
      .DI20 (write_word[20]), .DI21 (write_word[21]), .DI22 (write_word[22]), .DI23 (write_word[23]),
      .DI24 (write_word[24]), .DI25 (write_word[25]), .DI26 (write_word[26]), .DI27 (write_word[27]),
      .DI28 (write_word[28]), .DI29 (write_word[29]), .DI30 (write_word[30]), .DI31 (write_word[31]),
      .DI32 (write_word[32]), .DI33 (write_word[33]), .DI34 (write_word[34]), .DI35 (write_word[35]),
      .ADW0 (write_row[0]), .ADW1 (write_row[1]), .ADW2 (write_row[2]), .ADW3 (write_row[3]),
      .ADW4 (write_row[4]), .ADW5 (write_row[5]), .ADW6 (write_row[6]), .ADW7 (write_row[7]),
      .ADW8 (write_row[8]),
      .BE0 (1'b1), .BE1 (1'b1), .BE2 (1'b1), .BE3 (1'b1),
      .CEW (arrived[b]), .CLKW (clk), .CSW0 (1'b0), .CSW1 (1'b0), .CSW2 (1'b0),
      .ADR0 (1'b0), .ADR1 (1'b0), .ADR2 (1'b0), .ADR3 (1'b0), .ADR4 (1'b0),
      .ADR5 (read_row[0]), .ADR6 (read_row[1]), .ADR7 (read_row[2]), .ADR8 (read_row[3]),
      .ADR9 (read_row[4]), .ADR10 (read_row[5]), .ADR11 (read_row[6]), .ADR12 (read_row[7]),
      .ADR13 (read_row[8]),
      .CER (fetch[b]), .OCER (move[b]), .CLKR (clk), .CSR0 (1'b0), .CSR1 (1'b0), .CSR2 (1'b0),
      .RST (1'b0),
      .DO0  (read_word[0]),  .DO1  (read_word[1]),  .DO2  (read_word[2]),  .DO3  (read_word[3]),
      .DO4  (read_word[4]),  .DO5  (read_word[5]),  .DO6  (read_word[6]),  .DO7  (read_word[7]),
      .DO8  (read_word[8]),  .DO9  (read_word[9]),  .DO10 (read_word[10]), .DO11 (read_word[11]),
      .DO12 (read_word[12]), .DO13 (read_word[13]), .DO14 (read_word[14]), .DO15 (read_word[15]),
      .DO16 (read_word[16]), .DO17 (read_word[17]), .DO18 (read_word[18]), .DO19 (read_word[19]),
      .DO20 (read_word[20]), .DO21 (read_word[21]), .DO22 (read_word[22]), .DO23 (read_word[23]),
      .DO24 (read_word[24]), .DO25 (read_word[25]), .DO26 (read_word[26]), .DO27 (read_word[27]),
      .DO28 (read_word[28]), .DO29 (read_word[29]), .DO30 (read_word[30]), .DO31 (read_word[31]),
      .DO32 (read_word[32]), .DO33 (read_word[33]), .DO34 (read_word[34]), .DO35 (read_word[35])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived     <= '0;
      queue_write <= '0;
      queue_fetch <= '0;
      latch_full  <= '0;
      head_full   <= '0;
      turn_full   <= 1'b0;
      took        <= 1'b0;
      queue_count <= '0;
      credit      <= '0;
      merge_error <= 1'b0;
    end else begin
      arrived   <= data_valid;
      turn_full <= |((start ? 3'b001 : bank) & (latch_full | head_full));
      took      <= take;
      for (int b = 0; b < 3; b++) begin
        if (arrived[b]) queue_write[b] <= queue_write[b] + 1'b1;
        if (fetch[b])      queue_fetch[b] <= queue_fetch[b] + 1'b1;

        if (fetch[b])     latch_full[b] <= 1'b1;
        else if (move[b]) latch_full[b] <= 1'b0;

        if (move[b])     head_full[b] <= 1'b1;
        else if (pop[b]) head_full[b] <= 1'b0;

        queue_count[b] <= queue_count[b] + (AW + 1)'(arrived[b]) - (AW + 1)'(pop[b]);
        credit[b]      <= pop[b];
        if (arrived[b] && queue_count[b] == (AW + 1)'(CREDITS)) merge_error <= 1'b1;
      end
      if (start && busy) merge_error <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Merge
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= (start_words != '0);
      bank <= 3'b001;
      left <= start_words;
      last <= (start_words == 15'd1);
    end else if (take) begin
      bank <= {bank[1:0], bank[2]};
      left <= left - 1'b1;
      last <= (left == 15'd2);
      if (last) busy <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Output and its spare
  // -------------------------------------------------------------------------
  assign taken_data = (bank[0] ? queue_head[0] : '0) | (bank[1] ? queue_head[1] : '0) |
                      (bank[2] ? queue_head[2] : '0);

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) out_data <= spare_valid ? spare_data : taken_data;
    if (!spare_valid)            spare_data <= taken_data;
    if (rst)                          out_valid <= 1'b0;
    else if (!out_valid || out_ready) out_valid <= spare_valid || take;
    // The spare is written as one expression, so that its flop takes no
    // enable or reset of its own and can share a slice beside its logic
    spare_valid <= !rst && out_valid && !out_ready && (spare_valid || take);
  end

endmodule
