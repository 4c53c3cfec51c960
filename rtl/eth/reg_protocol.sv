// ===========================================================================
// reg_protocol.sv
// UDP register request engine with replay
// ===========================================================================

module reg_protocol
  import wfd_pkg::*;
  import eth_pkg::*;
#(
  parameter logic [47:0] DEFAULT_MAC    = 48'h02_57_46_44_00_01,
  parameter logic [31:0] DEFAULT_IP     = 32'hC0_A8_0A_02,
  parameter int          HOLDOFF_CYCLES = 125_000_000,   // 1 s
  parameter int          HALT_CYCLES    = 1024
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_power_up,

  // received register payload
  input  logic         payload_valid,
  input  logic [7:0]   payload_data,
  input  logic [10:0]  payload_index,
  input  logic         frame_end,
  input  logic         frame_accept,
  input  logic [10:0]  payload_length,
  input  logic [47:0]  source_mac,
  input  logic [31:0]  source_ip,
  input  logic [15:0]  source_port,

  // counter events
  input  logic         rx_good,
  input  logic         rx_bad,
  input  logic         rx_cut,
  input  logic         image_sent,
  input  logic         image_dropped,

  // addresses, start-up values from the flash
  input  logic         startup_valid,
  input  logic [47:0]  startup_mac,
  input  logic [31:0]  startup_ip,
  output logic [47:0]  device_mac,
  output logic [31:0]  device_ip,
  output logic [47:0]  dest_mac,
  output logic [31:0]  dest_ip,
  output logic [15:0]  dest_port,

  // response frame source
  output logic         response_request,
  output logic [47:0]  response_mac,
  output logic [31:0]  response_ip,
  output logic [15:0]  response_port,
  output logic [10:0]  response_length,
  output logic [15:0]  response_sum,
  input  logic         response_grant,
  input  logic         response_read,
  output logic [7:0]   response_byte,
  input  logic         response_sent,

  // register master
  output logic         access_start,
  output logic         access_write,
  output logic [15:0]  access_address,
  output logic [31:0]  access_data,
  input  logic         access_done,
  input  logic [31:0]  access_read_data,
  input  logic [1:0]   access_status,

  // PHY management
  output logic         mdio_start,
  output logic [26:0]  mdio_command,
  input  logic         mdio_busy,
  input  logic [15:0]  mdio_read_data,

  // domains in reset and actions, RESET register layout
  input  logic [7:0]   domain_in_reset,
  output logic [7:0]   host_reset_request,
  output logic         reboot_request
);

  localparam logic [7:0] STORED_BASE  = 8'd0;
  localparam logic [7:0] SCRATCH_BASE = 8'd128;
  localparam int         HOLDOFF_W    = $clog2(HOLDOFF_CYCLES + 1);
  localparam int         HALT_W       = $clog2(HALT_CYCLES + 1);

  typedef enum logic [3:0] {
    S_IDLE,
    S_CHECK,
    S_DECIDE,
    S_FETCH,
    S_DECODE,
    S_LOAD,
    S_ACCESS,
    S_WAIT,
    S_HEADER,
    S_TOTAL,
    S_SUM,
    S_SEND,
    S_WAIT_SENT,
    S_ACT,
    S_HALT
  } state_t;

  state_t state;

  // -------------------------------------------------------------------------
  // Power-up state
  // -------------------------------------------------------------------------
  // Only rst_power_up clears these, so an eth reset keeps the replay state,
  // the addresses and the hold-off.
  logic                 stored_valid;
  logic [15:0]          stored_session;
  logic [15:0]          stored_seq;
  logic [10:0]          stored_length;
  logic [15:0]          stored_sum;
  logic [HOLDOFF_W-1:0] holdoff;
  logic                 awake;
  logic [47:0]          next_mac;
  logic [31:0]          next_ip;
  logic                 addresses_apply;

  // Local registers
  typedef enum logic [3:0] {
    L_NONE,
    L_RESET,
    L_REBOOT,
    L_MAC_HI,
    L_MAC_LO,
    L_IP,
    L_DEST_MAC_HI,
    L_DEST_MAC_LO,
    L_DEST_IP,
    L_DEST_PORT,
    L_TX_PACKETS,
    L_TX_DROPPED,
    L_RX_PACKETS,
    L_RX_ERRORS,
    L_MDIO
  } local_t;

  logic                 invalidate;
  logic                 commit;
  logic                 local_write;
  local_t               local_select;
  logic [31:0]          local_data;

  // Request fields
  logic [15:0] magic;
  logic [7:0]  version;
  logic [7:0]  op;
  logic [15:0] session;
  logic [15:0] seq;
  logic [15:0] first_address;
  logic [15:0] count;
  logic [10:0] length;


  always_ff @(posedge clk) begin
    if (rst_power_up) begin
      stored_valid   <= 1'b0;
      stored_session <= '0;
      stored_seq     <= '0;
      stored_length  <= '0;
      stored_sum     <= '0;
      holdoff        <= '0;
      awake          <= 1'b0;
      device_mac     <= DEFAULT_MAC;
      device_ip      <= DEFAULT_IP;
      next_mac       <= DEFAULT_MAC;
      next_ip        <= DEFAULT_IP;
      dest_mac       <= '0;
      dest_ip        <= '0;
      dest_port      <= 16'h5748;
    end else begin
      if (holdoff != HOLDOFF_W'(HOLDOFF_CYCLES)) holdoff <= holdoff + 1'b1;
      awake <= (holdoff == HOLDOFF_W'(HOLDOFF_CYCLES));

      if (invalidate) stored_valid <= 1'b0;
      if (commit) begin
        stored_valid   <= 1'b1;
        stored_session <= session;
        stored_seq     <= seq;
        stored_length  <= (op == OP_READ) ? 11'd16 + {count[8:0], 2'b00} : 11'd16;
        stored_sum     <= response_sum;
      end

      // A write of the device addresses applies once its response has left,
      // so the response still comes from the address the request was sent to
      if (addresses_apply) begin
        device_mac <= next_mac;
        device_ip  <= next_ip;
      end

      if (startup_valid) begin
        device_mac <= startup_mac;
        device_ip  <= startup_ip;
        next_mac   <= startup_mac;
        next_ip    <= startup_ip;
      end

      if (local_write) begin
        case (local_select)
          L_MAC_HI:      next_mac[47:32]   <= local_data[15:0];
          L_MAC_LO:      next_mac[31:0]    <= local_data;
          L_IP:          next_ip           <= local_data;
          L_DEST_MAC_HI: dest_mac[47:32]   <= local_data[15:0];
          L_DEST_MAC_LO: dest_mac[31:0]    <= local_data;
          L_DEST_IP:     dest_ip           <= local_data;
          L_DEST_PORT:   dest_port         <= local_data[15:0];
          default: ;
        endcase
      end
    end
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------
  logic [31:0] tx_packets;
  logic [31:0] tx_dropped;
  logic [31:0] rx_packets;
  logic [31:0] rx_errors;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_packets <= '0;
      tx_dropped <= '0;
      rx_packets <= '0;
      rx_errors  <= '0;
    end else begin
      if (image_sent)    tx_packets <= tx_packets + 1'b1;
      if (image_dropped) tx_dropped <= tx_dropped + 1'b1;
      if (rx_good)       rx_packets <= rx_packets + 1'b1;
      rx_errors <= rx_errors + 32'(rx_bad) + 32'(rx_cut);
    end
  end

  // -------------------------------------------------------------------------
  // Request capture
  // -------------------------------------------------------------------------
  logic        request_we;
  logic [5:0]  request_waddr;
  logic [31:0] request_wdata;
  logic [23:0] word_shift;
  logic        capturing;
  logic        request_ready;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [10:0] byte_index;
  logic        byte_first;
  logic        in_data;
  logic        word_end;
  logic [5:0]  data_word;
  logic        magic_ok;
  logic        request_seen;

  // The payload is registered once with its decoded position. Words 0 to 63
  // follow the 16 header bytes.
  always_ff @(posedge clk) begin
    if (rst) begin
      byte_valid <= 1'b0;
      byte_data  <= '0;
      byte_index <= '0;
      byte_first <= 1'b0;
      in_data    <= 1'b0;
      word_end   <= 1'b0;
      data_word  <= '0;
    end else begin
      byte_valid <= payload_valid;
      byte_data  <= payload_data;
      byte_index <= payload_index;
      byte_first <= payload_index == '0;
      in_data    <= payload_index >= 11'd16 && payload_index < 11'(16 + 4 * MAX_WORDS);
      word_end   <= payload_index[1:0] == 2'd3;
      data_word  <= 6'(payload_index[8:2] - 7'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capturing     <= 1'b0;
      magic_ok      <= 1'b0;
      request_seen  <= 1'b0;
      request_ready <= 1'b0;
      request_we    <= 1'b0;
      request_waddr <= '0;
      request_wdata <= '0;
      word_shift    <= '0;
      magic         <= '0;
      version       <= '0;
      op            <= '0;
      session       <= '0;
      seq           <= '0;
      first_address <= '0;
      count         <= '0;
      length        <= '0;
      response_mac  <= '0;
      response_ip   <= '0;
      response_port <= '0;
    end else begin
      request_we    <= 1'b0;
      request_seen  <= 1'b0;
      request_ready <= 1'b0;
      magic_ok      <= magic == REG_MAGIC;

      if (byte_valid) begin
        if (byte_first) capturing <= (state == S_IDLE) && awake;

        if (byte_first ? (state == S_IDLE && awake) : capturing) begin
          case (byte_index)
            11'd0:  magic[15:8]         <= byte_data;
            11'd1:  magic[7:0]          <= byte_data;
            11'd2:  version             <= byte_data;
            11'd3:  op                  <= byte_data;
            11'd4:  session[15:8]       <= byte_data;
            11'd5:  session[7:0]        <= byte_data;
            11'd6:  seq[15:8]           <= byte_data;
            11'd7:  seq[7:0]            <= byte_data;
            11'd8:  first_address[15:8] <= byte_data;
            11'd9:  first_address[7:0]  <= byte_data;
            11'd10: count[15:8]         <= byte_data;
            11'd11: count[7:0]          <= byte_data;
            default: ;
          endcase

          if (in_data) begin
            word_shift <= {word_shift[15:0], byte_data};
            if (word_end) begin
              request_we    <= 1'b1;
              request_waddr <= data_word;
              request_wdata <= {word_shift, byte_data};
            end
          end
        end
      end

      // The verdict is taken a cycle after frame_end, while udp_rx still
      // holds the length and source fields of the frame.
      if (frame_end) begin
        capturing    <= 1'b0;
        request_seen <= capturing && frame_accept && state == S_IDLE && magic_ok;
      end

      if (request_seen && payload_length >= 11'd16) begin
        request_ready <= 1'b1;
        length        <= payload_length;
        response_mac  <= source_mac;
        response_ip   <= source_ip;
        response_port <= source_port;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Request and response RAMs
  // -------------------------------------------------------------------------
  // Each RAM is read only while the engine does not write it
  (* no_rw_check *) logic [31:0] request_ram [64];
  logic [5:0]  request_raddr;
  logic [31:0] request_rdata;

  always_ff @(posedge clk) begin
    if (request_we) request_ram[request_waddr] <= request_wdata;
    request_rdata <= request_ram[request_raddr];
  end

  (* no_rw_check *) logic [31:0] response_ram [256];
  logic        response_we;
  logic [7:0]  response_waddr;
  logic [31:0] response_wdata;
  logic        response_re;
  logic [7:0]  response_raddr;
  logic [31:0] response_rdata;
  logic        sending;
  logic        fetching;
  logic [31:0] next_word;
  logic        next_valid;
  logic [31:0] response_word;
  logic        word_valid;
  logic [1:0]  read_lane;
  logic [7:0]  send_base;

  logic        next_take;

  // The RAM is read ahead into next_word on register conditions alone, so
  // the transmit path reaches only response_word and never the RAM enable.
  assign response_re = sending && !next_valid && !fetching;
  assign next_take   = (response_read && read_lane == 2'd3) || (!word_valid && next_valid);

  always_ff @(posedge clk) begin
    if (response_we) response_ram[response_waddr] <= response_wdata;
    if (response_re) response_rdata <= response_ram[response_raddr];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sending        <= 1'b0;
      fetching       <= 1'b0;
      response_raddr <= '0;
      next_word      <= '0;
      response_word  <= '0;
      word_valid     <= 1'b0;
      read_lane      <= '0;
    end else begin
      fetching <= response_re;
      if (response_re) response_raddr <= response_raddr + 1'b1;
      if (fetching) next_word <= response_rdata;

      // Four bytes leave per word, so next_word is refilled in time
      if (next_take) begin
        response_word <= next_word;
        word_valid    <= 1'b1;
      end
      if (response_read) read_lane <= read_lane + 1'b1;

      if (response_sent) sending <= 1'b0;
      if (response_grant) begin
        sending        <= 1'b1;
        fetching       <= 1'b0;
        response_raddr <= send_base;
        word_valid     <= 1'b0;
        read_lane      <= '0;
      end
    end
  end

  // next_valid is written as one logic term, so that synthesis gives it no
  // set or reset of its own. With a control set of its own the placer twice
  // put this single flop across the die from the port.
  always_ff @(posedge clk)
    next_valid <= !rst && !response_grant && !next_take && (fetching || next_valid);

  assign response_byte = response_word[{~read_lane, 3'b000} +: 8];

  // -------------------------------------------------------------------------
  // Request checks
  // -------------------------------------------------------------------------
  logic        malformed;
  logic        repeated;
  logic        following;
  logic        opening;
  logic [15:0] expected_seq;

  assign expected_seq = (stored_seq == 16'hFFFF) ? 16'd1 : stored_seq + 1'b1;

  assign malformed = version != PROTO_VERSION
                     || (op != OP_READ && op != OP_WRITE)
                     || count == '0 || count > 16'(MAX_WORDS)
                     || length != ((op == OP_WRITE) ? 11'd16 + {count[8:0], 2'b00} : 11'd16)
                     || {1'b0, first_address} + {1'b0, count} > 17'h10000;

  assign repeated  = stored_valid && session == stored_session && seq == stored_seq;
  assign following = stored_valid && session == stored_session && seq != '0 && seq == expected_seq;
  assign opening   = (!stored_valid || session != stored_session) && seq == '0 && op == OP_READ;

  // -------------------------------------------------------------------------
  // Local registers
  // -------------------------------------------------------------------------
  logic [15:0] word_address;
  logic        is_local;
  logic [31:0] local_read;
  logic [1:0]  local_status;
  local_t      decode_select;
  logic [31:0] decode_read;
  logic        read_only;
  logic [26:0] mdio_last;

  // Address decode, registered into local_select in S_DECODE
  always_comb begin
    case (word_address)
      REG_RESET:             decode_select = L_RESET;
      REG_REBOOT:            decode_select = L_REBOOT;
      REG_MAC_HI:            decode_select = L_MAC_HI;
      REG_MAC_LO:            decode_select = L_MAC_LO;
      REG_IP:                decode_select = L_IP;
      REG_DEST_MAC_HI:       decode_select = L_DEST_MAC_HI;
      REG_DEST_MAC_LO:       decode_select = L_DEST_MAC_LO;
      REG_DEST_IP:           decode_select = L_DEST_IP;
      REG_DEST_PORT:         decode_select = L_DEST_PORT;
      REG_TX_PACKETS:        decode_select = L_TX_PACKETS;
      REG_TX_DROPPED:        decode_select = L_TX_DROPPED;
      REG_RX_PACKETS:        decode_select = L_RX_PACKETS;
      REG_RX_ERRORS:         decode_select = L_RX_ERRORS;
      REG_MDIO:              decode_select = L_MDIO;
      default:               decode_select = L_NONE;
    endcase
  end

  // Read mux on the registered selection
  always_comb begin
    read_only = 1'b0;
    case (local_select)
      L_RESET:       decode_read = {24'd0, domain_in_reset};
      L_MAC_HI:      decode_read = {16'd0, device_mac[47:32]};
      L_MAC_LO:      decode_read = device_mac[31:0];
      L_IP:          decode_read = device_ip;
      L_DEST_MAC_HI: decode_read = {16'd0, dest_mac[47:32]};
      L_DEST_MAC_LO: decode_read = dest_mac[31:0];
      L_DEST_IP:     decode_read = dest_ip;
      L_DEST_PORT:   decode_read = {16'd0, dest_port};
      L_TX_PACKETS:  begin decode_read = tx_packets; read_only = 1'b1; end
      L_TX_DROPPED:  begin decode_read = tx_dropped; read_only = 1'b1; end
      L_RX_PACKETS:  begin decode_read = rx_packets; read_only = 1'b1; end
      L_RX_ERRORS:   begin decode_read = rx_errors;  read_only = 1'b1; end
      L_MDIO:        decode_read = {mdio_busy, 4'd0, mdio_last[26:16], mdio_read_data};
      default:       decode_read = '0;
    endcase
  end

  // -------------------------------------------------------------------------
  // Engine
  // -------------------------------------------------------------------------
  logic [6:0]        word_index;
  logic              failed;
  logic [1:0]        fail_status;
  logic [15:0]       reached;
  logic [15:0]       answer_status;
  logic [1:0]        header_step;
  logic [7:0]        header_base;
  logic              pending_eth_reset;
  logic              pending_reboot;
  logic [HALT_W-1:0] halt_timer;
  logic [15:0]       sum_high;
  logic [15:0]       sum_low;

  logic [31:0]       write_word;
  logic              op_write;
  logic              op_read;
  logic              write_allowed;
  logic              reset_write;
  logic              reboot_write;
  logic              malformed_q;
  logic              repeated_q;
  logic              accepted_q;
  logic              result_valid;
  logic [31:0]       result_data;
  logic [1:0]        result_status;
  logic              last_word;

  logic [6:0] last_index;

  assign request_raddr = word_index[5:0];
  assign last_word     = (word_index == last_index);

  assign access_write   = op_write;
  assign access_address = word_address;
  assign access_data    = write_word;

  assign local_data     = write_word;
  assign mdio_command   = mdio_last;
  assign local_write    = (state == S_ACCESS) && !failed && write_allowed;

  // An eth reset that cuts a request keeps the addresses it had written
  assign addresses_apply = rst || (state == S_ACT);

  // One word result per cycle from the local registers, or on access_done
  always_comb begin
    result_valid  = 1'b0;
    result_data   = '0;
    result_status = RB_OK;
    if (state == S_ACCESS && (failed || is_local)) begin
      result_valid  = 1'b1;
      result_data   = failed ? '0 : local_read;
      result_status = failed ? RB_OK : local_status;
    end else if (state == S_WAIT && access_done) begin
      result_valid  = 1'b1;
      result_data   = (access_status == RB_OK) ? access_read_data : '0;
      result_status = access_status;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= S_IDLE;
      word_index         <= '0;
      failed             <= 1'b0;
      fail_status        <= RB_OK;
      reached            <= '0;
      answer_status      <= STATUS_OK;
      header_step        <= '0;
      header_base        <= STORED_BASE;
      send_base          <= STORED_BASE;
      response_length    <= '0;
      response_sum       <= '0;
      sum_high           <= '0;
      sum_low            <= '0;
      response_request   <= 1'b0;
      pending_eth_reset  <= 1'b0;
      pending_reboot     <= 1'b0;
      halt_timer         <= '0;
      write_word         <= '0;
      op_write           <= 1'b0;
      op_read            <= 1'b0;
      write_allowed      <= 1'b0;
      reset_write        <= 1'b0;
      reboot_write       <= 1'b0;
      malformed_q        <= 1'b0;
      repeated_q         <= 1'b0;
      accepted_q         <= 1'b0;
      word_address       <= '0;
      last_index         <= '0;
      local_select       <= L_NONE;
      is_local           <= 1'b0;
      local_read         <= '0;
      local_status       <= RB_OK;
      invalidate         <= 1'b0;
      commit             <= 1'b0;
      access_start       <= 1'b0;
      response_we        <= 1'b0;
      response_waddr     <= '0;
      response_wdata     <= '0;
      host_reset_request <= '0;
      reboot_request     <= 1'b0;
      mdio_start         <= 1'b0;
      mdio_last          <= '0;
    end else begin
      invalidate         <= 1'b0;
      commit             <= 1'b0;
      mdio_start         <= 1'b0;
      access_start       <= 1'b0;
      response_we        <= 1'b0;
      host_reset_request <= '0;
      reboot_request     <= 1'b0;

      case (state)
        S_IDLE: begin
          word_index        <= '0;
          failed            <= 1'b0;
          fail_status       <= RB_OK;
          header_step       <= '0;
          pending_eth_reset <= 1'b0;
          pending_reboot    <= 1'b0;
          sum_high          <= '0;
          sum_low           <= '0;
          if (request_ready) state <= S_CHECK;
        end

        // Checks are registered before they steer the engine
        S_CHECK: begin
          op_write    <= op == OP_WRITE;
          op_read     <= op == OP_READ;
          last_index  <= count[6:0] - 1'b1;
          malformed_q <= malformed;
          repeated_q  <= repeated;
          accepted_q  <= following || opening;
          state       <= S_DECIDE;
        end

        S_DECIDE: begin
          if (malformed_q) begin
            answer_status <= STATUS_MALFORMED;
            header_base   <= SCRATCH_BASE;
            state         <= S_HEADER;
          end else if (repeated_q) begin
            send_base       <= STORED_BASE;
            response_length <= stored_length;
            response_sum    <= stored_sum;
            state           <= S_SEND;
          end else if (accepted_q) begin
            invalidate <= 1'b1;
            state      <= S_FETCH;
          end else begin
            answer_status <= STATUS_SEQUENCE;
            header_base   <= SCRATCH_BASE;
            state         <= S_HEADER;
          end
        end

        // Write data is read from the request RAM for this word and held
        // in a register, away from the RAM's slow output
        S_FETCH: begin
          word_address <= first_address + {9'd0, word_index};
          state        <= S_DECODE;
        end

        S_DECODE: begin
          local_select <= decode_select;
          state        <= S_LOAD;
        end

        S_LOAD: begin
          write_word   <= request_rdata;
          is_local     <= local_select != L_NONE;
          local_read   <= decode_read;
          reset_write  <= local_select == L_RESET;
          reboot_write <= local_select == L_REBOOT;
          if (op_write && read_only) begin
            local_status  <= RB_UNMAPPED;
            write_allowed <= 1'b0;
          end else if (op_write && local_select == L_MDIO && mdio_busy) begin
            local_status  <= RB_BUSY;
            write_allowed <= 1'b0;
          end else begin
            local_status  <= RB_OK;
            write_allowed <= op_write && local_select != L_NONE;
          end
          state        <= S_ACCESS;
        end

        S_ACCESS: begin
          if (!failed && !is_local) begin
            access_start <= 1'b1;
            state        <= S_WAIT;
          end
          if (local_write && reset_write) begin
            host_reset_request <= write_word[7:0] & 8'hFB;
            if (write_word[2]) pending_eth_reset <= 1'b1;
          end
          if (local_write && local_select == L_MDIO) begin
            mdio_start <= 1'b1;
            mdio_last  <= write_word[26:0];
          end
          if (local_write && reboot_write && write_word == REBOOT_VALUE)
            pending_reboot <= 1'b1;
        end

        S_WAIT: ;

        // Header words of the stored or scratch response
        S_HEADER: begin
          response_we    <= 1'b1;
          response_waddr <= header_base + {6'd0, header_step};
          case (header_step)
            2'd0: response_wdata <= {REG_MAGIC, PROTO_VERSION, op | 8'h80};
            2'd1: response_wdata <= {session, seq};
            2'd2: response_wdata <= {(failed ? reached : first_address), count};
            default: response_wdata <= {answer_status, 16'd0};
          endcase
          header_step <= header_step + 1'b1;
          if (header_step == 2'd3) begin
            send_base <= header_base;
            if (header_base == STORED_BASE)
              response_length <= op_read ? 11'd16 + {count[8:0], 2'b00} : 11'd16;
            else
              response_length <= 11'd16;
            state <= S_TOTAL;
          end
        end

        // The last header word reaches the payload sum, then the sum is
        // stored with the response
        S_TOTAL: state <= S_SUM;

        S_SUM: begin
          response_sum <= ones_add(sum_high, sum_low);
          commit       <= header_base == STORED_BASE;
          state        <= S_SEND;
        end

        S_SEND: begin
          response_request <= 1'b1;
          if (response_grant) begin
            response_request <= 1'b0;
            state            <= S_WAIT_SENT;
          end
        end

        S_WAIT_SENT: if (response_sent) state <= S_ACT;

        // Deferred actions, once the response has left the MAC
        S_ACT: begin
          halt_timer <= '0;
          if (pending_reboot) begin
            reboot_request <= 1'b1;
            state          <= S_HALT;
          end else if (pending_eth_reset) begin
            host_reset_request[2] <= 1'b1;
            state                 <= S_HALT;
          end else begin
            state <= S_IDLE;
          end
        end

        // Wait for the reset that was asked for, and resume if none comes
        default: begin
          halt_timer <= halt_timer + 1'b1;
          if (halt_timer == HALT_W'(HALT_CYCLES)) state <= S_IDLE;
        end
      endcase

      // Payload sum of the words written
      if (response_we) begin
        sum_high <= ones_add(sum_high, response_wdata[31:16]);
        sum_low  <= ones_add(sum_low, response_wdata[15:0]);
      end

      // Word results
      if (result_valid) begin
        if (op_read) begin
          response_we    <= 1'b1;
          response_waddr <= STORED_BASE + 8'd4 + {1'b0, word_index};
          response_wdata <= result_data;
        end
        if (!failed && result_status != RB_OK) begin
          failed      <= 1'b1;
          fail_status <= result_status;
          reached     <= word_address;
        end
        if (last_word) begin
          answer_status <= (!failed && result_status != RB_OK) ? {14'd0, result_status}
                                                                : {14'd0, fail_status};
          header_base   <= STORED_BASE;
          state         <= S_HEADER;
        end else begin
          word_index <= word_index + 1'b1;
          state      <= S_FETCH;
        end
      end
    end
  end

endmodule
