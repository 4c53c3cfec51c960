// ===========================================================================
// tb_path_delay_gen.sv
// Self-checking testbench of the path-delay generator
// ===========================================================================

`timescale 1ns/1ps

module tb_path_delay_gen;
  import wfd_pkg::*;

  // Port timing in cycles
  localparam int ISSUE_LATENCY       = 7;
  localparam int FIRST_PIXEL         = 51;

  localparam int BUSY_AFTER_LAST     = 2;
  localparam int EMPTY_PASS          = 3;

  // Columns per group, one per slot
  localparam int SLOTS = 2;

  localparam int MAX_CASES = 128;

  // -------------------------------------------------------------------------
  // Clock, reset and unit
  // -------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  commit_word_t                                              commit_word;
  commit_control_t                                           commit_control;
  logic                                                      geometry_busy;
  logic [3:0]                                                geometry_status;
  logic                                                      geometry_valid;
  logic [GEN_W-1:0]                                          active_generation;
  logic                                                      pass_start;
  logic [4:0]                                                pass_element;
  logic [GEN_W-1:0]                                          pass_generation;
  logic                                                      pass_busy;
  logic [NUM_IMG_LANES-1:0]                                  issue_enable;
  logic [NUM_IMG_LANES-1:0]                                  pd_valid;
  logic [NUM_IMG_LANES-1:0][COL_W-1:0]                       pd_column;
  logic [NUM_IMG_LANES-1:0][ROW_W-1:0]                       pd_row;
  logic [NUM_IMG_LANES-1:0]                                  pd_last;
  logic [NUM_IMG_LANES-1:0][NUM_CHANNELS-1:0][DELAY_W-1:0]   pd_rx_delay;
  logic [NUM_IMG_LANES-1:0][DELAY_W-1:0]                     pd_tx_delay;

  path_delay_gen dut (
    .clk_img(clk), .rst_img(rst), .rst_settings(rst),
    .commit_word, .commit_control, .geometry_busy, .geometry_status, .geometry_valid, .active_generation,
    .pass_start, .pass_element, .pass_generation, .pass_busy, .issue_enable,
    .pd_valid, .pd_column, .pd_row, .pd_last, .pd_rx_delay, .pd_tx_delay);

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  int conversion_cycles;

  // Stimulus changes 1 ns after the edge so that the unit sees it next edge.
  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // -------------------------------------------------------------------------
  // Cases from gen_cases.py
  // -------------------------------------------------------------------------
  int    case_count;
  string case_name    [MAX_CASES];
  int    case_word    [MAX_CASES][7];
  int    case_status  [MAX_CASES];
  int    case_element [MAX_CASES][32];
  int    case_qe      [MAX_CASES][32];
  int    case_qc      [MAX_CASES][128];
  int    case_qr      [MAX_CASES][160];

  task automatic read_cases(string path);
    int fd, count;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    count = $fscanf(fd, "%d", case_count);
    if (case_count > MAX_CASES) $fatal(1, "too many cases");
    for (int k = 0; k < case_count; k++) begin
      count = $fscanf(fd, "%s", case_name[k]);
      for (int w = 0; w < 7; w++) count = $fscanf(fd, "%h", case_word[k][w]);
      count = $fscanf(fd, "%d", case_status[k]);
      for (int j = 0; j < 32; j++) count = $fscanf(fd, "%h", case_element[k][j]);
      if (case_status[k] == int'(COMMIT_OK)) begin
        for (int j = 0; j < 32; j++) count = $fscanf(fd, "%d", case_qe[k][j]);
        for (int c = 0; c < case_word[k][5]; c++) count = $fscanf(fd, "%d", case_qc[k][c]);
        for (int r = 0; r < case_word[k][6]; r++) count = $fscanf(fd, "%d", case_qr[k][r]);
      end
    end
    $fclose(fd);
  endtask

  // -------------------------------------------------------------------------
  // Expected geometry
  // -------------------------------------------------------------------------
  // The active case follows the generation switches, and every pass checks
  // against the case that was active when it started.
  int           active_case   = -1;
  int           applied_case  = -1;
  logic [7:0]   applied_gen;
  logic [7:0]   expected_gen  = '0;
  int           pass_case     = -1;
  logic [4:0]   pass_tx;

  function automatic longint isqrt(longint value);
    longint root = longint'($floor($sqrt(real'(value))));
    while (root * root > value) root--;
    while ((root + 1) * (root + 1) <= value) root++;
    return root;
  endfunction

  function automatic int expected_delay(int k, int j, int c, int r);
    longint lateral = longint'(case_qe[k][j]) - longint'(case_qc[k][c]);
    longint depth   = longint'(case_qr[k][r]);
    return int'(isqrt(lateral * lateral + depth * depth));
  endfunction

  // -------------------------------------------------------------------------
  // Issue enables
  // -------------------------------------------------------------------------
  // 0 never held, 1 held 30%, 2 runs of 1 to 40, 3 held 90%, 4 one slot
  // of lane 0 held for long stretches, 5 lane 1 held while lane 0 runs,
  // 6 always held.
  int hold_mode = 0;
  int run_left [2];
  logic [ISSUE_LATENCY:0][1:0] enable_history;

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      case (hold_mode)
        0: issue_enable[lane] <= 1'b1;
        1: issue_enable[lane] <= $urandom_range(99) >= 30;
        2: begin
          if (run_left[lane] == 0) begin
            run_left[lane] = $urandom_range(40, 1);
            issue_enable[lane] <= ~issue_enable[lane];
          end else begin
            run_left[lane]--;
          end
        end
        3: issue_enable[lane] <= $urandom_range(99) >= 90;
        6: issue_enable[lane] <= 1'b0;
        4: issue_enable[lane] <= lane == 1 || (cycle % SLOTS != 0) || (cycle % 4096 > 3000);
        default: issue_enable[lane] <= lane == 0 || (cycle % 3000 > 2500);
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Pixel checks
  // -------------------------------------------------------------------------
  bit          seen [128][160];
  int          lane_pixels [2];
  int          lane_lasts [2];
  int          first_pixel [2];
  int          last_pixel_cycle [2];
  int          gaps [2];
  int          transmit_expected [2] = '{-1, -1};
  int          order_errors [2];
  int          slot_pixels [2][SLOTS];
  int          slot_order_errors [2];
  int unsigned pass_start_cycle;
  logic [1:0]  valid_before;
  logic        busy_before;
  int          busy_fall_cycle;

  // Column and row of the n-th pixel of a lane with no holds
  function automatic void ordered_pixel(int lane, int n, output int c, output int r);
    int rows   = case_word[pass_case][6];
    int half   = case_word[pass_case][5] / 2;
    int group  = n / (SLOTS * rows);
    int offset = n % (SLOTS * rows);
    r = offset / SLOTS;
    c = lane * half + SLOTS * group + offset % SLOTS;
  endfunction

  // Column and row of the n-th pixel of one slot, held or not
  function automatic void slot_pixel(int lane, int slot, int n, output int c, output int r);
    int rows = case_word[pass_case][6];
    int half = case_word[pass_case][5] / 2;
    r = n % rows;
    c = lane * half + SLOTS * (n / rows) + slot;
  endfunction

  always @(negedge clk) begin
    enable_history <= {enable_history[ISSUE_LATENCY-1:0], issue_enable};
    valid_before   <= pd_valid;
    busy_before    <= pass_busy;
    if (busy_before && !pass_busy) busy_fall_cycle = int'(cycle);

    for (int lane = 0; lane < 2; lane++) begin
      // The transmit delay of a pixel follows it by one cycle
      if (transmit_expected[lane] >= 0 && int'(pd_tx_delay[lane]) != transmit_expected[lane])
        fail($sformatf("lane %0d transmit delay %0d, expected %0d", lane, pd_tx_delay[lane],
                       transmit_expected[lane]));
      transmit_expected[lane] = -1;

      if (rst) continue;

      if (pd_valid[lane]) begin
        int c, r, half, slot, ordered_column, ordered_row;

        c = int'(pd_column[lane]);
        r = int'(pd_row[lane]);

        if (pass_case < 0) begin
          fail($sformatf("lane %0d pixel without a geometry", lane));
          continue;
        end
        half = case_word[pass_case][5] / 2;

        if (!enable_history[ISSUE_LATENCY-1][lane])
          fail($sformatf("lane %0d pixel %0d cycles after a held slot", lane, ISSUE_LATENCY));
        if (c < lane * half || c >= (lane + 1) * half || r >= case_word[pass_case][6]) begin
          fail($sformatf("lane %0d pixel (%0d, %0d) outside its columns", lane, c, r));
          continue;
        end
        if (seen[c][r]) fail($sformatf("pixel (%0d, %0d) emitted twice", c, r));
        seen[c][r] = 1'b1;

        for (int j = 0; j < NUM_CHANNELS; j++) begin
          int expected;
          expected = expected_delay(pass_case, j, c, r);
          if (int'(pd_rx_delay[lane][j]) != expected)
            fail($sformatf("%s lane %0d (%0d, %0d) element %0d delay %0d, expected %0d",
                           case_name[pass_case], lane, c, r, j, pd_rx_delay[lane][j], expected));
        end
        transmit_expected[lane] = expected_delay(pass_case, int'(pass_tx), c, r);

        if (lane_pixels[lane] == 0) first_pixel[lane] = int'(cycle - pass_start_cycle);
        else if (!valid_before[lane]) gaps[lane]++;

        ordered_pixel(lane, lane_pixels[lane], ordered_column, ordered_row);
        if (ordered_column != c || ordered_row != r) order_errors[lane]++;

        slot = (c - lane * half) % SLOTS;
        slot_pixel(lane, slot, slot_pixels[lane][slot], ordered_column, ordered_row);
        if (ordered_column != c || ordered_row != r) slot_order_errors[lane]++;
        slot_pixels[lane][slot]++;

        lane_pixels[lane]++;
        last_pixel_cycle[lane] = int'(cycle);
      end

      if (pd_last[lane]) begin
        lane_lasts[lane]++;
        if (!pd_valid[lane]) fail("pd_last without pd_valid");
        if (pass_case >= 0 && lane_pixels[lane] != case_word[pass_case][5] / 2 * case_word[pass_case][6])
          fail($sformatf("lane %0d last pixel after %0d pixels", lane, lane_pixels[lane]));
      end
    end
  end

  // End strobe to geometry_busy low
  function automatic int expected_conversion(int k);
    int columns = case_word[k][5];
    int rows    = case_word[k][6];
    if (case_status[k] == int'(COMMIT_GRID_SIZE) || case_word[k][0] < 1000 || case_word[k][0] > 10000)
      return 3;
    return 3 + 20 * (32 + columns) + 22 * rows;
  endfunction

  // Internal probes are left out when the unit is a synthesized netlist.
`ifndef NETLIST

  // -------------------------------------------------------------------------
  // Hazards the sequence must reach
  // -------------------------------------------------------------------------
  // A slot waits for its start state only while the other slot of lane 0
  // is held for long. The setup engine waits for a slot to free its entry
  // in most passes, whenever it runs two groups ahead.
  int setup_waits = 0;
  int slot_waits  = 0;

  always @(negedge clk) begin
    if (!rst && dut.lanes[0].lane_unit.setup.running && !dut.lanes[0].lane_unit.setup.entry_free &&
        dut.lanes[0].lane_unit.setup.element == '0)
      setup_waits++;
    if (!rst && dut.lanes[0].lane_unit.running && dut.lanes[0].lane_unit.need_load &&
        dut.lanes[0].lane_unit.slot_ring[0].loaded != dut.lanes[0].lane_unit.groups &&
        !dut.lanes[0].lane_unit.ready)
      slot_waits++;
  end

  // -------------------------------------------------------------------------
  // Converted tables
  // -------------------------------------------------------------------------
  // Every table write of an accepted case is held against the conversion
  // rule, including the row increments zr(r)^2 - zr(r-1)^2.
  int converting_case = -1;
  int table_writes;

  always @(negedge clk) begin
    if (!rst && converting_case >= 0 && case_status[converting_case] == int'(COMMIT_OK)) begin
      int k;
      k = converting_case;
      if (dut.converter.element_write) begin
        table_writes++;
        if (int'($signed(dut.converter.element_position)) != case_qe[k][dut.converter.element_index])
          fail($sformatf("%s element %0d at %0d, expected %0d", case_name[k],
                         dut.converter.element_index, $signed(dut.converter.element_position),
                         case_qe[k][dut.converter.element_index]));
      end
      if (dut.converter.column_write) begin
        int c;
        table_writes++;
        c = int'(dut.converter.column_index) + (dut.converter.column_lane ? case_word[k][5] / 2 : 0);
        if (int'($signed(dut.converter.column_position)) != case_qc[k][c])
          fail($sformatf("%s column %0d at %0d, expected %0d", case_name[k], c,
                         $signed(dut.converter.column_position), case_qc[k][c]));
      end
      if (dut.converter.row_write) begin
        int r, expected;
        table_writes++;
        r = int'(dut.converter.row_index);
        expected = r == 0 ? 0 : case_qr[k][r] * case_qr[k][r] - case_qr[k][r-1] * case_qr[k][r-1];
        if (int'(dut.converter.row_increment) != expected)
          fail($sformatf("%s row %0d increment %0d, expected %0d", case_name[k], r,
                         dut.converter.row_increment, expected));
      end
    end
  end

`endif

  // -------------------------------------------------------------------------
  // Commit bus
  // -------------------------------------------------------------------------
  task automatic send_word(logic [15:0] address, logic [31:0] data);
    commit_word = '{valid: 1'b1, address: address, data: data};
    tick();
    commit_word.valid = 1'b0;
    tick($urandom_range(2));
  endtask

  task automatic strobe(string which, logic [7:0] generation);
    commit_control = '0;
    commit_control.generation = generation;
    case (which)
      "begin": commit_control.begin_strobe = 1'b1;
      "end":   commit_control.end_strobe   = 1'b1;
      "apply": commit_control.apply_strobe = 1'b1;
      default: commit_control.abort_strobe = 1'b1;
    endcase
    tick();
    commit_control = '0;
  endtask

  // Streams the geometry words in a random order among other settings and
  // returns the status reported.
  task automatic commit(int k, logic [7:0] generation, output int status);
    logic [15:0] address [48];
    logic [31:0] data    [48];
    int          order   [48];
    int          count = 0;

    for (int w = 0; w < 7; w++) begin
      address[count] = REG_VELOCITY + 16'(w);
      data[count]    = case_word[k][w];
      count++;
    end
    for (int j = 0; j < 32; j++) begin
      address[count] = REG_ELEM_X + 16'(j);
      data[count]    = case_element[k][j];
      count++;
    end
    address[count] = REG_T0;          data[count] = 32'h0000_7FFF;  count++;
    address[count] = REG_OFFSET;      data[count] = 32'hFFFF_FFFF;  count++;
    address[count] = REG_START_DELAY; data[count] = 32'd17;         count++;
    address[count] = 16'h0240;        data[count] = 32'h0055_5555;  count++;

    for (int i = 0; i < count; i++) order[i] = i;
    for (int i = count - 1; i > 0; i--) begin
      int pick = $urandom_range(i);
      int keep = order[i];
      order[i] = order[pick];
      order[pick] = keep;
    end

    strobe("begin", generation);
    tick();
    if (!geometry_busy) fail("geometry_busy low after begin_strobe");
    for (int i = 0; i < count; i++) send_word(address[order[i]], data[order[i]]);
`ifndef NETLIST
    converting_case = k;
    table_writes    = 0;
`endif
    strobe("end", generation);
    conversion_cycles = 1;
    while (geometry_busy) begin
      tick();
      conversion_cycles++;
    end
    status = int'(geometry_status);
`ifndef NETLIST
    converting_case = -1;
`endif
`ifndef NETLIST
    if (case_status[k] == int'(COMMIT_OK) && table_writes != 32 + case_word[k][5] + case_word[k][6])
      fail($sformatf("%s: %0d table writes", case_name[k], table_writes));
`endif
    if (conversion_cycles != expected_conversion(k))
      fail($sformatf("conversion took %0d cycles, expected %0d", conversion_cycles, expected_conversion(k)));
  endtask

  // -------------------------------------------------------------------------
  // Passes
  // -------------------------------------------------------------------------
  // Bookkeeping of a pass that is about to start
  task automatic prepare_pass(int element, logic [7:0] generation, int mode);
    hold_mode = mode;

    // The geometry switches when the pass carries the applied generation.
    if (applied_case >= 0 && generation == applied_gen) begin
      active_case  = applied_case;
      expected_gen = applied_gen;
      applied_case = -1;
    end
    pass_case = active_case;
    pass_tx   = 5'(element);
    for (int c = 0; c < 128; c++) for (int r = 0; r < 160; r++) seen[c][r] = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_pixels[lane]       = 0;
      lane_lasts[lane]        = 0;
      first_pixel[lane]       = 0;
      gaps[lane]              = 0;
      order_errors[lane]      = 0;
      slot_order_errors[lane] = 0;
      for (int slot = 0; slot < SLOTS; slot++) slot_pixels[lane][slot] = 0;
    end
  endtask

  task automatic run_pass(int element, logic [7:0] generation, int mode, bit wait_idle = 1'b1);
    int pixels;

    if (wait_idle) begin
      tick();
      while (pass_busy) tick();
    end
    prepare_pass(element, generation, mode);

    pass_start      = 1'b1;
    pass_element    = 5'(element);
    pass_generation = generation;
    tick();
    pass_start_cycle = cycle - 1;
    pass_start = 1'b0;
    pass_element = 5'($urandom);
    tick();
    if (!pass_busy) fail("pass_busy low after pass_start");
    while (pass_busy) tick();
    repeat (2) @(negedge clk);

    if (active_generation != expected_gen)
      fail($sformatf("active generation %0d, expected %0d", active_generation, expected_gen));

    pixels = 0;
    if (pass_case >= 0) begin
      for (int c = 0; c < case_word[pass_case][5]; c++)
        for (int r = 0; r < case_word[pass_case][6]; r++)
          if (!seen[c][r]) pixels++;
      if (pixels != 0) fail($sformatf("%s: %0d pixels never emitted", case_name[pass_case], pixels));
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_lasts[lane] != (pass_case >= 0 ? 1 : 0))
        fail($sformatf("lane %0d gave %0d pd_last strobes", lane, lane_lasts[lane]));
      if (slot_order_errors[lane] != 0)
        fail($sformatf("lane %0d: %0d pixels out of their slot's order", lane, slot_order_errors[lane]));
      if (mode == 0 && pass_case >= 0) begin
        if (gaps[lane] != 0) fail($sformatf("lane %0d: %0d gaps without holds", lane, gaps[lane]));
        if (order_errors[lane] != 0)
          fail($sformatf("lane %0d: %0d pixels out of order without holds", lane, order_errors[lane]));
        if (first_pixel[lane] != FIRST_PIXEL)
          fail($sformatf("lane %0d: first pixel after %0d cycles, expected %0d",
                         lane, first_pixel[lane], FIRST_PIXEL));
      end
    end
    if (pass_case >= 0) begin
      int later = last_pixel_cycle[0] > last_pixel_cycle[1] ? last_pixel_cycle[0] : last_pixel_cycle[1];
      if (busy_fall_cycle - later != BUSY_AFTER_LAST)
        fail($sformatf("pass_busy fell %0d cycles after the last pixel", busy_fall_cycle - later));
    end else if (busy_fall_cycle - int'(pass_start_cycle) != EMPTY_PASS) begin
      fail($sformatf("empty pass busy for %0d cycles", busy_fall_cycle - int'(pass_start_cycle)));
    end
    $display("  pass element %2d generation %3d holds %0d: %0d + %0d pixels, first after %0d cycles, busy %0d",
             element, generation, mode, lane_pixels[0], lane_pixels[1], first_pixel[0],
             busy_fall_cycle - int'(pass_start_cycle));
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin
    string path;
    int    status;
    logic [7:0] generation;

    generation      = '0;
    commit_word     = '0;
    commit_control  = '0;
    pass_start      = 1'b0;
    pass_element    = '0;
    pass_generation = '0;

    if (!$value$plusargs("cases=%s", path)) path = "cases.txt";
    read_cases(path);

    tick(5);
    rst = 1'b0;
    tick();

    // No geometry yet: a pass emits nothing and ends.
    run_pass(3, 8'd0, 0);

    for (int k = 0; k < case_count; k++) begin
      generation = generation + 8'd1;
      $display("case %0d %s", k, case_name[k]);
      commit(k, generation, status);
      if (status != case_status[k])
        fail($sformatf("%s: status %0d, expected %0d", case_name[k], status, case_status[k]));

      if (case_status[k] != int'(COMMIT_OK)) begin
        strobe("abort", generation);
        if (active_case >= 0) run_pass($urandom_range(31), generation, 1);
        continue;
      end

      // Every fourth accepted case is aborted once and committed again.
      if (k % 4 == 3) begin
        strobe("abort", generation);
        run_pass($urandom_range(31), generation, 0);
        generation = generation + 8'd1;
        commit(k, generation, status);
      end

      strobe("apply", generation);
      applied_case = k;
      applied_gen  = generation;

      // A pass of an older generation keeps the active geometry.
      if (k % 3 == 1 && active_case >= 0) run_pass($urandom_range(31), generation - 8'd1, 2);

      run_pass(k % 32, generation, 0);
      run_pass((7 * k + 5) % 32, generation, 1 + k % 5);
    end

    // Conversion overlapping a pass
    $display("case overlap");
    fork
      run_pass(9, generation, 2);
      begin
        tick(50);
        generation = generation + 8'd1;
        commit(0, generation, status);
        if (status != int'(COMMIT_OK)) fail("overlap commit refused");
      end
    join
    strobe("apply", generation);
    applied_case = 0;
    applied_gen  = generation;
    run_pass(30, generation, 0);

    // A pass cut short by the next pass_start after its issue stops
    $display("case cut");
    prepare_pass(11, generation, 1);
    pass_start      = 1'b1;
    pass_element    = 5'd11;
    pass_generation = generation;
    tick();
    pass_start = 1'b0;
    tick(3000);
    hold_mode = 6;
    tick(20);
    if (!pass_busy || lane_lasts[0] != 0 || lane_lasts[1] != 0) fail("pass ended before the cut");
    run_pass(21, generation, 0, 1'b0);

    // Reset in mid-pass, then a pass in the first cycle after it
    $display("case reset");
    prepare_pass(4, generation, 1);
    fork
      begin
        pass_start      = 1'b1;
        pass_element    = 5'd4;
        pass_generation = generation;
        tick();
        pass_start = 1'b0;
      end
      begin
        tick(400);
        rst = 1'b1;
        tick(3);
        rst = 1'b0;
      end
    join
    if (pass_busy || geometry_busy || active_generation != expected_gen)
      fail("pass or generation left over after reset");

    // The active geometry is kept, and a pass in the first cycle after the
    // reset images with it.
    run_pass(8, generation, 0, 1'b0);

    // Reset in mid-conversion drops the pending geometry.
    $display("case reset in conversion");
    generation = generation + 8'd1;
    strobe("begin", generation);
    for (int w = 0; w < 7; w++) send_word(REG_VELOCITY + 16'(w), case_word[1][w]);
    for (int j = 0; j < 32; j++) send_word(REG_ELEM_X + 16'(j), case_element[1][j]);
    strobe("end", generation);
    tick(500);
    if (!geometry_busy) fail("conversion finished early");
    rst = 1'b1;
    tick();
    rst = 1'b0;
    if (geometry_busy) fail("conversion left over after reset");
    strobe("apply", generation);
    run_pass(17, generation, 1);

    generation = generation + 8'd1;
    commit(1, generation, status);
    strobe("apply", generation);
    applied_case = 1;
    applied_gen  = generation;
    run_pass(17, generation, 1);

    tick(20);
`ifndef NETLIST
    $display("setup waits %0d, slot waits %0d", setup_waits, slot_waits);
    if (setup_waits == 0 || slot_waits == 0) fail("a hold hazard was never reached");
`endif
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: %0d cases, no mismatch", case_count);
    $finish;
  end

endmodule
