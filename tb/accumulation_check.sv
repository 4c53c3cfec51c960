// ===========================================================================
// accumulation_check.sv
// Partial sums written into the accumulation regions
// ===========================================================================

`timescale 1ps/1ps

// Every word that a bank stores into an accumulation region must be the
// partial sum of firing 0, or the word before plus the partial sum of a
// later firing, and the pixels that one pass reaches must be a leading part
// of each lane's order, taken by groups of two columns.
module accumulation_check (
  input logic        first_trigger,
  input int unsigned a_stores,
  input logic [20:0] a_address,
  input logic [35:0] a_before,
  input logic [35:0] a_after,
  input int unsigned b_stores,
  input logic [20:0] b_address,
  input logic [35:0] b_before,
  input logic [35:0] b_after,
  input int unsigned c_stores,
  input logic [20:0] c_address,
  input logic [35:0] c_before,
  input logic [35:0] c_after
);

  import tb_pkg::*;

  localparam int REGION_WORDS = 'h2000;
  localparam int FIRINGS      = 32;

  bit          enabled = 1'b0;
  int          frames, columns, rows, pixels;
  logic [31:0] partial[$];

  // Frame of the pass being written, and the firing of its last pass
  int frame       = -1;
  int region      = -1;
  int last_firing = -1;
  bit reached[FIRINGS][];

  // Pass being written, with the writes that decide its firing
  int          firing = -1;
  int          pass_pixel[$];
  logic [35:0] pass_previous[$];
  logic [35:0] pass_word[$];
  bit          in_pass[];

  int checked       = 0;
  int wrong_sums    = 0;
  int scattered     = 0;
  int wrong_regions = 0;
  int short_passes  = 0;

  function automatic void load();
    if (case_data::read_hex({test_case.dir, "/expected_partial.hex"}, partial) < 0) return;
    frames  = test_case.frames;
    columns = test_case.columns;
    rows    = test_case.rows;
    pixels  = columns * rows;
    if (partial.size() != frames * FIRINGS * pixels) begin
      fail($sformatf("accumulation check: %0d partial sums, %0d expected", partial.size(),
                     frames * FIRINGS * pixels));
      return;
    end
    foreach (reached[f]) reached[f] = new[pixels];
    in_pass = new[pixels];
    enabled = 1'b1;
  endfunction

  // Words stored before the first trigger clear the banks and are not
  // checked
  bit started = 1'b0;

  initial begin
    while (test_case == null || test_case.dir == "") #(1_000_000);
    load();
  end

  always @(posedge first_trigger) started = 1'b1;

  // Firing 0 writes its partial sum, and every later firing adds its own
  function automatic bit adds(int firing_index, int pixel, logic [35:0] previous,
                              logic [35:0] word);
    logic [23:0] value = partial[(frame * FIRINGS + firing_index) * pixels + pixel][23:0];
    logic [35:0] sum   = {{12{value[23]}}, value};
    return word == ((firing_index == 0) ? sum : previous + sum);
  endfunction

  // Lowest firing after the frame's last pass that every write of the pass
  // so far and the new one fit, or -1
  function automatic int fitting_firing(int pixel, logic [35:0] previous, logic [35:0] word);
    for (int f = last_firing + 1; f < FIRINGS; f++) begin
      bit fits = adds(f, pixel, previous, word);
      for (int k = 0; fits && k < pass_pixel.size(); k++)
        fits = adds(f, pass_pixel[k], pass_previous[k], pass_word[k]);
      if (fits) return f;
    end
    return -1;
  endfunction

  function automatic int lane_of(int pixel);
    return (pixel / rows) / (columns / 2);
  endfunction

  function automatic int group_of(int pixel);
    return ((pixel / rows) % (columns / 2)) / 2;
  endfunction

  function automatic bit group_zero_done(int lane);
    for (int c = 0; c < 2; c++)
      for (int r = 0; r < rows; r++)
        if (!in_pass[(lane * columns / 2 + c) * rows + r]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void close_pass();
    if (firing >= 0) begin
      foreach (pass_pixel[k]) reached[firing][pass_pixel[k]] = 1'b1;
      last_firing = firing;
    end
    firing = -1;
    pass_pixel.delete();
    pass_previous.delete();
    pass_word.delete();
    foreach (in_pass[n]) in_pass[n] = 1'b0;
  endfunction

  // Groups of a lane in order: full ones, then at most one partly reached
  function automatic void check_passes();
    int half = columns / 2;
    close_pass();
    for (int f = 0; f < FIRINGS; f++)
      for (int lane = 0; lane < 2; lane++) begin
        bit ended = 1'b0;
        for (int group = 0; group < half / 2; group++) begin
          int count = 0;
          for (int c = 0; c < 2; c++)
            for (int r = 0; r < rows; r++)
              count += reached[f][(lane * half + 2 * group + c) * rows + r];
          if (ended && count > 0) begin
            if (scattered < 8)
              $display("  frame %0d firing %0d lane %0d: group %0d reached after a group left out",
                       frame, f, lane, group);
            scattered++;
          end
          if (count < 2 * rows) ended = 1'b1;
        end
        if (ended) short_passes++;
      end
  endfunction

  function automatic void wrong(int bank, logic [20:0] address, int pixel,
                                logic [35:0] previous, logic [35:0] word);
    if (wrong_sums < 8)
      $display("[%0t] tb: frame %0d pixel %0d (bank %0d word 0x%06h) written 0x%09h over 0x%09h, adding %0d, in the pass of firing %0d",
               $time, frame, pixel, bank, address, word, previous, $signed(word - previous),
               firing);
    wrong_sums++;
  endfunction

  // A pass ends where one of its pixels is written again. A pass that left
  // out the whole first group of a lane ends, too, where the next pass
  // writes into that group. The pass takes the lowest firing that all its
  // writes fit, and a write that fits none is counted.
  function automatic void stored(int bank, logic [20:0] address, logic [35:0] previous,
                                 logic [35:0] word);
    int pixel, fitting;
    if (!enabled || !started || address >= 2 * REGION_WORDS) return;

    // Passes never overlap, so a write to the other region starts a frame
    if (int'(address / REGION_WORDS) != region) begin
      if (frame >= 0 && frame < frames) check_passes();
      frame++;
      region      = int'(address / REGION_WORDS);
      last_firing = -1;
      foreach (reached[f]) foreach (reached[f][n]) reached[f][n] = 1'b0;
      if (region != frame % 2) wrong_regions++;
    end
    if (frame >= frames) return;

    pixel = 3 * int'(address % REGION_WORDS) + bank;
    checked++;
    if (pixel >= pixels) begin
      wrong(bank, address, pixel, previous, word);
      return;
    end
    if (in_pass[pixel]) close_pass();

    if (firing >= 0 && adds(firing, pixel, previous, word))
      fitting = firing;
    else
      fitting = fitting_firing(pixel, previous, word);
    if (fitting < 0 && pass_pixel.size() > 0 && group_of(pixel) == 0 &&
        !group_zero_done(lane_of(pixel))) begin
      close_pass();
      fitting = fitting_firing(pixel, previous, word);
    end
    in_pass[pixel] = 1'b1;
    if (fitting < 0) begin
      wrong(bank, address, pixel, previous, word);
      return;
    end
    firing = fitting;
    pass_pixel.push_back(pixel);
    pass_previous.push_back(previous);
    pass_word.push_back(word);
  endfunction

  always @(a_stores) stored(0, a_address, a_before, a_after);
  always @(b_stores) stored(1, b_address, b_before, b_after);
  always @(c_stores) stored(2, c_address, c_before, c_after);

  function automatic void report();
    if (!enabled) return;
    if (frame >= 0 && frame < frames) check_passes();
    check(checked > 0 && frame + 1 >= frames && wrong_sums == 0 && scattered == 0 &&
          wrong_regions == 0,
          $sformatf("accumulation writes, %0d of %0d frames, %0d words, %0d adding no firing's partial sum, %0d lane passes cut short, %0d reaching a group after one left out, %0d in the wrong region",
                    frame + 1, frames, checked, wrong_sums, short_passes, scattered,
                    wrong_regions));
  endfunction

endmodule
