// ===========================================================================
// flash_port.sv
// Configuration flash registers, start-up addresses and reload
// ===========================================================================

module flash_port #(
  parameter int TIMEOUT_CYCLES = 375_000_000,   // 3 s
  parameter int RELOAD_CYCLES  = 125,           // 1 us
  parameter int HALF_PERIOD    = 4
) (
  input  logic        clk,
  input  logic        rst,

  // register access, offsets within the flash block
  input  logic        access_start,
  input  logic        access_write,
  input  logic [6:0]  access_offset,
  input  logic [31:0] access_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic [1:0]  access_status,

  // start-up addresses
  output logic        startup_valid,
  output logic [47:0] startup_mac,
  output logic [31:0] startup_ip,

  // reload, after the response to REBOOT has left
  input  logic        reboot_request,
  output logic        reconfig_low,

  // pins
  output logic        flash_csn,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // -------------------------------------------------------------------------
  // Layout and codes
  // -------------------------------------------------------------------------
  localparam logic [7:0]  USER_SECTOR  = 8'h7F;
  localparam logic [31:0] RECORD_MAGIC = 32'h57464E41;
  localparam int          RECORD_BYTES = 20;
  localparam int          PAGE_BYTES   = 256;

  localparam logic [6:0] OFFSET_COMMAND = 7'h00;
  localparam logic [6:0] OFFSET_ADDRESS = 7'h01;
  localparam logic [6:0] OFFSET_STATUS  = 7'h02;

  localparam logic [3:0] COMMAND_READ    = 4'd1;
  localparam logic [3:0] COMMAND_ERASE   = 4'd2;
  localparam logic [3:0] COMMAND_PROGRAM = 4'd3;

  localparam logic [3:0] CODE_OK      = 4'd0;
  localparam logic [3:0] CODE_RUNNING = 4'd1;
  localparam logic [3:0] CODE_REFUSED = 4'd2;
  localparam logic [3:0] CODE_UNKNOWN = 4'd3;
  localparam logic [3:0] CODE_TIMEOUT = 4'd4;

  localparam logic [1:0] ANSWER_OK       = 2'd0;
  localparam logic [1:0] ANSWER_UNMAPPED = 2'd1;
  localparam logic [1:0] ANSWER_BUSY     = 2'd2;

  localparam int TIMER_W  = $clog2(TIMEOUT_CYCLES + 1);
  localparam int RELOAD_W = $clog2(RELOAD_CYCLES + 1);

  typedef enum logic [2:0] {
    FRAME_READ,
    FRAME_ENABLE,
    FRAME_ERASE,
    FRAME_PROGRAM,
    FRAME_STATUS
  } frame_t;

  typedef enum logic [2:0] {
    E_START,
    E_IDLE,
    E_BYTE,
    E_WAIT_BYTE,
    E_NEXT
  } engine_t;

  // -------------------------------------------------------------------------
  // Byte shifter
  // -------------------------------------------------------------------------
  logic       spi_start;
  logic       spi_last;
  logic [7:0] spi_out;
  logic       spi_ready;
  logic       spi_done;
  logic [7:0] spi_in;

  flash_spi #(
    .HALF_PERIOD (HALF_PERIOD)
  ) u_spi (
    .clk        (clk),
    .rst        (rst),
    .start      (spi_start),
    .last       (spi_last),
    .data_out   (spi_out),
    .ready      (spi_ready),
    .done       (spi_done),
    .data_in    (spi_in),
    .flash_csn  (flash_csn),
    .flash_mosi (flash_mosi),
    .flash_miso (flash_miso)
  );

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------
  engine_t             engine;
  frame_t              frame;
  logic [8:0]          byte_index;
  logic [8:0]          frame_last;
  logic                startup;
  logic [3:0]          command;
  logic [23:0]         flash_address;
  logic [3:0]          code;
  logic                record_valid;
  logic                flash_busy;
  logic [TIMER_W-1:0]  timer;
  logic                timer_done;
  logic [23:0]         gather;
  logic                magic_ok;
  logic                crc_ok;
  logic [31:0]         crc;
  logic                reload_pending;
  logic [RELOAD_W-1:0] reload_count;

  logic busy;
  assign busy = (engine != E_IDLE) || reload_pending;

  // -------------------------------------------------------------------------
  // Host access
  // -------------------------------------------------------------------------
  // Every access is taken a cycle late, with its offset and command decoded
  // into registers, so the register engine's address never reaches the
  // engine below in the same cycle.
  logic        host_start;
  logic        host_write;
  logic [6:0]  host_offset;
  logic [31:0] host_data;
  logic        host_command;
  logic        host_address;
  logic        command_known;
  logic        command_read;

  always_ff @(posedge clk) begin
    if (rst) host_start <= 1'b0;
    else     host_start <= access_start;
    host_write    <= access_write;
    host_offset   <= access_offset;
    host_data     <= access_data;
    host_command  <= access_offset == OFFSET_COMMAND;
    host_address  <= access_offset == OFFSET_ADDRESS;
    command_known <= access_data[3:0] == COMMAND_READ || access_data[3:0] == COMMAND_ERASE
                     || access_data[3:0] == COMMAND_PROGRAM;
    command_read  <= access_data[3:0] == COMMAND_READ;
  end

  // Data bytes of a frame are numbered from the fifth
  logic [8:0] data_index;
  logic [5:0] data_word;
  logic [1:0] data_lane;
  logic       data_phase;
  logic [5:0] next_word;

  assign data_index = byte_index - 9'd4;
  assign data_word  = data_index[7:2];
  assign data_lane  = data_index[1:0];
  assign data_phase = byte_index >= 9'd4;
  assign next_word  = 6'((byte_index - 9'd3) >> 2);

  // Record fields of the byte being shifted. They are registered, because a
  // byte takes at least 16 cycles and they are read only when it is done.
  logic field_magic;
  logic field_summed;
  logic field_mac;
  logic field_ip;
  logic field_crc;

  always_ff @(posedge clk) begin
    field_magic  <= data_index < 9'd4;
    field_summed <= data_index < 9'd16;
    field_mac    <= data_index >= 9'd6 && data_index < 9'd12;
    field_ip     <= data_index >= 9'd12 && data_index < 9'd16;
    field_crc    <= data_index >= 9'd16;
  end

  // -------------------------------------------------------------------------
  // Page buffer
  // -------------------------------------------------------------------------
  // The host owns it while the port is idle and the engine while it is busy,
  // so one write address and one read address serve both.
  logic        buffer_we;
  logic [5:0]  buffer_address;
  logic [31:0] buffer_wdata;
  logic [5:0]  buffer_read_address;
  logic [31:0] buffer_rdata;

  logic is_data;
  logic host_buffer_write;
  logic host_buffer_read;
  logic engine_buffer_write;

  assign is_data             = host_offset[6];
  assign host_buffer_write   = host_start && host_write && is_data && !busy;
  assign host_buffer_read    = host_start && !host_write && is_data && !busy;
  assign engine_buffer_write = engine == E_WAIT_BYTE && spi_done && frame == FRAME_READ
                               && data_phase && data_lane == 2'd3;

  assign buffer_we      = host_buffer_write || engine_buffer_write;
  assign buffer_address = busy ? data_word : host_offset[5:0];
  assign buffer_wdata   = busy ? {gather, spi_in} : host_data;

  // A word leaves the block RAM two cycles after its address, so the engine
  // addresses the word of the next byte while the current one is shifted.
  always_comb begin
    if (!busy)                      buffer_read_address = host_offset[5:0];
    else if (engine == E_WAIT_BYTE) buffer_read_address = next_word;
    else                            buffer_read_address = data_word;
  end

  logic [35:0] buffer_write_word, buffer_read_word;
  logic [8:0]  buffer_write_row, buffer_read_row;

  assign buffer_write_word = {4'd0, buffer_wdata};
  assign buffer_write_row  = {3'd0, buffer_address};
  assign buffer_read_row   = {3'd0, buffer_read_address};
  assign buffer_rdata      = buffer_read_word[31:0];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_high;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_high = buffer_read_word[35:32];

  PDPW16KD #(
    .DATA_WIDTH_W (36),
    .DATA_WIDTH_R (36),
    .REGMODE      ("OUTREG"),
    .RESETMODE    ("SYNC"),
    .GSR          ("DISABLED")
  ) u_buffer (
    .DI0  (buffer_write_word[0]),  .DI1  (buffer_write_word[1]),  .DI2  (buffer_write_word[2]),
    .DI3  (buffer_write_word[3]),  .DI4  (buffer_write_word[4]),  .DI5  (buffer_write_word[5]),
    .DI6  (buffer_write_word[6]),  .DI7  (buffer_write_word[7]),  .DI8  (buffer_write_word[8]),
    .DI9  (buffer_write_word[9]),  .DI10 (buffer_write_word[10]), .DI11 (buffer_write_word[11]),
    .DI12 (buffer_write_word[12]), .DI13 (buffer_write_word[13]), .DI14 (buffer_write_word[14]),
    .DI15 (buffer_write_word[15]), .DI16 (buffer_write_word[16]), .DI17 (buffer_write_word[17]),
    .DI18 (buffer_write_word[18]), .DI19 (buffer_write_word[19]), .DI20 (buffer_write_word[20]),
    .DI21 (buffer_write_word[21]), .DI22 (buffer_write_word[22]), .DI23 (buffer_write_word[23]),
    .DI24 (buffer_write_word[24]), .DI25 (buffer_write_word[25]), .DI26 (buffer_write_word[26]),
    .DI27 (buffer_write_word[27]), .DI28 (buffer_write_word[28]), .DI29 (buffer_write_word[29]),
    .DI30 (buffer_write_word[30]), .DI31 (buffer_write_word[31]), .DI32 (buffer_write_word[32]),
    .DI33 (buffer_write_word[33]), .DI34 (buffer_write_word[34]), .DI35 (buffer_write_word[35]),
    .ADW0 (buffer_write_row[0]), .ADW1 (buffer_write_row[1]), .ADW2 (buffer_write_row[2]),
    .ADW3 (buffer_write_row[3]), .ADW4 (buffer_write_row[4]), .ADW5 (buffer_write_row[5]),
    .ADW6 (buffer_write_row[6]), .ADW7 (buffer_write_row[7]), .ADW8 (buffer_write_row[8]),
    .BE0 (1'b1), .BE1 (1'b1), .BE2 (1'b1), .BE3 (1'b1),
    .CEW (buffer_we), .CLKW (clk), .CSW0 (1'b0), .CSW1 (1'b0), .CSW2 (1'b0),
    .ADR0 (1'b0), .ADR1 (1'b0), .ADR2 (1'b0), .ADR3 (1'b0), .ADR4 (1'b0),
    .ADR5 (buffer_read_row[0]), .ADR6 (buffer_read_row[1]), .ADR7 (buffer_read_row[2]),
    .ADR8 (buffer_read_row[3]), .ADR9 (buffer_read_row[4]), .ADR10 (buffer_read_row[5]),
    .ADR11 (buffer_read_row[6]), .ADR12 (buffer_read_row[7]), .ADR13 (buffer_read_row[8]),
    .CER (1'b1), .OCER (1'b1), .CLKR (clk), .CSR0 (1'b0), .CSR1 (1'b0), .CSR2 (1'b0),
    .RST (1'b0),
    .DO0  (buffer_read_word[0]),  .DO1  (buffer_read_word[1]),  .DO2  (buffer_read_word[2]),
    .DO3  (buffer_read_word[3]),  .DO4  (buffer_read_word[4]),  .DO5  (buffer_read_word[5]),
    .DO6  (buffer_read_word[6]),  .DO7  (buffer_read_word[7]),  .DO8  (buffer_read_word[8]),
    .DO9  (buffer_read_word[9]),  .DO10 (buffer_read_word[10]), .DO11 (buffer_read_word[11]),
    .DO12 (buffer_read_word[12]), .DO13 (buffer_read_word[13]), .DO14 (buffer_read_word[14]),
    .DO15 (buffer_read_word[15]), .DO16 (buffer_read_word[16]), .DO17 (buffer_read_word[17]),
    .DO18 (buffer_read_word[18]), .DO19 (buffer_read_word[19]), .DO20 (buffer_read_word[20]),
    .DO21 (buffer_read_word[21]), .DO22 (buffer_read_word[22]), .DO23 (buffer_read_word[23]),
    .DO24 (buffer_read_word[24]), .DO25 (buffer_read_word[25]), .DO26 (buffer_read_word[26]),
    .DO27 (buffer_read_word[27]), .DO28 (buffer_read_word[28]), .DO29 (buffer_read_word[29]),
    .DO30 (buffer_read_word[30]), .DO31 (buffer_read_word[31]), .DO32 (buffer_read_word[32]),
    .DO33 (buffer_read_word[33]), .DO34 (buffer_read_word[34]), .DO35 (buffer_read_word[35])
  );

  // -------------------------------------------------------------------------
  // Frame bytes
  // -------------------------------------------------------------------------
  logic [23:0] frame_address;
  logic        address_allowed;
  logic        address_open;

  // Only the primary image region and the user sector are ever addressed.
  // The check is registered, because a command follows the address write by
  // several cycles.
  assign address_allowed = flash_address[23:22] == 2'b00 || flash_address[23:16] == USER_SECTOR;

  always_ff @(posedge clk) address_open <= address_allowed;

  always_comb begin
    case (frame)
      FRAME_ERASE: frame_address = {flash_address[23:16], 16'h0000};
      default:     frame_address = startup ? {USER_SECTOR, 16'h0000} : {flash_address[23:8], 8'h00};
    endcase
  end

  always_comb begin
    spi_out = 8'h00;
    case (byte_index)
      9'd0: begin
        case (frame)
          FRAME_READ:    spi_out = 8'h03;
          FRAME_ENABLE:  spi_out = 8'h06;
          FRAME_ERASE:   spi_out = 8'hD8;
          FRAME_PROGRAM: spi_out = 8'h02;
          default:       spi_out = 8'h05;
        endcase
      end
      9'd1: spi_out = frame_address[23:16];
      9'd2: spi_out = frame_address[15:8];
      9'd3: spi_out = frame_address[7:0];
      default: if (frame == FRAME_PROGRAM) spi_out = buffer_rdata[{~data_lane, 3'b000} +: 8];
    endcase
  end

  assign spi_start = engine == E_BYTE && spi_ready;
  assign spi_last  = byte_index == frame_last;

  // -------------------------------------------------------------------------
  // Record check
  // -------------------------------------------------------------------------
  function automatic logic [31:0] crc_step(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] next;
    next = value ^ {24'd0, data};
    for (int b = 0; b < 8; b++) next = next[0] ? (next >> 1) ^ 32'hEDB88320 : (next >> 1);
    return next;
  endfunction

  logic [31:0] crc_final;
  assign crc_final = ~crc;

  // -------------------------------------------------------------------------
  // Register answers
  // -------------------------------------------------------------------------
  logic        command_write;
  logic [31:0] answer_data;
  logic [1:0]  answer_status;

  assign command_write = host_start && host_write && host_command && !busy;

  always_comb begin
    answer_data   = '0;
    answer_status = ANSWER_OK;
    if (is_data) begin
      if (busy) answer_status = ANSWER_BUSY;
    end else begin
      case (host_offset)
        OFFSET_COMMAND: begin
          answer_data = {28'd0, command};
          if (host_write && busy) answer_status = ANSWER_BUSY;
        end
        OFFSET_ADDRESS: begin
          answer_data = {8'd0, flash_address};
          if (host_write && busy) answer_status = ANSWER_BUSY;
        end
        OFFSET_STATUS: begin
          answer_data = {22'd0, reload_pending, record_valid, code, 3'd0, busy};
          if (host_write) answer_status = ANSWER_UNMAPPED;
        end
        default: answer_status = ANSWER_UNMAPPED;
      endcase
    end
  end

  // A page buffer read is answered when its word leaves the block RAM, two
  // cycles later than the other registers.
  logic [1:0] buffer_read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_done         <= 1'b0;
      access_read_data    <= '0;
      access_status       <= ANSWER_OK;
      buffer_read_pending <= '0;
    end else begin
      access_done         <= (host_start && !host_buffer_read) || buffer_read_pending[1];
      buffer_read_pending <= {buffer_read_pending[0], host_buffer_read};
      if (host_start) begin
        access_read_data <= host_write ? '0 : answer_data;
        access_status    <= answer_status;
      end
      if (buffer_read_pending[1]) access_read_data <= buffer_rdata;
    end
  end

  // -------------------------------------------------------------------------
  // Engine
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      engine        <= E_START;
      frame         <= FRAME_READ;
      byte_index    <= '0;
      frame_last    <= '1;
      startup       <= 1'b1;
      command       <= '0;
      flash_address <= '0;
      code          <= CODE_OK;
      record_valid  <= 1'b0;
      flash_busy    <= 1'b0;
      timer         <= '0;
      timer_done    <= 1'b0;
      gather        <= '0;
      magic_ok      <= 1'b1;
      crc_ok        <= 1'b1;
      crc           <= '1;
      startup_valid <= 1'b0;
      startup_mac   <= '0;
      startup_ip    <= '0;
    end else begin
      startup_valid <= 1'b0;
      // timer_done is timer == TIMEOUT_CYCLES, kept in a flop so that the
      // time-out decision is one LUT from the code enable
      if (frame == FRAME_STATUS && !timer_done) begin
        timer      <= timer + 1'b1;
        timer_done <= timer == TIMER_W'(TIMEOUT_CYCLES - 1);
      end

      // Host writes
      if (host_start && host_write && host_address && !busy)
        flash_address <= host_data[23:0];

      case (engine)
        // Record read from the user sector at power-up
        E_START: begin
          frame       <= FRAME_READ;
          frame_last  <= 9'(4 + RECORD_BYTES - 1);
          byte_index  <= '0;
          engine      <= E_BYTE;
        end

        E_IDLE: begin
          if (command_write) begin
            command    <= host_data[3:0];
            byte_index <= '0;
            if (!command_known) begin
              code <= CODE_UNKNOWN;
            end else if (!address_open) begin
              code <= CODE_REFUSED;
            end else begin
              code   <= CODE_RUNNING;
              engine <= E_BYTE;
              if (command_read) begin
                frame       <= FRAME_READ;
                frame_last  <= 9'(4 + PAGE_BYTES - 1);
              end else begin
                frame       <= FRAME_ENABLE;
                frame_last  <= 9'd0;
              end
            end
          end
        end

        E_BYTE: if (spi_ready) engine <= E_WAIT_BYTE;

        E_WAIT_BYTE: begin
          if (spi_done) begin
            if (frame == FRAME_STATUS && byte_index == 9'd1) flash_busy <= spi_in[0];

            if (frame == FRAME_READ && data_phase) begin
              gather <= {gather[15:0], spi_in};
              if (startup) begin
                if (field_magic)  magic_ok <= magic_ok && spi_in == RECORD_MAGIC[{~data_lane, 3'b000} +: 8];
                if (field_summed) crc <= crc_step(crc, spi_in);
                if (field_mac)    startup_mac <= {startup_mac[39:0], spi_in};
                if (field_ip)     startup_ip <= {startup_ip[23:0], spi_in};
                if (field_crc)    crc_ok <= crc_ok && spi_in == crc_final[{~data_lane, 3'b000} +: 8];
              end
            end

            byte_index <= byte_index + 1'b1;
            engine     <= E_BYTE;
            if (spi_last) engine <= E_NEXT;
          end
        end

        // The frame has ended and chip select is rising
        default: begin
          byte_index <= '0;
          engine     <= E_BYTE;
          case (frame)
            FRAME_READ: begin
              engine <= E_IDLE;
              if (startup) begin
                startup       <= 1'b0;
                record_valid  <= magic_ok && crc_ok;
                startup_valid <= magic_ok && crc_ok;
              end else begin
                code <= CODE_OK;
              end
            end
            FRAME_ENABLE: begin
              frame       <= FRAME_PROGRAM;
              frame_last  <= 9'(4 + PAGE_BYTES - 1);
              if (command == COMMAND_ERASE) begin
                frame       <= FRAME_ERASE;
                frame_last  <= 9'd3;
              end
            end
            FRAME_ERASE, FRAME_PROGRAM: begin
              frame       <= FRAME_STATUS;
              frame_last  <= 9'd1;
              timer       <= '0;
              timer_done  <= 1'b0;
            end
            default: begin
              if (!flash_busy) begin
                code   <= CODE_OK;
                engine <= E_IDLE;
              end else if (timer_done) begin
                code   <= CODE_TIMEOUT;
                engine <= E_IDLE;
              end
            end
          endcase
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Reload
  // -------------------------------------------------------------------------
  // PROGRAMN is pulled low only once no erase or program is running and chip
  // select has risen, because the device reads its next image from the same
  // flash.
  always_ff @(posedge clk) begin
    if (rst) begin
      reload_pending <= 1'b0;
      reload_count   <= '0;
    end else begin
      if (reload_count != 0) begin
        reload_count <= reload_count - 1'b1;
        if (reload_count == RELOAD_W'(1)) reload_pending <= 1'b0;
      end else if (reload_pending && engine == E_IDLE && spi_ready) begin
        reload_count <= RELOAD_W'(RELOAD_CYCLES);
      end
      if (reboot_request) reload_pending <= 1'b1;
    end
  end

  assign reconfig_low = reload_count != 0;

endmodule
