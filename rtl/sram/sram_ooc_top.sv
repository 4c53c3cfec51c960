// ===========================================================================
// sram_ooc_top.sv
// Out-of-context timing harness for sram_subsystem
// ===========================================================================

// The img-side ports are driven from a register-fed pseudo-random word and
// their outputs fold into one registered pin, so every path of the unit is
// kept and timed while only the SRAM pins need package balls.
module sram_ooc_top
  import wfd_pkg::*;
(
  input  logic                        clk_img,
  input  logic                        clk_sram,
  input  logic                        reset_pin,
  output logic                        signature,

  output logic [2:0]                  sram_clk,
  output logic [2:0][SRAM_ADDR_W-1:0] sram_addr,
  inout  wire  [2:0][SRAM_DATA_W-1:0] sram_dq,
  output logic [2:0]                  sram_cen,
  output logic [2:0]                  sram_wen,
  output logic [2:0]                  sram_adv,
  output logic [2:0][3:0]             sram_bwn
);

  logic rst_img;
  logic rst_sram_pll;

  reset_sync u_rst_img  (.clk(clk_img),  .arst(reset_pin), .rst(rst_img), .rst_copy());
  reset_sync u_rst_sram (.clk(clk_sram), .arst(reset_pin), .rst(rst_sram_pll), .rst_copy());

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------
  logic [127:0] stimulus;

  always_ff @(posedge clk_img) begin
    if (rst_img) stimulus <= {4{32'h9E37_79B9}};
    else         stimulus <= {stimulus[126:0], stimulus[127] ^ stimulus[125] ^ stimulus[100] ^ stimulus[98]};
  end

  logic [1:0]             das_valid;
  logic [1:0][COL_W-1:0]  das_column;
  logic [1:0][ROW_W-1:0]  das_row;
  logic [1:0][PSUM_W-1:0] das_sum;
  commit_control_t        commit_control;
  commit_word_t           commit_word;

  assign das_valid  = stimulus[1:0];
  assign das_column = stimulus[15:2];
  assign das_row    = stimulus[31:16];
  assign das_sum    = stimulus[75:32];

  always_comb begin
    commit_control              = '0;
    commit_control.begin_strobe = stimulus[80] & stimulus[81] & stimulus[82];
    commit_control.apply_strobe = stimulus[83] & stimulus[84] & stimulus[85];
    commit_control.generation   = stimulus[93:86];
    commit_word                 = '0;
    commit_word.valid           = stimulus[94];
    commit_word.address         = stimulus[95] ? REG_ROWS : REG_COLUMNS;
    commit_word.data            = 32'(stimulus[103:96]);
  end

  // -------------------------------------------------------------------------
  // Unit
  // -------------------------------------------------------------------------
  logic [1:0]             issue_enable;
  logic                   pass_drained;
  logic [GEN_W-1:0]       active_generation;
  logic                   frame_valid;
  logic [ACC_W-1:0]       frame_sum;
  logic [COL_W-1:0]       frame_column;
  logic [ROW_W-1:0]       frame_row;
  logic                   frame_last;
  logic                   frame_damaged;
  logic                   sram_in_reset;
  logic                   sram_reset_seen;
  logic                   peak_valid;
  logic                   protocol_error;
  logic                   amp_room;
  logic                   peak_sending;
  logic                   peak_start_hold;
  logic [31:0]            peak_counts;
  logic                   readout_valid;
  logic [17:0]            readout_data;
  logic                   readout_last;
  logic [31:0]            snap_status;
  logic                   snapshot_request;
  logic                   copy_done;
  logic                   record_read;
  logic [10:0]            record_index;
  logic [3:0]             record_group;

  sram_subsystem u_unit (
    .clk_img            (clk_img),
    .rst_img            (rst_img),
    .rst_power_up       (rst_img),
    .das_valid          (das_valid),
    .das_column         (das_column),
    .das_row            (das_row),
    .das_sum            (das_sum),
    .issue_enable       (issue_enable),
    .pass_open          (stimulus[104] & stimulus[105] & stimulus[106]),
    .pass_region        (stimulus[107]),
    .pass_first         (stimulus[108]),
    .pass_generation    (stimulus[93:86]),
    .pass_close         (stimulus[109] & stimulus[110] & stimulus[111]),
    .pass_drained       (pass_drained),
    .commit_control     (commit_control),
    .commit_word        (commit_word),
    .active_generation  (active_generation),
    .frame_read_start   (stimulus[112] & stimulus[113] & stimulus[114]),
    .frame_read_region  (stimulus[115]),
    .frame_read_columns (stimulus[123:116]),
    .frame_read_rows    (stimulus[103:96]),
    .frame_valid        (frame_valid),
    .frame_ready        (stimulus[124]),
    .frame_sum          (frame_sum),
    .frame_column       (frame_column),
    .frame_row          (frame_row),
    .frame_last         (frame_last),
    .frame_damaged      (frame_damaged),
    .fold_start         (stimulus[77] & stimulus[78]),
    .fold_enable        (stimulus[79]),
    .fold_flagged       (stimulus[80]),
    .fold_generation    (stimulus[93:86]),
    .amp_valid          (stimulus[81]),
    .amp_last           (stimulus[82] & stimulus[83] & stimulus[84]),
    .amp_value          (stimulus[47:32]),
    .amp_room           (amp_room),
    .peak_send          (stimulus[85] & stimulus[86] & stimulus[87]),
    .peak_sending       (peak_sending),
    .peak_start_hold    (peak_start_hold),
    .peak_counts        (peak_counts),
    .readout_valid      (readout_valid),
    .readout_ready      (stimulus[88]),
    .readout_data       (readout_data),
    .readout_last       (readout_last),
    .readout_done       (stimulus[64] & stimulus[65]),
    .snap_control_write    (stimulus[89] & stimulus[90] & stimulus[91]),
    .snap_control_data     ({stimulus[31:16], 12'd0, stimulus[95:92]}),
    .snap_status           (snap_status),
    .snapshot_request      (snapshot_request),
    .copy_start            (stimulus[96] & stimulus[97] & stimulus[98]),
    .copy_firing           (stimulus[103:99]),
    .copy_length           (stimulus[115:104]),
    .copy_abort            (stimulus[116] & stimulus[117] & stimulus[118]),
    .copy_done             (copy_done),
    .snap_record_done      (stimulus[66] & stimulus[67] & stimulus[68]),
    .snap_record_tag       (record_tag_t'(stimulus[$bits(record_tag_t)-1:0])),
    .snap_frame_closed     (stimulus[119] & stimulus[120] & stimulus[121]),
    .snap_frame_number     (stimulus[63:32]),
    .snap_frame_generation (stimulus[93:86]),
    .snap_frame_flags      (stimulus[47:32]),
    .snap_frame_lost       (stimulus[122] & stimulus[123] & stimulus[1]),
    .snap_lost_number      (stimulus[63:32]),
    .record_read           (record_read),
    .record_index          (record_index),
    .record_group          (record_group),
    .record_words          (stimulus[95:0]),
    .host_reset_request (stimulus[125] & stimulus[126] & stimulus[127] & stimulus[0]),
    .scan_start         (stimulus[76]),
    .sram_in_reset      (sram_in_reset),
    .sram_reset_seen    (sram_reset_seen),
    .peak_valid         (peak_valid),
    .protocol_error     (protocol_error),
    .clk_sram           (clk_sram),
    .rst_sram_pll       (rst_sram_pll),
    .sram_domain_reset  (),
    .sram_clk           (sram_clk),
    .sram_addr          (sram_addr),
    .sram_dq            (sram_dq),
    .sram_cen           (sram_cen),
    .sram_wen           (sram_wen),
    .sram_adv           (sram_adv),
    .sram_bwn           (sram_bwn)
  );

  // -------------------------------------------------------------------------
  // Signature
  // -------------------------------------------------------------------------
  always_ff @(posedge clk_img) begin
    signature <= ^{issue_enable, pass_drained, active_generation, frame_valid, frame_sum,
                   frame_column, frame_row, frame_last, frame_damaged, sram_in_reset,
                   sram_reset_seen, peak_valid, protocol_error, amp_room, peak_sending,
                   peak_start_hold, peak_counts, readout_valid, readout_data, readout_last,
                   snap_status, snapshot_request, copy_done, record_read, record_index,
                   record_group};
  end

endmodule
