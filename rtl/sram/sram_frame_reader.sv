// ===========================================================================
// sram_frame_reader.sv
// Merge of the three banks' frame words in pixel order
// ===========================================================================

module sram_frame_reader (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic             start_region,
  input  logic [14:0]      start_pixels,

  // to and from the banks
  output logic             frame_start,
  output logic             frame_region,
  output logic [14:0]      frame_pixels,
  output logic [2:0]       frame_credit,
  input  logic [2:0]       data_valid,
  input  logic [2:0][35:0] data,

  // merged stream towards img
  output logic             out_valid,
  input  logic             out_ready,
  output logic [35:0]      out_data,

  output logic             reader_error
);

  // One place per credit that a bank holds
  localparam int QUEUE_DEPTH = 8;

  logic             busy;
  logic [2:0]       merge_turn;
  logic [14:0]      merged;
  logic [14:0]      pixels_less_one;
  logic             merge_take;

  logic [2:0][QUEUE_DEPTH-1:0][35:0] queue;
  logic [2:0][2:0]                   queue_write;
  logic [2:0][2:0]                   queue_read;
  logic [2:0][QUEUE_DEPTH-1:0]       queue_level;
  logic [2:0]                        queue_has;
  logic [2:0][35:0]                  queue_head;

  // -------------------------------------------------------------------------
  // Reset and start, broadcast to the banks
  // -------------------------------------------------------------------------
  // The link reset is registered here because it comes from across the die.
  // It then ends a cycle late, which no start can meet: the request needs
  // three edges through its own synchronizer after the same reset.
  logic        rst_q;
  logic        start_q;
  logic [14:0] pixels;

  // The reader keeps its own copy of the pixel count and sets busy from it
  // a cycle after the start. Read straight from the request register, the
  // count shared its decode with the banks' compares and crossed the die
  // twice on its way to busy.
  always_ff @(posedge clk) begin
    rst_q       <= rst;
    frame_start <= !rst_q && start;
    start_q     <= !rst_q && start;
    if (start) begin
      frame_region <= start_region;
      pixels       <= start_pixels;
    end
    if (start_q) pixels_less_one <= pixels - 1'b1;
  end

  // The request register holds the pixel count from start until the next
  // request, so the banks get it a cycle ahead of frame_start and register
  // their first counts from it before they use them.
  assign frame_pixels = start_pixels;

  // -------------------------------------------------------------------------
  // Queues, one per bank
  // -------------------------------------------------------------------------
  for (genvar b = 0; b < 3; b++) begin : g_queue
    always_ff @(posedge clk) begin
      if (data_valid[b]) queue[b][queue_write[b]] <= data[b];
      queue_head[b] <= queue[b][queue_read[b]];
    end
  end

  // The words held are a thermometer code, so the word-present flag is
  // two LUTs from the bank's valid and the take.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_write  <= '0;
      queue_read   <= '0;
      frame_credit <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        logic pop;
        pop = merge_take && merge_turn[b];
        if (data_valid[b]) queue_write[b] <= queue_write[b] + 1'b1;
        if (pop)           queue_read[b]  <= queue_read[b] + 1'b1;
        frame_credit[b] <= pop;
      end
    end
  end

  // One process per bank, so that every select of the level is constant
  for (genvar b = 0; b < 3; b++) begin : g_level
    logic pop;
    assign pop          = merge_take && merge_turn[b];
    assign queue_has[b] = queue_level[b][0];
    always_ff @(posedge clk) begin
      if (rst_q)                      queue_level[b] <= '0;
      else if (data_valid[b] && !pop) queue_level[b] <= {queue_level[b][QUEUE_DEPTH-2:0], 1'b1};
      else if (pop && !data_valid[b]) queue_level[b] <= {1'b0, queue_level[b][QUEUE_DEPTH-1:1]};
    end
  end

  // -------------------------------------------------------------------------
  // Merge, pixel n from bank n mod 3
  // -------------------------------------------------------------------------
  // A word is chosen in one cycle and moved in the next, so every enable
  // comes from a flop, and each queue's head waits in a register. One word
  // in two cycles is far above what a frame read needs, and it lets the
  // last-word compare be a register, since merged never changes in two
  // cycles running. The bank turn is one-hot and each queue keeps a
  // registered flag for a word present, so the take waits on no count
  // compare or bank decode.
  logic take_next;
  logic merge_last;

  assign merge_take = take_next;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy         <= 1'b0;
      merge_turn   <= 3'b001;
      take_next    <= 1'b0;
      out_valid    <= 1'b0;
      reader_error <= 1'b0;
    end else begin
      take_next <= busy && !take_next && |(merge_turn & queue_has) &&
                   (!out_valid || out_ready);

      if (start) begin
        if (busy) reader_error <= 1'b1;
        busy       <= 1'b0;
        merge_turn <= 3'b001;
        merged     <= '0;
      end else if (start_q) begin
        busy <= (pixels != '0);
      end else if (merge_take) begin
        merge_turn <= {merge_turn[1:0], merge_turn[2]};
        merged     <= merged + 1'b1;
        if (merge_last) busy <= 1'b0;
      end

      merge_last <= (merged == pixels_less_one);

      if (merge_take) begin
        out_valid <= 1'b1;
        out_data  <= ({36{merge_turn[0]}} & queue_head[0]) |
                     ({36{merge_turn[1]}} & queue_head[1]) |
                     ({36{merge_turn[2]}} & queue_head[2]);
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
