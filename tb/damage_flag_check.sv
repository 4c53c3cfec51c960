// ===========================================================================
// damage_flag_check.sv
// SRAM_RESET on packets of a frame cut by sram
// ===========================================================================

`timescale 1ps/1ps

// Every image packet that holds a column from the frame's first zeroed sum
// on, and every gate packet of that frame, must carry SRAM_RESET when its
// header is loaded for sending. Dropped packets are not checked.
module damage_flag_check (
  input logic        clk_img,
  input logic        pixel_taken,
  input logic        pixel_damaged,
  input logic [6:0]  pixel_column,
  input logic [31:0] pixel_frame,

  input logic        clk_eth,
  input logic        mark_arrived,
  input logic [31:0] mark_frame,
  input logic        header_loaded,
  input logic        raw_packet,
  input logic        gate_phase,
  input logic [31:0] packet_frame,
  input logic [7:0]  first_column,
  input logic [5:0]  packet_columns,
  input logic [15:0] packet_flags
);

  int     damaged_column [int];
  longint mark_time      [int];
  int     packets        = 0;
  longint lead_ps        = -1;

  // First zeroed sum of each frame. Frame numbers start again with every
  // run, so the mark of a frame number is forgotten when a frame of that
  // number is read again.
  int read_frame = -1;

  always @(posedge clk_img) begin
    if (pixel_taken && int'(pixel_frame) != read_frame) begin
      read_frame = int'(pixel_frame);
      damaged_column.delete(read_frame);
      mark_time.delete(read_frame);
    end
    if (pixel_damaged && !damaged_column.exists(int'(pixel_frame))) begin
      damaged_column[int'(pixel_frame)] = int'(pixel_column);
      $display("[%0t] tb: frame %0d read as zeros from column %0d", $time, pixel_frame,
               pixel_column);
    end
  end

  always @(posedge clk_eth)
    if (mark_arrived && !mark_time.exists(int'(mark_frame))) mark_time[int'(mark_frame)] = $time;

  // Packets holding damaged columns
  always @(posedge clk_eth) begin
    if (header_loaded && !raw_packet && damaged_column.exists(int'(packet_frame)) &&
        (gate_phase || int'(first_column) + int'(packet_columns) > damaged_column[int'(packet_frame)])) begin
      packets++;
      assert (packet_flags[3])
        else $fatal(1, "FAIL %m: frame %0d %s packet from column %0d sent without SRAM_RESET, flags 0x%04h",
                    packet_frame, gate_phase ? "gate" : "image", first_column, packet_flags);
      if (mark_time.exists(int'(packet_frame)) &&
          (lead_ps < 0 || $time - mark_time[int'(packet_frame)] < lead_ps))
        lead_ps = $time - mark_time[int'(packet_frame)];
    end
  end

  function automatic void report();
    if (damaged_column.size() > 0)
      $display("tb: %0d packets of %0d frames read as zeros carry SRAM_RESET, mark %0d ns ahead at least",
               packets, damaged_column.size(), lead_ps / 1000);
  endfunction

endmodule
