// ============================================================================
// hop_estimator.sv : channel estimate, tracker and scales of one hop
// ============================================================================

module hop_estimator
  import pusch_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Hop start
  input  logic            start,
  // The set also carries the fields of the combiner and the LLR unit.
  /* verilator lint_off UNUSEDSIGNAL */
  input  carrier_params_t start_params,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            start_hop,
  input  logic [6:0]      start_slot,
  input  logic            start_new_bundle,

  // RE-buffer read
  output logic            rb_req,
  output logic [9:0]      rb_addr,
  input  logic            rb_gnt,
  input  logic [127:0]    rb_rdata,

  // Bundle and scale stores, odd cycles
  input  logic            bs_own,
  input  logic            hop_free,
  output logic            bundle_ce,
  output logic            bundle_we,
  output logic [7:0]      bundle_addr,
  output logic [127:0]    bundle_wdata,
  input  logic [127:0]    bundle_rdata,
  output logic            scale_ce,
  output logic            scale_we,
  output logic [7:0]      scale_addr,
  output logic [31:0]     scale_wdata,

  // Status
  output logic            done,
  output logic [4:0]      hop_r,
  output logic            restart,
  output logic            settled,
  output logic [15:0]     slope,
  output logic [15:0]     phase
);

  // ==========================================================================
  // PRB count
  // ==========================================================================
  // Counts outside 1 to 6 are taken as the nearest legal count, so that a
  // bad grant gives wrong words but never hangs the hop.
  logic [2:0] prb_count;

  always_comb begin
    if (start_params.nprb == 3'd0) begin
      prb_count = 3'd1;
    end else if (start_params.nprb == 3'd7) begin
      prb_count = 3'd6;
    end else begin
      prb_count = start_params.nprb;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================
  logic               estimate_valid;
  logic [2:0]         estimate_index;
  logic signed [11:0] estimate_value;
  logic               estimate_ready;
  logic [33:0]        energy;
  logic               energy_sum;
  logic               energy_total;
  logic               scale_ready;
  logic               scale_idle;

  dmrs_estimator u_dmrs_estimator (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .first_symbol   (start_params.first_sym),
    .symbol_length  (start_params.nsym),
    .dmrs_mask      (start_params.dmrs_mask),
    .dmrs_id        (start_params.dmrs_id),
    .hopping        (start_params.hop),
    .prb1           (start_params.prb1),
    .prb2           (start_params.prb2),
    .hop            (start_hop),
    .slot           (start_slot),
    .prb_count      (prb_count),
    .rb_req         (rb_req),
    .rb_addr        (rb_addr),
    .rb_gnt         (rb_gnt),
    .rb_rdata       (rb_rdata),
    .estimate_valid (estimate_valid),
    .estimate_index (estimate_index),
    .estimate_value (estimate_value),
    .estimate_ready (estimate_ready)
  );

  phase_tracker u_phase_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .new_bundle     (start_new_bundle),
    .hop            (start_hop),
    .prb_count      (prb_count),
    .thr_phase      (start_params.thr_phase),
    .thr_settle     (start_params.thr_settle),
    .sigma2         (start_params.sigma2),
    .estimate_valid (estimate_valid),
    .estimate_index (estimate_index),
    .estimate_value (estimate_value),
    .estimate_ready (estimate_ready),
    .bs_own         (bs_own),
    .hop_free       (hop_free),
    .bundle_ce      (bundle_ce),
    .bundle_we      (bundle_we),
    .bundle_addr    (bundle_addr),
    .bundle_wdata   (bundle_wdata),
    .bundle_rdata   (bundle_rdata),
    .energy         (energy),
    .energy_sum     (energy_sum),
    .energy_total   (energy_total),
    .scale_ready    (scale_ready),
    .scale_idle     (scale_idle),
    .done           (done),
    .hop_r          (hop_r),
    .restart        (restart),
    .settled        (settled),
    .slope          (slope),
    .phase          (phase)
  );

  scale_unit u_scale_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .hop          (start_hop),
    .energy       (energy),
    .energy_sum   (energy_sum),
    .energy_total (energy_total),
    .ready        (scale_ready),
    .idle         (scale_idle),
    .bs_own       (bs_own),
    .hop_free     (hop_free),
    .scale_ce     (scale_ce),
    .scale_we     (scale_we),
    .scale_addr   (scale_addr),
    .scale_wdata  (scale_wdata)
  );

  // Checks armed by the first reset
  // The flag only gates assertions, so synthesis drops it. It starts at 0
  // so that no check runs on a random start state before reset has acted.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      a_store_cycle : assert (!(bundle_ce || scale_ce) || bs_own)
        else $error("hop_estimator: store access outside its cycle");
      a_interlock : assert (!((bundle_ce && bundle_we) || (scale_ce && scale_we)) || hop_free)
        else $error("hop_estimator: write before the combiner released the hop");
    end
  end

endmodule
