// ============================================================================
// pusch_carrier.sv : one carrier partition of Sanukite-PUSCH
// ============================================================================

module pusch_carrier
  import pusch_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // RE link
  input  logic              re_valid,
  input  logic [LINK_W-1:0] re_data,
  input  logic              re_first,
  input  logic              re_sym,
  input  logic              re_slot,
  input  logic              re_swap,

  // Register bus
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic              cfg_sel,
  input  logic [8:0]        cfg_addr,
  input  logic [15:0]       cfg_wdata,
  output logic              cfg_rvalid,
  output logic [15:0]       cfg_rdata,

  // LLR link
  output logic              llr_valid,
  input  logic              llr_ready,
  output logic [15:0]       llr_data,
  output logic              llr_last,

  // Test
  // test_mode has no load, because every reset is synchronous and the clock
  // gates take scan_en.
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------
  // The port reset is taken into one register first, so that its tree inside
  // the partition gets a whole cycle. The input registers of the RE link and
  // the register bus take the port reset itself, so that a transfer in the
  // first cycle after the reset is taken as the top expects.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The chains are stitched after placement and replace this feedthrough.
  assign scan_out = scan_in;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [2:0]      shadow_nprb;
  logic [3:0]      shadow_first_sym;
  logic [3:0]      shadow_nsym;
  logic [4:0]      shadow_reps;
  logic [6:0]      shadow_slot0;
  carrier_params_t active [2];
  logic            shadow_ok;
  logic            copy;
  logic            copy_set;
  logic [1:0]      set_busy;

  logic            est_settled;
  logic            est_restart;
  logic [15:0]     est_slope;
  logic [15:0]     est_phase;
  logic            readout_active;
  logic [15:0]     llr_dropped;
  logic            swap_refused;
  logic            set_refused;
  logic            bundle_dropped;
  logic            bundle_finished;
  logic            bundle_started;

  carrier_regs u_regs (
    .clk              (clk),
    .rst_n            (reset_n),
    .port_rst_n       (rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_sel          (cfg_sel),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .shadow_nprb      (shadow_nprb),
    .shadow_first_sym (shadow_first_sym),
    .shadow_nsym      (shadow_nsym),
    .shadow_reps      (shadow_reps),
    .shadow_slot0     (shadow_slot0),
    .active           (active),
    .shadow_ok        (shadow_ok),
    .copy             (copy),
    .copy_set         (copy_set),
    .settled          (est_settled),
    .set_busy         (set_busy),
    .readout_active   (readout_active),
    .llr_dropped      (llr_dropped),
    .slope            (est_slope),
    .phase            (est_phase),
    .swap_refused     (swap_refused),
    .set_refused      (set_refused),
    .bundle_dropped   (bundle_dropped),
    .bundle_finished  (bundle_finished),
    .bundle_started   (bundle_started),
    .restart          (est_restart)
  );

  // --------------------------------------------------------------------------
  // Ingest and RE buffer
  // --------------------------------------------------------------------------
  logic         head_valid;
  logic         head_slot;
  logic         head_swap;
  logic         slot_accept;
  logic [3:0]   slot_first_sym;
  logic [3:0]   slot_nsym;
  logic [2:0]   slot_nprb;
  logic         discard;
  logic         wr_en;
  logic [9:0]   wr_addr;
  logic [127:0] wr_data;
  logic         rd_en;
  logic [9:0]   rd_addr;
  logic [127:0] rd_data;

  re_ingest u_ingest (
    .clk            (clk),
    .rst_n          (reset_n),
    .port_rst_n     (rst_n),
    .re_valid       (re_valid),
    .re_data        (re_data),
    .re_first       (re_first),
    .re_sym         (re_sym),
    .re_slot        (re_slot),
    .re_swap        (re_swap),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_swap      (head_swap),
    .slot_accept    (slot_accept),
    .slot_first_sym (slot_first_sym),
    .slot_nsym      (slot_nsym),
    .slot_nprb      (slot_nprb),
    .discard        (discard),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data)
  );

  re_buffer u_re_buffer (
    .clk     (clk),
    .rst_n   (reset_n),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic            est_start;
  logic            est_clock_enable;
  carrier_params_t est_params;
  logic            est_hop;
  logic [6:0]      est_slot;
  logic            est_new_bundle;
  logic            est_rb_req;
  logic [9:0]      est_rb_addr;
  logic            est_rb_gnt;
  logic            bs_own;
  logic            est_bundle_ce;
  logic            est_bundle_we;
  logic [7:0]      est_bundle_addr;
  logic [127:0]    est_bundle_wdata;
  logic            est_scale_ce;
  logic            est_scale_we;
  logic [7:0]      est_scale_addr;
  logic [31:0]     est_scale_wdata;
  logic            hop_free;
  logic            est_done;
  logic [4:0]      est_hop_r;

  logic            bundle_ce;
  logic            bundle_we;
  logic [7:0]      bundle_addr;
  logic [127:0]    bundle_rdata;
  logic            scale_ce;
  logic            scale_we;
  logic [7:0]      scale_addr;
  logic [31:0]     scale_rdata;

  logic            re_ready;
  logic            issue;
  logic            issue_set;
  logic [4:0]      issue_r;
  logic            issue_first;
  logic            issue_last;
  logic [3:0]      issue_rep;
  logic            issue_last_rep;
  logic [127:0]    issue_bundle;
  logic [31:0]     issue_scale;
  logic            drop;
  logic            drop_set;
  logic            set_release;
  logic            set_release_idx;

  carrier_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (reset_n),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_swap        (head_swap),
    .slot_accept      (slot_accept),
    .slot_first_sym   (slot_first_sym),
    .slot_nsym        (slot_nsym),
    .slot_nprb        (slot_nprb),
    .discard          (discard),
    .wr_en            (wr_en),
    .wr_addr          (wr_addr),
    .shadow_nprb      (shadow_nprb),
    .shadow_first_sym (shadow_first_sym),
    .shadow_nsym      (shadow_nsym),
    .shadow_reps      (shadow_reps),
    .shadow_slot0     (shadow_slot0),
    .active           (active),
    .shadow_ok        (shadow_ok),
    .copy             (copy),
    .copy_set         (copy_set),
    .set_busy         (set_busy),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .est_start        (est_start),
    .est_clock_enable (est_clock_enable),
    .est_params       (est_params),
    .est_hop          (est_hop),
    .est_slot         (est_slot),
    .est_new_bundle   (est_new_bundle),
    .est_rb_req       (est_rb_req),
    .est_rb_addr      (est_rb_addr),
    .est_rb_gnt       (est_rb_gnt),
    .bs_own           (bs_own),
    .est_bundle_ce    (est_bundle_ce),
    .est_bundle_we    (est_bundle_we),
    .est_bundle_addr  (est_bundle_addr),
    .est_scale_ce     (est_scale_ce),
    .est_scale_we     (est_scale_we),
    .est_scale_addr   (est_scale_addr),
    .hop_free         (hop_free),
    .est_done         (est_done),
    .est_hop_r        (est_hop_r),
    .bundle_ce        (bundle_ce),
    .bundle_we        (bundle_we),
    .bundle_addr      (bundle_addr),
    .bundle_rdata     (bundle_rdata),
    .scale_ce         (scale_ce),
    .scale_we         (scale_we),
    .scale_addr       (scale_addr),
    .scale_rdata      (scale_rdata),
    .re_ready         (re_ready),
    .issue            (issue),
    .issue_set        (issue_set),
    .issue_r          (issue_r),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_rep        (issue_rep),
    .issue_last_rep   (issue_last_rep),
    .issue_bundle     (issue_bundle),
    .issue_scale      (issue_scale),
    .drop             (drop),
    .drop_set         (drop_set),
    .set_release      (set_release),
    .set_release_idx  (set_release_idx),
    .swap_refused     (swap_refused),
    .set_refused      (set_refused),
    .bundle_dropped   (bundle_dropped),
    .bundle_finished  (bundle_finished),
    .bundle_started   (bundle_started)
  );

  // --------------------------------------------------------------------------
  // Bundle and scale stores
  // --------------------------------------------------------------------------
  sram_256x128 u_bundle_store (
    .clk   (clk),
    .ce    (bundle_ce),
    .we    (bundle_we),
    .addr  (bundle_addr),
    .wdata (est_bundle_wdata),
    .rdata (bundle_rdata)
  );

  sram_256x32 u_scale_store (
    .clk   (clk),
    .ce    (scale_ce),
    .we    (scale_we),
    .addr  (scale_addr),
    .wdata (est_scale_wdata),
    .rdata (scale_rdata)
  );

  // --------------------------------------------------------------------------
  // Estimator chain
  // --------------------------------------------------------------------------
  logic est_clk;

  clock_gate u_estimator_gate (
    .clk         (clk),
    .enable      (est_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (est_clk)
  );

  hop_estimator u_estimator (
    .clk              (est_clk),
    .rst_n            (reset_n),
    .start            (est_start),
    .start_params     (est_params),
    .start_hop        (est_hop),
    .start_slot       (est_slot),
    .start_new_bundle (est_new_bundle),
    .rb_req           (est_rb_req),
    .rb_addr          (est_rb_addr),
    .rb_gnt           (est_rb_gnt),
    .rb_rdata         (rd_data),
    .bs_own           (bs_own),
    .bundle_ce        (est_bundle_ce),
    .bundle_we        (est_bundle_we),
    .bundle_addr      (est_bundle_addr),
    .bundle_wdata     (est_bundle_wdata),
    .bundle_rdata     (bundle_rdata),
    .scale_ce         (est_scale_ce),
    .scale_we         (est_scale_we),
    .scale_addr       (est_scale_addr),
    .scale_wdata      (est_scale_wdata),
    .hop_free         (hop_free),
    .done             (est_done),
    .hop_r            (est_hop_r),
    .restart          (est_restart),
    .settled          (est_settled),
    .slope            (est_slope),
    .phase            (est_phase)
  );

  // --------------------------------------------------------------------------
  // Combiner, LLR unit and readout
  // --------------------------------------------------------------------------
  llr_path u_llr_path (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .params          (active),
    .issue           (issue),
    .issue_set       (issue_set),
    .issue_r         (issue_r),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_rep       (issue_rep),
    .issue_last_rep  (issue_last_rep),
    .re_rdata        (rd_data),
    .bundle_rdata    (issue_bundle),
    .scale_rdata     (issue_scale),
    .re_ready        (re_ready),
    .drop            (drop),
    .drop_set        (drop_set),
    .copy            (copy),
    .copy_set        (copy_set),
    .set_release     (set_release),
    .set_release_idx (set_release_idx),
    .readout_active  (readout_active),
    .llr_dropped     (llr_dropped),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_data        (llr_data),
    .llr_last        (llr_last)
  );

endmodule
