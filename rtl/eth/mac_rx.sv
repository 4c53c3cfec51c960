// ===========================================================================
// mac_rx.sv
// Preamble strip, CRC check and frame marking
// ===========================================================================

// Each output word is {start, end, good, data}. Data bytes leave four bytes
// late so the FCS never does, and a frame closes with an end word whose good
// bit carries the verdict. A reader must discard a frame that a start word
// interrupts, because a full FIFO or a lost clock can swallow the end word.
module mac_rx
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [7:0]  rx_data,

  output logic        out_valid,
  output logic [10:0] out_word,
  input  logic        out_ready,

  output logic        receiving
);

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    CLOSE,
    DISCARD
  } state_t;

  state_t      state;
  logic [31:0] crc;
  logic [7:0]  delay [4];
  logic [10:0] count;
  logic        bad;
  logic        lost;
  logic        ready_q;
  logic        written_q;

  // Frame verdict
  logic length_ok;
  assign length_ok = (count >= 11'(MIN_FRAME_BYTES + 4)) && (count <= 11'(MAX_FRAME_BYTES));

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      crc       <= '1;
      count     <= '0;
      bad       <= 1'b0;
      lost      <= 1'b0;
      out_valid <= 1'b0;
      out_word  <= '0;
      ready_q   <= 1'b0;
      written_q <= 1'b0;
      receiving <= 1'b0;
      for (int i = 0; i < 4; i++) delay[i] <= '0;
    end else begin
      out_valid <= 1'b0;

      // A word refused by the FIFO is seen a cycle later
      ready_q   <= out_ready;
      written_q <= out_valid;
      if (written_q && !ready_q) lost <= 1'b1;

      // A frame counts as received from its SFD until its end word is
      // written, so eth can count one that a lost clock cuts short
      if (out_valid && out_word[9]) receiving <= 1'b0;

      case (state)
        IDLE, PREAMBLE: begin
          if (rx_dv && rx_data == SFD_BYTE) receiving <= 1'b1;
          crc   <= '1;
          count <= '0;
          bad   <= 1'b0;
          lost  <= 1'b0;
          if (!rx_dv)                       state <= IDLE;
          else if (rx_data == SFD_BYTE)     state <= DATA;
          else if (rx_data == PREAMBLE_BYTE) state <= PREAMBLE;
          else                              state <= DISCARD;
        end

        DATA: begin
          if (rx_dv) begin
            crc      <= crc32_byte(crc, rx_data);
            delay[0] <= rx_data;
            for (int i = 1; i < 4; i++) delay[i] <= delay[i-1];
            if (count != '1) count <= count + 1'b1;
            if (rx_er || count > 11'(MAX_FRAME_BYTES)) bad <= 1'b1;

            if (count >= 11'd4) begin
              out_valid <= 1'b1;
              out_word  <= {count == 11'd4, 1'b0, 1'b0, delay[3]};
            end
          end else begin
            state <= CLOSE;
          end
        end

        // The end word waits a cycle so that the last data word's refusal
        // is known
        CLOSE: begin
          out_valid <= 1'b1;
          out_word  <= {1'b0, 1'b1, !bad && !lost && !(written_q && !ready_q)
                        && length_ok && crc == CRC_RESIDUE, 8'h00};
          state     <= IDLE;
        end

        default: if (!rx_dv) state <= IDLE;
      endcase
    end
  end

endmodule
