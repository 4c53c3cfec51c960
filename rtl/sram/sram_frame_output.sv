// ===========================================================================
// sram_frame_output.sv
// Frame read request and pixel-ordered output in img
// ===========================================================================

module sram_frame_output
  import wfd_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              link_rst,

  input  logic              frame_read_start,
  input  logic              frame_read_region,
  input  logic [7:0]        frame_read_columns,
  input  logic [7:0]        frame_read_rows,

  // request towards the reader
  output logic              request_send,
  output logic [15:0]       request_word,
  input  logic              request_busy,

  // merged sums from the reader
  input  logic              sum_valid,
  output logic              sum_ready,
  input  logic [ACC_W-1:0]  sum_data,

  output logic              frame_valid,
  input  logic              frame_ready,
  output logic [ACC_W-1:0]  frame_sum,
  output logic [COL_W-1:0]  frame_column,
  output logic [ROW_W-1:0]  frame_row,
  output logic              frame_last,
  output logic              frame_damaged,

  output logic              output_error
);

  logic        active;
  logic        damaged;
  logic        send_pending;
  logic        region;
  logic [7:0]  columns;
  logic [7:0]  rows;
  logic [COL_W-1:0] last_column;
  logic [ROW_W-1:0] last_row;
  logic [14:0] pixels;
  logic        product_ready;
  logic        transfer;

  // -------------------------------------------------------------------------
  // Pixel count, one shift-and-add step per cycle
  // -------------------------------------------------------------------------
  logic [3:0] product_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_step <= 4'd8;
    end else if (frame_read_start) begin
      pixels       <= '0;
      product_step <= '0;
    end else if (product_step != 4'd8) begin
      if (columns[product_step[2:0]]) pixels <= pixels + (15'(rows) << product_step[2:0]);
      product_step <= product_step + 1'b1;
    end
  end

  assign product_ready = (product_step == 4'd8);

  // -------------------------------------------------------------------------
  // Request
  // -------------------------------------------------------------------------
  assign request_send = send_pending && product_ready && !request_busy && !link_rst;
  assign request_word = {region, pixels};

  // -------------------------------------------------------------------------
  // Output
  // -------------------------------------------------------------------------
  // After a link reset the rest of the frame is sent as zeros marked damaged,
  // so the envelope always sees a whole frame.
  assign frame_valid   = active && !link_rst && !send_pending && (damaged || sum_valid);
  assign frame_sum     = damaged ? '0 : sum_data;
  assign frame_damaged = damaged;
  assign frame_last    = (frame_column == last_column) && (frame_row == last_row);
  assign sum_ready     = active && !damaged && !send_pending && frame_ready && !link_rst;
  assign transfer      = frame_valid && frame_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      damaged       <= 1'b0;
      send_pending  <= 1'b0;
      output_error  <= 1'b0;
    end else begin
      if (frame_read_start) begin
        if (active) output_error <= 1'b1;
        active        <= (frame_read_columns != '0) && (frame_read_rows != '0);
        damaged       <= link_rst;
        send_pending  <= !link_rst;
        region        <= frame_read_region;
        columns       <= frame_read_columns;
        rows          <= frame_read_rows;
        last_column   <= COL_W'(frame_read_columns - 1'b1);
        last_row      <= ROW_W'(frame_read_rows - 1'b1);
        frame_column  <= '0;
        frame_row     <= '0;
      end else begin
        if (request_send) send_pending <= 1'b0;

        if (link_rst && active) begin
          damaged      <= 1'b1;
          send_pending <= 1'b0;
        end

        if (transfer) begin
          if (frame_last) begin
            active  <= 1'b0;
            damaged <= 1'b0;
          end
          if (frame_row == last_row) begin
            frame_row    <= '0;
            frame_column <= frame_column + 1'b1;
          end else begin
            frame_row <= frame_row + 1'b1;
          end
        end
      end
    end
  end

endmodule
