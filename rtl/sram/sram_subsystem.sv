// ===========================================================================
// sram_subsystem.sv
// Accumulator, frame reader and three ZBT bank controllers
// ===========================================================================

module sram_subsystem
  import wfd_pkg::*;
#(
  parameter int ISSUE_LATENCY    = 40,
  parameter int CLOCK_DELAY_TAPS = 100,
  parameter int READ_DELAY_TAPS  = 66
) (
  // img
  input  logic                        clk_img,
  input  logic                        rst_img,
  input  logic                        rst_power_up,

  input  logic [1:0]                  das_valid,
  input  logic [1:0][COL_W-1:0]       das_column,
  input  logic [1:0][ROW_W-1:0]       das_row,
  input  logic [1:0][PSUM_W-1:0]      das_sum,
  output logic [1:0]                  issue_enable,

  input  logic                        pass_open,
  input  logic                        pass_region,
  input  logic                        pass_first,
  input  logic [GEN_W-1:0]            pass_generation,
  input  logic                        pass_close,
  output logic                        pass_drained,

  input  commit_control_t             commit_control,
  input  commit_word_t                commit_word,
  output logic [GEN_W-1:0]            active_generation,

  input  logic                        frame_read_start,
  input  logic                        frame_read_region,
  input  logic [7:0]                  frame_read_columns,
  input  logic [7:0]                  frame_read_rows,
  output logic                        frame_valid,
  input  logic                        frame_ready,
  output logic [ACC_W-1:0]            frame_sum,
  output logic [COL_W-1:0]            frame_column,
  output logic [ROW_W-1:0]            frame_row,
  output logic                        frame_last,
  output logic                        frame_damaged,

  input  logic                        fold_start,
  input  logic                        fold_enable,
  input  logic                        fold_flagged,
  input  logic [GEN_W-1:0]            fold_generation,
  input  logic                        amp_valid,
  input  logic                        amp_last,
  input  logic [AMP_W-1:0]            amp_value,
  output logic                        amp_room,

  input  logic                        peak_send,
  output logic                        peak_sending,
  output logic                        peak_start_hold,
  output logic [31:0]                 peak_counts,
  output logic                        readout_valid,
  input  logic                        readout_ready,
  output logic [17:0]                 readout_data,
  output logic                        readout_last,
  input  logic                        readout_done,

  input  logic                        snap_control_write,
  input  logic [31:0]                 snap_control_data,
  output logic [31:0]                 snap_status,
  output logic                        snapshot_request,
  input  logic                        copy_start,
  input  logic [4:0]                  copy_firing,
  input  logic [11:0]                 copy_length,
  input  logic                        copy_abort,
  output logic                        copy_done,
  input  logic                        snap_record_done,
  input  record_tag_t                 snap_record_tag,
  input  logic                        snap_frame_closed,
  input  logic [FRAME_W-1:0]          snap_frame_number,
  input  logic [GEN_W-1:0]            snap_frame_generation,
  input  frame_flags_t                snap_frame_flags,
  input  logic                        snap_frame_lost,
  input  logic [FRAME_W-1:0]          snap_lost_number,
  output logic                        record_read,
  output logic [10:0]                 record_index,
  output logic [3:0]                  record_group,
  input  logic [2:0][31:0]            record_words,

  input  logic                        host_reset_request,
  input  logic                        scan_start,
  output logic                        sram_in_reset,
  output logic                        sram_reset_seen,
  output logic                        peak_valid,
  output logic                        protocol_error,

  // sram
  input  logic                        clk_sram,
  input  logic                        rst_sram_pll,
  output logic                        sram_domain_reset,

  output logic [2:0]                  sram_clk,
  output logic [2:0][SRAM_ADDR_W-1:0] sram_addr,
  inout  wire  [2:0][SRAM_DATA_W-1:0] sram_dq,
  output logic [2:0]                  sram_cen,
  output logic [2:0]                  sram_wen,
  output logic [2:0]                  sram_adv,
  output logic [2:0][3:0]             sram_bwn
);

  localparam int ROW_ADDR_W = 9;

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------
  logic       hold;
  logic       rst_sram;
  logic       link_rst_sram;
  logic [5:0] link_rst_copies;
  logic       link_rst_img;
  logic [2:0] writes_idle;

  sram_reset_control u_reset (
    .clk_img            (clk_img),
    .rst_img            (rst_img),
    .clk_sram           (clk_sram),
    .rst_sram_pll       (rst_sram_pll),
    .host_reset_request (host_reset_request),
    .scan_start         (scan_start),
    .writes_idle        (writes_idle),
    .hold               (hold),
    .rst_sram           (rst_sram),
    .link_rst_sram      (link_rst_sram),
    .link_rst_copies    (link_rst_copies),
    .link_rst_img       (link_rst_img),
    .sram_in_reset      (sram_in_reset),
    .sram_reset_seen    (sram_reset_seen),
    .peak_valid         (peak_valid)
  );

  assign sram_domain_reset = rst_sram;

  // -------------------------------------------------------------------------
  // Pixels into per-bank rows
  // -------------------------------------------------------------------------
  logic [2:0]                 row_write_valid;
  logic [2:0][71:0]           row_write_data;
  logic [2:0]                 row_write_ready;
  logic [2:0][ROW_ADDR_W:0]   row_free;
  logic [2:0]                 row_read_valid;
  logic [2:0][71:0]           row_read_data;
  logic [2:0]                 row_read_ready;
  logic                       bank_drained;
  logic                       input_error;

  sram_pixel_input #(
    .ISSUE_LATENCY (ISSUE_LATENCY),
    .ROW_ADDR_W    (ROW_ADDR_W)
  ) u_input (
    .clk               (clk_img),
    .rst               (rst_img),
    .rst_settings      (rst_power_up),
    .link_rst          (link_rst_img),
    .das_valid         (das_valid),
    .das_column        (das_column),
    .das_row           (das_row),
    .das_sum           (das_sum),
    .issue_enable      (issue_enable),
    .pass_open         (pass_open),
    .pass_region       (pass_region),
    .pass_first        (pass_first),
    .pass_generation   (pass_generation),
    .pass_close        (pass_close),
    .pass_drained      (pass_drained),
    .bank_drained      (bank_drained),
    .commit_control    (commit_control),
    .commit_word       (commit_word),
    .active_generation (active_generation),
    .row_valid         (row_write_valid),
    .row_data          (row_write_data),
    .row_ready         (row_write_ready),
    .row_free          (row_free),
    .input_error       (input_error)
  );

  // Each row FIFO lies at its bank and takes the link reset copy of that
  // bank's port.
  for (genvar b = 0; b < 3; b++) begin : g_row_fifo
    sram_row_fifo u_fifo (
      .wr_clk   (clk_img),
      .wr_rst   (link_rst_img),
      .wr_valid (row_write_valid[b]),
      .wr_ready (row_write_ready[b]),
      .wr_data  (row_write_data[b]),
      .wr_free  (row_free[b]),
      .rd_clk   (clk_sram),
      .rd_rst   (link_rst_copies[2 + b]),
      .rd_valid (row_read_valid[b]),
      .rd_ready (row_read_ready[b]),
      .rd_data  (row_read_data[b])
    );
  end

  // -------------------------------------------------------------------------
  // Frame reads
  // -------------------------------------------------------------------------
  logic             request_send;
  logic [15:0]      request_word;
  logic             request_busy;
  logic             request_valid;
  logic [15:0]      request_at_sram;
  logic             merged_valid;
  logic             merged_ready;
  logic [35:0]      merged_data;
  logic             sum_valid;
  logic             sum_ready;
  logic [35:0]      sum_data;
  logic             output_error;
  logic [4:0]       unused_sums_free;
  logic             reader_error;
  logic             frame_start;
  logic             frame_region;
  logic [14:0]      frame_pixels;
  logic [2:0]       frame_credit;
  logic [2:0]       frame_data_valid;
  logic [2:0][35:0] frame_data;

  sram_frame_output u_output (
    .clk                (clk_img),
    .rst                (rst_img),
    .link_rst           (link_rst_img),
    .frame_read_start   (frame_read_start),
    .frame_read_region  (frame_read_region),
    .frame_read_columns (frame_read_columns),
    .frame_read_rows    (frame_read_rows),
    .request_send       (request_send),
    .request_word       (request_word),
    .request_busy       (request_busy),
    .sum_valid          (sum_valid),
    .sum_ready          (sum_ready),
    .sum_data           (sum_data),
    .frame_valid        (frame_valid),
    .frame_ready        (frame_ready),
    .frame_sum          (frame_sum),
    .frame_column       (frame_column),
    .frame_row          (frame_row),
    .frame_last         (frame_last),
    .frame_damaged      (frame_damaged),
    .output_error       (output_error)
  );

  word_handshake #(
    .WIDTH (16)
  ) u_request (
    .src_clk   (clk_img),
    .src_rst   (link_rst_img),
    .src_send  (request_send),
    .src_word  (request_word),
    .src_busy  (request_busy),
    .dst_clk   (clk_sram),
    .dst_rst   (link_rst_sram),
    .dst_valid (request_valid),
    .dst_word  (request_at_sram)
  );

  sram_frame_reader u_reader (
    .clk          (clk_sram),
    .rst          (link_rst_sram),
    .start        (request_valid),
    .start_region (request_at_sram[15]),
    .start_pixels (request_at_sram[14:0]),
    .frame_start  (frame_start),
    .frame_region (frame_region),
    .frame_pixels (frame_pixels),
    .frame_credit (frame_credit),
    .data_valid   (frame_data_valid),
    .data         (frame_data),
    .out_valid    (merged_valid),
    .out_ready    (merged_ready),
    .out_data     (merged_data),
    .reader_error (reader_error)
  );

  sram_sum_fifo #(
    .WIDTH      (36),
    .ADDR_WIDTH (4)
  ) u_sums (
    .wr_clk   (clk_sram),
    .wr_rst   (link_rst_sram),
    .wr_valid (merged_valid),
    .wr_ready (merged_ready),
    .wr_data  (merged_data),
    .wr_free  (unused_sums_free),
    .rd_clk   (clk_img),
    .rd_rst   (link_rst_img),
    .rd_valid (sum_valid),
    .rd_ready (sum_ready),
    .rd_data  (sum_data)
  );

  // -------------------------------------------------------------------------
  // Peak hold
  // -------------------------------------------------------------------------
  logic             peak_error;
  logic             peak_reader_error;
  logic [2:0]       bank_peak_valid;
  logic [2:0]       bank_peak_ready;
  logic [2:0]       bank_peak_last;
  logic [2:0][12:0] bank_peak_word;
  logic [2:0][15:0] bank_peak_amplitude;
  logic [2:0][1:0]  snap_read;
  logic [2:0][1:0]  snap_write;
  logic [2:0]       snap_ready;
  logic [2:0][20:0] snap_address;
  logic [2:0][35:0] snap_write_data;
  logic [2:0]       snap_data_valid;
  logic [2:0][35:0] snap_data;
  logic [2:0]       readout_enable;
  logic [2:0]       owner_error;
  logic [2:0][35:0] port_read_data;
  logic [2:0]       peak_port_idle;
  logic [2:0]       copy_port_idle;
  logic [2:0]       peak_port_valid;
  logic [2:0]       peak_port_ready;
  logic [2:0]       peak_port_write;
  logic [2:0][20:0] peak_port_address;
  logic [2:0][35:0] peak_port_data;
  logic [2:0]       peak_port_returns;
  logic [2:0]       peak_readout_enable;
  logic             peak_out_valid;
  logic             peak_out_ready;
  logic [17:0]      peak_out_data;
  logic             peak_out_last;

  sram_peak u_peak (
    .clk_img             (clk_img),
    .rst_img             (rst_img),
    .rst_counts          (rst_power_up),
    .link_rst_img        (link_rst_img),
    .fold_start          (fold_start),
    .fold_enable         (fold_enable),
    .fold_flagged        (fold_flagged),
    .fold_generation     (fold_generation),
    .frame_read_start    (frame_read_start),
    .frame_read_columns  (frame_read_columns),
    .frame_read_rows     (frame_read_rows),
    .amp_valid           (amp_valid),
    .amp_last            (amp_last),
    .amp_value           (amp_value),
    .amp_room            (amp_room),
    .scan_start          (scan_start),
    .send_request        (peak_send),
    .peak_valid          (peak_valid),
    .sending             (peak_sending),
    .start_hold          (peak_start_hold),
    .peak_counts         (peak_counts),
    .readout_valid       (peak_out_valid),
    .readout_ready       (peak_out_ready),
    .readout_data        (peak_out_data),
    .readout_last        (peak_out_last),
    .peak_error          (peak_error),
    .clk_sram            (clk_sram),
    .link_rst_sram       (link_rst_copies[0]),
    .bank_peak_valid     (bank_peak_valid),
    .bank_peak_ready     (bank_peak_ready),
    .bank_peak_last      (bank_peak_last),
    .bank_peak_word      (bank_peak_word),
    .bank_peak_amplitude (bank_peak_amplitude),
    .port_valid          (peak_port_valid),
    .port_ready          (peak_port_ready),
    .port_write          (peak_port_write),
    .port_address        (peak_port_address),
    .port_write_data     (peak_port_data),
    .port_data_valid     (peak_port_returns),
    .port_data           (port_read_data),
    .port_idle           (peak_port_idle),
    .readout_enable      (peak_readout_enable),
    .reader_error        (peak_reader_error)
  );

  // -------------------------------------------------------------------------
  // Snapshot
  // -------------------------------------------------------------------------
  logic             snap_reader_error;
  logic [2:0]       copy_port_valid;
  logic [2:0]       copy_port_ready;
  logic [2:0]       copy_port_write;
  logic [2:0][20:0] copy_port_address;
  logic [2:0][35:0] copy_port_data;
  logic [2:0]       copy_port_returns;
  logic [2:0]       snap_readout_enable;
  logic             snap_out_valid;
  logic             snap_out_ready;
  logic [17:0]      snap_out_data;
  logic             snap_out_last;

  sram_snapshot u_snapshot (
    .clk_img          (clk_img),
    .rst_img          (rst_img),
    .rst_state        (rst_power_up),
    .link_rst_img     (link_rst_img),
    .control_write    (snap_control_write),
    .control_data     (snap_control_data),
    .status           (snap_status),
    .snapshot_request (snapshot_request),
    .copy_start       (copy_start),
    .copy_firing      (copy_firing),
    .copy_length      (copy_length),
    .copy_abort       (copy_abort),
    .copy_done        (copy_done),
    .record_done      (snap_record_done),
    .record_tag       (snap_record_tag),
    .frame_closed     (snap_frame_closed),
    .frame_number     (snap_frame_number),
    .frame_generation (snap_frame_generation),
    .frame_flags      (snap_frame_flags),
    .frame_lost       (snap_frame_lost),
    .lost_number      (snap_lost_number),
    .record_read      (record_read),
    .record_index     (record_index),
    .record_group     (record_group),
    .record_words     (record_words),
    .readout_valid    (snap_out_valid),
    .readout_ready    (snap_out_ready),
    .readout_data     (snap_out_data),
    .readout_last     (snap_out_last),
    .clk_sram         (clk_sram),
    .link_rst_sram    (link_rst_copies[1]),
    .port_valid       (copy_port_valid),
    .port_ready       (copy_port_ready),
    .port_write       (copy_port_write),
    .port_address     (copy_port_address),
    .port_write_data  (copy_port_data),
    .port_data_valid  (copy_port_returns),
    .port_data        (port_read_data),
    .port_idle        (copy_port_idle),
    .readout_enable   (snap_readout_enable),
    .reader_error     (snap_reader_error)
  );

  // -------------------------------------------------------------------------
  // Readout packets, one whole packet at a time
  // -------------------------------------------------------------------------
  // A readout packet starts into the stream only while fewer than two are
  // on their way to the link, so the engines are paced by the link, and a
  // frame's image packets or a release find at most one of them queued
  // behind the one on the wire.
  logic       packet_open;
  logic       packet_peak;
  logic       pick_peak;
  logic [1:0] packets_out;
  logic       packet_allowed;

  assign packet_allowed = packet_open || (packets_out != 2'd2);
  assign pick_peak      = packet_open ? packet_peak : peak_out_valid;
  assign readout_valid  = packet_allowed && (pick_peak ? peak_out_valid : snap_out_valid);
  assign readout_data   = pick_peak ? peak_out_data : snap_out_data;
  assign readout_last   = pick_peak ? peak_out_last : snap_out_last;
  assign peak_out_ready = packet_allowed && pick_peak && readout_ready;
  assign snap_out_ready = packet_allowed && !pick_peak && readout_ready;

  always_ff @(posedge clk_img) begin
    if (rst_img) begin
      packet_open <= 1'b0;
      packet_peak <= 1'b0;
    end else if (readout_valid && readout_ready) begin
      packet_open <= !readout_last;
      packet_peak <= pick_peak;
    end
  end

  // A packet counts from its first word, so a transmitter reset that loses
  // the rest of it, and holds readout_done high meanwhile, also clears it.
  always_ff @(posedge clk_img) begin
    logic started;
    logic done;
    started = readout_valid && readout_ready && !packet_open;
    done    = readout_done && packets_out != '0;
    if (rst_img)              packets_out <= '0;
    else if (started && !done) packets_out <= packets_out + 1'b1;
    else if (done && !started) packets_out <= packets_out - 1'b1;
  end

  // -------------------------------------------------------------------------
  // Snapshot ports of the banks
  // -------------------------------------------------------------------------

  for (genvar b = 0; b < 3; b++) begin : g_port
    sram_snapshot_port u_port (
      .clk             (clk_sram),
      .rst             (link_rst_copies[2 + b]),
      .peak_valid      (peak_port_valid[b]),
      .peak_ready      (peak_port_ready[b]),
      .peak_write      (peak_port_write[b]),
      .peak_address    (peak_port_address[b]),
      .peak_write_data (peak_port_data[b]),
      .peak_data_valid (peak_port_returns[b]),
      .peak_readout    (peak_readout_enable[b]),
      .snap_valid      (copy_port_valid[b]),
      .snap_ready      (copy_port_ready[b]),
      .snap_write      (copy_port_write[b]),
      .snap_address    (copy_port_address[b]),
      .snap_write_data (copy_port_data[b]),
      .snap_data_valid (copy_port_returns[b]),
      .snap_readout    (snap_readout_enable[b]),
      .read_data       (port_read_data[b]),
      .peak_idle       (peak_port_idle[b]),
      .snap_idle       (copy_port_idle[b]),
      .bank_read       (snap_read[b]),
      .bank_write      (snap_write[b]),
      .bank_ready      (snap_ready[b]),
      .bank_address    (snap_address[b]),
      .bank_write_data (snap_write_data[b]),
      .bank_data_valid (snap_data_valid[b]),
      .bank_data       (snap_data[b]),
      .bank_readout    (readout_enable[b]),
      .owner_error     (owner_error[b])
    );
  end

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------
  logic [2:0]       pass_done;
  logic [2:0]       bank_error;

  for (genvar b = 0; b < 3; b++) begin : g_bank
    sram_bank #(
      .BANK             (b),
      .CLOCK_DELAY_TAPS (CLOCK_DELAY_TAPS),
      .READ_DELAY_TAPS  (READ_DELAY_TAPS)
    ) u_bank (
      .clk              (clk_sram),
      .rst              (rst_sram),
      .stream_rst       (link_rst_sram),
      .row_valid        (row_read_valid[b]),
      .row_ready        (row_read_ready[b]),
      .row_data         (row_read_data[b]),
      .peak_valid       (bank_peak_valid[b]),
      .peak_ready       (bank_peak_ready[b]),
      .peak_last        (bank_peak_last[b]),
      .peak_word        (bank_peak_word[b]),
      .peak_amplitude   (bank_peak_amplitude[b]),
      .frame_start      (frame_start),
      .frame_region     (frame_region),
      .frame_pixels     (frame_pixels),
      .frame_credit     (frame_credit[b]),
      .frame_data_valid (frame_data_valid[b]),
      .frame_data       (frame_data[b]),
      .snap_read        (snap_read[b]),
      .snap_write       (snap_write[b]),
      .snap_ready       (snap_ready[b]),
      .snap_address     (snap_address[b]),
      .snap_write_data  (snap_write_data[b]),
      .snap_data_valid  (snap_data_valid[b]),
      .snap_data        (snap_data[b]),
      .readout_enable   (readout_enable[b]),
      .hold             (hold),
      .pass_done        (pass_done[b]),
      .writes_idle      (writes_idle[b]),
      .protocol_error   (bank_error[b]),
      .sram_clk         (sram_clk[b]),
      .sram_addr        (sram_addr[b]),
      .sram_dq          (sram_dq[b]),
      .sram_cen         (sram_cen[b]),
      .sram_wen         (sram_wen[b]),
      .sram_adv         (sram_adv[b]),
      .sram_bwn         (sram_bwn[b])
    );
  end

  // -------------------------------------------------------------------------
  // Pass drained, all three banks
  // -------------------------------------------------------------------------
  logic [2:0] done_seen;
  logic       all_done;

  always_ff @(posedge clk_sram) begin
    if (link_rst_copies[5]) begin
      done_seen <= '0;
      all_done  <= 1'b0;
    end else begin
      all_done <= &(done_seen | pass_done);
      if (&(done_seen | pass_done)) done_seen <= '0;
      else                          done_seen <= done_seen | pass_done;
    end
  end

  sram_cdc_pulse u_drained (
    .src_clk   (clk_sram),
    .src_rst   (link_rst_sram),
    .src_pulse (all_done),
    .dst_clk   (clk_img),
    .dst_rst   (link_rst_img),
    .dst_pulse (bank_drained)
  );

  // -------------------------------------------------------------------------
  // Protocol errors
  // -------------------------------------------------------------------------
  logic sram_error;
  logic sram_error_at_img;

  always_ff @(posedge clk_sram) begin
    if (rst_sram) sram_error <= 1'b0;
    else          sram_error <= sram_error || (|bank_error) || reader_error || peak_reader_error ||
                                snap_reader_error || (|owner_error);
  end

  sync_bit u_error (
    .clk (clk_img), .rst (rst_img), .d (sram_error), .q (sram_error_at_img));

  assign protocol_error = input_error || output_error || sram_error_at_img || peak_error;

endmodule
