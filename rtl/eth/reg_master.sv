// ===========================================================================
// reg_master.sv
// Register access crossing from eth to img
// ===========================================================================

// A four-phase request and acknowledge pair carries one access. Each side
// copies the other's held word only after the level that announces it has
// passed its synchronizer, and the word stays unchanged until the answering
// level comes back. After an img reset the img side waits for the request to
// go low before it takes one, so a request that the eth side has already
// answered as in reset never executes late.
module reg_master
  import wfd_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 4096
) (
  // eth side
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic [1:0]  access_status,

  // img side
  input  logic        clk_img,
  input  logic        rst_img,
  output logic        rb_request,
  output logic        rb_write,
  output logic [15:0] rb_address,
  output logic [31:0] rb_write_data,
  input  logic        rb_answer,
  input  logic [31:0] rb_read_data,
  input  logic [1:0]  rb_status
);

  localparam int TIMER_W = $clog2(TIMEOUT_CYCLES + 1);

  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } bus_request_t;

  typedef struct packed {
    logic [1:0]  status;
    logic [31:0] data;
  } bus_answer_t;

  // Crossing registers
  logic         request_level;
  bus_request_t held_request;
  logic         ack_level;
  bus_answer_t  held_answer;

  // -------------------------------------------------------------------------
  // eth side
  // -------------------------------------------------------------------------
  typedef enum logic [1:0] {
    E_IDLE,
    E_WAIT_ACK,
    E_WAIT_RELEASE
  } eth_state_t;

  eth_state_t         eth_state;
  logic               ack_at_eth;
  logic               img_in_reset;
  logic [TIMER_W-1:0] timer;
  logic               timed_out;
  logic               timer_clear;
  bus_answer_t        taken_answer;

  sync_bit u_ack_sync (
    .clk (clk_eth), .rst (rst_eth), .d (ack_level), .q (ack_at_eth));

  sync_bit #(.RESET_VALUE(1'b1)) u_reset_sync (
    .clk (clk_eth), .rst (rst_eth), .d (rst_img), .q (img_in_reset));

  // The time-out is flagged a cycle ahead of the count it stands for, so the
  // state and timer enables start at flops. A cleared timer clears the flag.
  assign timer_clear = (eth_state == E_IDLE)
                       || (eth_state == E_WAIT_ACK && (ack_at_eth || img_in_reset || timed_out));

  always_ff @(posedge clk_eth) begin
    if (rst_eth) timed_out <= 1'b0;
    else         timed_out <= !timer_clear && timer == TIMER_W'(TIMEOUT_CYCLES - 1);
  end

  always_ff @(posedge clk_eth) begin
    if (rst_eth) begin
      eth_state        <= E_IDLE;
      request_level    <= 1'b0;
      held_request     <= '0;
      timer            <= '0;
      taken_answer.status <= RB_OK;
      taken_answer.data   <= '0;
      access_done      <= 1'b0;
      access_read_data <= '0;
      access_status    <= RB_OK;
    end else begin
      access_done <= 1'b0;

      case (eth_state)
        E_IDLE: begin
          timer <= '0;
          if (access_start) begin
            if (img_in_reset) begin
              access_done      <= 1'b1;
              access_read_data <= '0;
              access_status    <= RB_IN_RESET;
            end else begin
              held_request.write   <= access_write;
              held_request.address <= access_address;
              held_request.data    <= access_data;
              request_level <= 1'b1;
              eth_state     <= E_WAIT_ACK;
            end
          end
        end

        E_WAIT_ACK: begin
          timer <= timer + 1'b1;
          if (ack_at_eth) begin
            taken_answer  <= held_answer;
            request_level <= 1'b0;
            timer         <= '0;
            eth_state     <= E_WAIT_RELEASE;
          end else if (img_in_reset || timed_out) begin
            taken_answer.status <= RB_IN_RESET;
            taken_answer.data   <= '0;
            request_level <= 1'b0;
            timer         <= '0;
            eth_state     <= E_WAIT_RELEASE;
          end
        end

        // An img side without a clock may never lower its acknowledge, so the
        // wait gives up after the same time-out.
        default: begin
          timer <= timer + 1'b1;
          if (!ack_at_eth || timed_out) begin
            access_done      <= 1'b1;
            access_read_data <= taken_answer.data;
            access_status    <= taken_answer.status;
            eth_state        <= E_IDLE;
          end
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // img side
  // -------------------------------------------------------------------------
  typedef enum logic [1:0] {
    I_IDLE,
    I_ACCESS,
    I_ANSWERED
  } img_state_t;

  img_state_t   img_state;
  logic         request_at_img;
  logic         armed;
  bus_request_t taken_request;

  sync_bit u_request_sync (
    .clk (clk_img), .rst (rst_img), .d (request_level), .q (request_at_img));

  assign rb_write      = taken_request.write;
  assign rb_address    = taken_request.address;
  assign rb_write_data = taken_request.data;

  always_ff @(posedge clk_img) begin
    if (rst_img) begin
      img_state     <= I_IDLE;
      armed         <= 1'b0;
      ack_level     <= 1'b0;
      rb_request    <= 1'b0;
      taken_request <= '0;
      held_answer.status <= RB_OK;
      held_answer.data   <= '0;
    end else begin
      rb_request <= 1'b0;
      if (!request_at_img) armed <= 1'b1;

      case (img_state)
        I_IDLE: begin
          if (request_at_img && armed) begin
            taken_request <= held_request;
            rb_request    <= 1'b1;
            img_state     <= I_ACCESS;
          end
        end

        I_ACCESS: begin
          if (rb_answer) begin
            held_answer.status <= rb_status;
            held_answer.data   <= rb_read_data;
            ack_level   <= 1'b1;
            img_state   <= I_ANSWERED;
          end
        end

        default: begin
          if (!request_at_img) begin
            ack_level <= 1'b0;
            img_state <= I_IDLE;
          end
        end
      endcase
    end
  end

endmodule
