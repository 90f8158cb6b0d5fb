// ============================================================================
// llr_path.sv : combiner, LLR unit and readout of one partition
// ============================================================================

module llr_path
  import pusch_pkg::carrier_params_t;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  carrier_params_t params [2],

  // Combiner issue
  input  logic            issue,
  input  logic            issue_set,
  input  logic [4:0]      issue_r,
  input  logic            issue_first,
  input  logic            issue_last,
  input  logic [3:0]      issue_rep,
  input  logic            issue_last_rep,
  input  logic [127:0]    re_rdata,
  input  logic [127:0]    bundle_rdata,
  input  logic [31:0]     scale_rdata,
  output logic            re_ready,

  // Bundle control
  input  logic            drop,
  input  logic            drop_set,
  input  logic            copy,
  input  logic            copy_set,
  output logic            set_release,
  output logic            set_release_idx,
  output logic            readout_active,
  output logic [15:0]     llr_dropped,

  // LLR link
  output logic            llr_valid,
  input  logic            llr_ready,
  output logic [15:0]     llr_data,
  output logic            llr_last
);

  // ==========================================================================
  // Combiner
  // ==========================================================================
  logic               x_valid;
  logic [2:0]         x_tag;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic [19:0]        x_thr_gain;
  logic [2:0]         issue_tag;

  assign issue_tag = {issue_first && issue_rep == 4'd0, issue_first, issue_set};

  mmse_combiner #(
    .TAG_W (3)
  ) u_combiner (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue        (issue),
    .issue_tag    (issue_tag),
    .issue_r      (issue_r),
    .issue_gain   (params[issue_set].llr_gain),
    .re_rdata     (re_rdata),
    .bundle_rdata (bundle_rdata),
    .scale_rdata  (scale_rdata),
    .x_valid      (x_valid),
    .x_tag        (x_tag),
    .x_i          (x_i),
    .x_q          (x_q),
    .x_thr_gain   (x_thr_gain)
  );

  // ==========================================================================
  // LLR unit
  // ==========================================================================
  logic        push;
  logic        push_set;
  logic        push_silent;
  logic        readout_busy;
  logic        readout_clearing;
  logic [1:0]  readout_queued;
  logic [9:0]  readout_passed;
  logic        readout_request;
  logic        readout_write;
  logic [8:0]  readout_word;
  logic        readout_grant;
  logic        readout_land;
  logic [63:0] readout_data;
  logic        readout_done;
  logic        readout_done_set;
  logic        readout_done_silent;

  llr_unit #(
    .X_EDGE (4 + pusch_pkg::BEATS)
  ) u_llr_unit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .params              (params),
    .issue               (issue),
    .issue_set           (issue_set),
    .issue_first         (issue_first),
    .issue_last          (issue_last),
    .issue_rep           (issue_rep[1:0]),
    .issue_last_rep      (issue_last_rep),
    .re_ready            (re_ready),
    .drop                (drop),
    .drop_set            (drop_set),
    .copy                (copy),
    .copy_set            (copy_set),
    .x_valid             (x_valid),
    .x_tag               (x_tag),
    .x_i                 (x_i),
    .x_q                 (x_q),
    .x_thr_gain          (x_thr_gain),
    .readout_push        (push),
    .readout_push_set    (push_set),
    .readout_push_silent (push_silent),
    .readout_busy        (readout_busy),
    .readout_clearing    (readout_clearing),
    .readout_queued      (readout_queued),
    .readout_passed      (readout_passed),
    .readout_request     (readout_request),
    .readout_write       (readout_write),
    .readout_word        (readout_word),
    .readout_grant       (readout_grant),
    .readout_land        (readout_land),
    .readout_data        (readout_data),
    .readout_done        (readout_done),
    .readout_done_set    (readout_done_set),
    .readout_done_silent (readout_done_silent),
    .llr_dropped         (llr_dropped)
  );

  // ==========================================================================
  // Readout
  // ==========================================================================
  llr_readout u_readout (
    .clk            (clk),
    .rst_n          (rst_n),
    .params         (params),
    .push           (push),
    .push_set       (push_set),
    .push_silent    (push_silent),
    .busy           (readout_busy),
    .clearing       (readout_clearing),
    .queued         (readout_queued),
    .passed         (readout_passed),
    .request        (readout_request),
    .request_write  (readout_write),
    .request_word   (readout_word),
    .grant          (readout_grant),
    .land           (readout_land),
    .land_data      (readout_data),
    .done           (readout_done),
    .done_set       (readout_done_set),
    .done_silent    (readout_done_silent),
    .readout_active (readout_active),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .llr_last       (llr_last)
  );

  assign set_release     = readout_done;
  assign set_release_idx = readout_done_set;

endmodule
