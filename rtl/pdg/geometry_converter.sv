// ===========================================================================
// geometry_converter.sv
// Commit capture, quantization and geometry generations
// ===========================================================================

module geometry_converter
  import wfd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_settings,

  input  commit_word_t            commit_word,
  // Generations are matched by number, so the first frame is not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  commit_control_t         commit_control,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    geometry_busy,
  output logic [3:0]              geometry_status,
  output logic                    geometry_valid,

  input  logic                    pass_start,
  input  logic [GEN_W-1:0]        pass_generation,
  output logic [GEN_W-1:0]        active_generation,
  output logic                    active_bank,
  output logic [5:0]              active_groups,
  output logic [7:0]              active_rows,
  output logic [27:0]             active_z0_squared,

  output logic                    element_write,
  output logic [4:0]              element_index,
  output logic [QPOS_W-1:0]       element_position,
  output logic                    column_write,
  output logic                    column_lane,
  output logic [5:0]              column_index,
  output logic [QPOS_W-1:0]       column_position,
  output logic                    row_write,
  output logic [7:0]              row_index,
  output logic [20:0]             row_increment
);

  // -------------------------------------------------------------------------
  // Pending settings from the commit stream
  // -------------------------------------------------------------------------
  logic [13:0] velocity;
  logic [7:0]  columns, rows;
  logic [23:0] x0, dx, z0, dz;

  (* ram_style = "distributed" *) logic [23:0] element_setting [32];

  always_ff @(posedge clk) begin
    if (commit_word.valid && !rst) begin
      case (commit_word.address)
        REG_VELOCITY: velocity <= commit_word.data[13:0];
        REG_X0:       x0       <= commit_word.data[23:0];
        REG_DX:       dx       <= commit_word.data[23:0];
        REG_Z0:       z0       <= commit_word.data[23:0];
        REG_DZ:       dz       <= commit_word.data[23:0];
        REG_COLUMNS:  columns  <= commit_word.data[7:0];
        REG_ROWS:     rows     <= commit_word.data[7:0];
        default: ;
      endcase
      if (commit_word.address[15:5] == REG_ELEM_X[15:5])
        element_setting[commit_word.address[4:0]] <= commit_word.data[23:0];
    end
  end

  // -------------------------------------------------------------------------
  // Conversion sequence
  // -------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE, CAPTURE, CHECK, PREPARE, DIVIDE, STORE, FINISH
  } state_t;

  typedef enum logic [1:0] {ELEMENTS, COLUMNS, ROWS} table_t;

  state_t      state;
  table_t      table_kind;
  logic [7:0]  index;
  logic [3:0]  step;

  logic [13:0] speed;
  logic [14:0] divisor;
  logic [7:0]  half_columns;
  logic        grid_error, range_error, step_error;

  logic signed [33:0] position, column_start, row_start;
  logic [32:0] magnitude;
  logic        negative;
  logic [34:0] dividend;
  logic [14:0] remainder;
  logic [14:0] quotient;
  logic        overflow;
  logic [15:0] candidate;

  logic [13:0] previous_row;
  logic signed [15:0] row_step, difference;
  logic [14:0] row_sum;
  logic [5:0]  step_factor;
  logic [14:0] sum_factor;
  logic [13:0] depth;
  logic [20:0] product;
  logic [27:0] z0_square;

  logic [5:0]  pending_groups;
  logic [7:0]  pending_rows;
  logic [27:0] pending_z0_squared;
  logic        pending_valid, applied;
  logic [GEN_W-1:0] applied_generation;

  logic        last_index;
  logic        grid_ok, speed_ok;
  logic        position_too_far, row_out_of_range;

  assign speed        = velocity;
  assign divisor      = {speed, 1'b0};
  assign half_columns = {1'b0, columns[7:1]};
  assign candidate    = {remainder, dividend[34]};

  assign grid_ok  = columns[3:0] == 4'd0 && columns >= 8'd16 && columns <= 8'd128 &&
                    rows >= 8'd8 && rows <= 8'd160;
  assign speed_ok = velocity >= 14'd1000 && velocity <= 14'd10000;

  always_comb begin
    case (table_kind)
      ELEMENTS: last_index = index == 8'd31;
      COLUMNS:  last_index = index == columns - 8'd1;
      default:  last_index = index == rows - 8'd1;
    endcase
  end

  assign position_too_far = overflow || quotient > 15'd8191;
  assign row_out_of_range = overflow || quotient > 15'd16383 || (negative && quotient != '0);
  assign row_step         = 16'(quotient) - 16'(previous_row);
  assign row_sum          = quotient + 15'(previous_row);

  always_ff @(posedge clk) begin
    element_write <= 1'b0;
    column_write  <= 1'b0;
    row_write     <= 1'b0;

    case (state)
      IDLE: ;

      CAPTURE:
        if (commit_control.end_strobe) state <= CHECK;

      // Grid and velocity first, since the divider needs a sane divisor.
      CHECK: begin
        grid_error   <= !grid_ok;
        range_error  <= !speed_ok;
        step_error   <= 1'b0;
        column_start <= 34'(signed'({x0, 8'd0}));
        row_start    <= 34'(signed'({z0, 8'd0}));
        table_kind   <= ELEMENTS;
        index        <= '0;
        step         <= '0;
        state        <= state_t'(grid_ok && speed_ok ? PREPARE : FINISH);
      end

      // Position P in um/256. The rounding division (1280|P| + 256c) / 512c
      // is done as (5|P| + c) / 2c, the same quotient.
      PREPARE: begin
        step <= step + 4'd1;
        case (step)
          4'd0: begin
            case (table_kind)
              ELEMENTS: position <= 34'(signed'({element_setting[index[4:0]], 8'd0}));
              COLUMNS:  position <= column_start;
              default:  position <= row_start;
            endcase
          end
          4'd1: begin
            negative  <= position < 0;
            magnitude <= 33'(position < 0 ? -position : position);
          end
          default: begin
            dividend <= 35'({magnitude, 2'b00}) + 35'(magnitude) + 35'(speed);
            step     <= '0;
            state    <= DIVIDE;
          end
        endcase
      end

      // Restoring division, 15 quotient bits after an overflow test
      DIVIDE: begin
        step <= step + 4'd1;
        if (step == 4'd0) begin
          overflow  <= dividend[34:15] >= 20'(divisor);
          remainder <= dividend[29:15];
          dividend  <= {dividend[14:0], 20'd0};
          quotient  <= '0;
        end else begin
          if (candidate >= 16'(divisor)) begin
            remainder <= 15'(candidate - 16'(divisor));
            quotient  <= {quotient[13:0], 1'b1};
          end else begin
            remainder <= candidate[14:0];
            quotient  <= {quotient[13:0], 1'b0};
          end
          dividend <= {dividend[33:0], 1'b0};
          if (step == 4'd15) begin
            step  <= '0;
            state <= STORE;
          end
        end
      end

      // Range checks, table write, next position
      STORE: begin
        step <= step + 4'd1;
        case (table_kind)
          ELEMENTS: begin
            range_error      <= range_error | position_too_far;
            element_write    <= 1'b1;
            element_index    <= index[4:0];
            element_position <= negative ? -quotient : quotient;
            step             <= '0;
          end
          COLUMNS: begin
            range_error     <= range_error | position_too_far;
            column_write    <= 1'b1;
            column_lane     <= index >= half_columns;
            column_index    <= 6'(index >= half_columns ? index - half_columns : index);
            column_position <= negative ? -quotient : quotient;
            column_start    <= column_start + 34'(dx);
            step            <= '0;
          end
          default: begin
            // Operands, product and write take a cycle each.
            case (step)
              4'd0: begin
                range_error <= range_error | row_out_of_range;
                difference  <= row_step;
                step_factor <= row_step[5:0];
                sum_factor  <= row_sum;
                depth       <= quotient[13:0];
              end
              4'd1: begin
                if (index != '0 && (difference < 0 || difference > 16'sd63)) step_error <= 1'b1;
                product   <= 21'(step_factor) * 21'(sum_factor);
                z0_square <= 28'(depth) * 28'(depth);
              end
              default: begin
                if (index == '0) pending_z0_squared <= z0_square;
                row_write     <= 1'b1;
                row_index     <= index;
                row_increment <= index == '0 ? '0 : product;
                previous_row  <= depth;
                row_start     <= row_start + 34'(dz);
                step          <= '0;
              end
            endcase
          end
        endcase

        if (table_kind != ROWS || step == 4'd2) begin
          index <= index + 8'd1;
          state <= PREPARE;
          if (last_index) begin
            index <= '0;
            if (table_kind == ELEMENTS) table_kind <= COLUMNS;
            else if (table_kind == COLUMNS) table_kind <= ROWS;
            else state <= FINISH;
          end
        end
      end

      FINISH: state <= IDLE;

      default: state <= IDLE;
    endcase

    // A new commit restarts the capture whatever the state.
    if (commit_control.begin_strobe || commit_control.abort_strobe)
      state <= state_t'(commit_control.begin_strobe ? CAPTURE : IDLE);

    if (rst) state <= IDLE;
  end

  // -------------------------------------------------------------------------
  // Result and generations
  // -------------------------------------------------------------------------
  assign geometry_busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      if (grid_error)       geometry_status <= COMMIT_GRID_SIZE;
      else if (range_error) geometry_status <= COMMIT_RANGE;
      else if (step_error)  geometry_status <= COMMIT_ROW_STEP;
      else                  geometry_status <= COMMIT_OK;
      pending_valid   <= !(grid_error || range_error || step_error);
      pending_groups  <= columns[7:2];
      pending_rows    <= rows;
    end

    if (commit_control.apply_strobe && pending_valid) begin
      geometry_valid     <= 1'b1;
      applied            <= 1'b1;
      applied_generation <= commit_control.generation;
    end

    if (commit_control.begin_strobe || commit_control.abort_strobe) begin
      pending_valid <= 1'b0;
      applied       <= 1'b0;
    end

    if (pass_start && !rst && applied && pass_generation == applied_generation) begin
      active_bank       <= ~active_bank;
      active_groups     <= pending_groups;
      active_rows       <= pending_rows;
      active_z0_squared <= pending_z0_squared;
      active_generation <= applied_generation;
      applied           <= 1'b0;
      pending_valid     <= 1'b0;
    end

    // STATUS bit 13 is set from the first accepted commit, because only a
    // geometry converted without error is ever applied, and a refused
    // commit leaves the applied and active ones in force.
    if (rst_settings) begin
      geometry_status <= COMMIT_PENDING;
      geometry_valid  <= 1'b0;
      pending_valid   <= 1'b0;
      applied         <= 1'b0;
    end
  end

  // The active geometry is a stored setting and survives a reset of img,
  // so imaging resumes with it. Only configuration clears it.
  initial begin
    active_bank       = 1'b0;
    active_groups     = '0;
    active_rows       = '0;
    active_z0_squared = '0;
    active_generation = '0;
  end

endmodule
