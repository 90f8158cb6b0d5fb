// ============================================================================
// pusch_top.sv : Sanukite-PUSCH top level with eight carrier partitions
// ============================================================================

module pusch_top
  import pusch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  input  logic                  re0_valid,
  input  logic [127:0]          re0_data,
  input  logic                  re0_sym,
  input  logic                  re0_slot,
  input  logic                  re1_valid,
  input  logic [127:0]          re1_data,
  input  logic                  re1_sym,
  input  logic                  re1_slot,
  input  logic                  re2_valid,
  input  logic [127:0]          re2_data,
  input  logic                  re2_sym,
  input  logic                  re2_slot,
  input  logic                  re3_valid,
  input  logic [127:0]          re3_data,
  input  logic                  re3_sym,
  input  logic                  re3_slot,
  input  logic                  re4_valid,
  input  logic [127:0]          re4_data,
  input  logic                  re4_sym,
  input  logic                  re4_slot,
  input  logic                  re5_valid,
  input  logic [127:0]          re5_data,
  input  logic                  re5_sym,
  input  logic                  re5_slot,
  input  logic                  re6_valid,
  input  logic [127:0]          re6_data,
  input  logic                  re6_sym,
  input  logic                  re6_slot,
  input  logic                  re7_valid,
  input  logic [127:0]          re7_data,
  input  logic                  re7_sym,
  input  logic                  re7_slot,

  output logic [63:0]           llr_tdata,
  output logic                  llr_tvalid,
  input  logic                  llr_tready,
  output logic                  llr_tlast,
  output logic [2:0]            llr_tid,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  // Byte lane bits of the address are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic                main_rst_n;
  logic [CARRIERS-1:0] carrier_rst_n;
  logic                pclk_rst_n;
  logic                clk_apb_rst_n;
  logic                pclk_main_rst_n;

  reset_sync u_main_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (main_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (pclk_rst_n)
  );

  reset_sync u_apb_clk_reset (
    .clk       (clk),
    .rst_n_in  (presetn),
    .rst_n_out (clk_apb_rst_n)
  );

  reset_sync u_main_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .rst_n_out (pclk_main_rst_n)
  );

  // One register per partition, placed at its clock pin
  always_ff @(posedge clk) begin
    carrier_rst_n <= {CARRIERS{main_rst_n}};
  end

  // ==========================================================================
  // RE streams
  // ==========================================================================
  logic [CARRIERS-1:0]        stream_valid;
  logic [CARRIERS-1:0][127:0] stream_data;
  logic [CARRIERS-1:0]        stream_sym;
  logic [CARRIERS-1:0]        stream_slot;

  assign stream_valid = {re7_valid, re6_valid, re5_valid, re4_valid,
                         re3_valid, re2_valid, re1_valid, re0_valid};
  assign stream_data  = {re7_data, re6_data, re5_data, re4_data,
                         re3_data, re2_data, re1_data, re0_data};
  assign stream_sym   = {re7_sym, re6_sym, re5_sym, re4_sym,
                         re3_sym, re2_sym, re1_sym, re0_sym};
  assign stream_slot  = {re7_slot, re6_slot, re5_slot, re4_slot,
                         re3_slot, re2_slot, re1_slot, re0_slot};

  // ==========================================================================
  // Grant tables
  // ==========================================================================
  logic                       grant_write_valid;
  logic [2:0]                 grant_write_carrier;
  logic                       grant_write_alc;
  logic [24:0]                grant_write_data;
  logic [CARRIERS-1:0]        commit_set;
  logic [CARRIERS-1:0]        slot_marker;
  logic [CARRIERS-1:0]        pending;
  logic [CARRIERS-1:0]        active_left;
  logic [CARRIERS-1:0][31:0]  shadow_prb_word;
  logic [CARRIERS-1:0][31:0]  shadow_alc_word;
  logic [CARRIERS-1:0][31:0]  active_prb_word;
  logic [CARRIERS-1:0][31:0]  active_alc_word;
  logic [CARRIERS-1:0][8:0]   active_prb1;
  logic [CARRIERS-1:0][8:0]   active_prb2;
  logic [CARRIERS-1:0][2:0]   active_nprb;
  logic [CARRIERS-1:0][3:0]   active_first_sym;
  logic [CARRIERS-1:0][3:0]   active_nsym;
  logic [CARRIERS-1:0]        active_hop;
  logic [CARRIERS-1:0]        swap_ready;
  logic [CARRIERS-1:0][8:0]   next_prb1;
  logic [CARRIERS-1:0][8:0]   next_prb2;
  logic [CARRIERS-1:0][2:0]   next_nprb;
  logic [CARRIERS-1:0][3:0]   next_first_sym;
  logic [CARRIERS-1:0][3:0]   next_nsym;
  logic [CARRIERS-1:0][4:0]   next_reps;
  logic [CARRIERS-1:0]        next_hop;

  grant_table u_grant_table (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .write_valid      (grant_write_valid),
    .write_carrier    (grant_write_carrier),
    .write_alc        (grant_write_alc),
    .write_data       (grant_write_data),
    .commit_set       (commit_set),
    .slot_marker      (slot_marker),
    .pending          (pending),
    .active_left      (active_left),
    .shadow_prb_word  (shadow_prb_word),
    .shadow_alc_word  (shadow_alc_word),
    .active_prb_word  (active_prb_word),
    .active_alc_word  (active_alc_word),
    .active_prb1      (active_prb1),
    .active_prb2      (active_prb2),
    .active_nprb      (active_nprb),
    .active_first_sym (active_first_sym),
    .active_nsym      (active_nsym),
    .active_hop       (active_hop),
    .swap_ready       (swap_ready),
    .next_prb1        (next_prb1),
    .next_prb2        (next_prb2),
    .next_nprb        (next_nprb),
    .next_first_sym   (next_first_sym),
    .next_nsym        (next_nsym),
    .next_reps        (next_reps),
    .next_hop         (next_hop)
  );

  // ==========================================================================
  // APB bridge and register fabric
  // ==========================================================================
  logic                       req_valid;
  logic                       req_write;
  logic [15:2]                req_addr;
  logic [31:0]                req_wdata;
  logic                       resp_valid;
  logic                       resp_error;
  logic [31:0]                resp_rdata;
  logic [CARRIERS-1:0]        overrun;
  logic                       cfg_valid;
  logic                       cfg_write;
  logic [CARRIERS-1:0]        cfg_sel;
  logic [8:0]                 cfg_addr;
  logic [15:0]                cfg_wdata;
  logic [CARRIERS-1:0]        cfg_rvalid;
  logic [CARRIERS-1:0][15:0]  cfg_rdata;

  apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .pclk_rst_n      (pclk_rst_n),
    .pclk_main_rst_n (pclk_main_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr[15:2]),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .clk_apb_rst_n   (clk_apb_rst_n),
    .clk_rst_n       (main_rst_n),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .resp_valid      (resp_valid),
    .resp_error      (resp_error),
    .resp_rdata      (resp_rdata)
  );

  cfg_fabric u_cfg_fabric (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .req_valid           (req_valid),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .resp_valid          (resp_valid),
    .resp_error          (resp_error),
    .resp_rdata          (resp_rdata),
    .grant_write_valid   (grant_write_valid),
    .grant_write_carrier (grant_write_carrier),
    .grant_write_alc     (grant_write_alc),
    .grant_write_data    (grant_write_data),
    .commit_set          (commit_set),
    .pending             (pending),
    .active_left         (active_left),
    .shadow_prb_word     (shadow_prb_word),
    .shadow_alc_word     (shadow_alc_word),
    .active_prb_word     (active_prb_word),
    .active_alc_word     (active_alc_word),
    .overrun_set         (overrun),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_sel             (cfg_sel),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rdata           (cfg_rdata)
  );

  // ==========================================================================
  // LLR merge
  // ==========================================================================
  logic [CARRIERS-1:0]        llr_valid;
  logic [CARRIERS-1:0][15:0]  llr_data;
  logic [CARRIERS-1:0]        llr_last;
  logic [CARRIERS-1:0]        llr_ready;

  llr_merge u_llr_merge (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .link_valid (llr_valid),
    .link_data  (llr_data),
    .link_last  (llr_last),
    .link_ready (llr_ready),
    .llr_tvalid (llr_tvalid),
    .llr_tdata  (llr_tdata),
    .llr_tlast  (llr_tlast),
    .llr_tid    (llr_tid),
    .llr_tready (llr_tready)
  );

  // ==========================================================================
  // Carriers
  // ==========================================================================
  for (genvar k = 0; k < CARRIERS; k++) begin : g_carrier
    logic              link_valid;
    logic [LINK_W-1:0] link_data;
    logic              link_first;
    logic              link_sym;
    logic              link_slot;
    logic              link_swap;
    logic [CHAINS-1:0] chain_in;
    logic [CHAINS-1:0] chain_out;

    re_extractor u_extractor (
      .clk              (clk),
      .rst_n            (main_rst_n),
      .pin_valid        (stream_valid[k]),
      .pin_data         (stream_data[k]),
      .pin_sym          (stream_sym[k]),
      .pin_slot         (stream_slot[k]),
      .active_prb1      (active_prb1[k]),
      .active_prb2      (active_prb2[k]),
      .active_nprb      (active_nprb[k]),
      .active_first_sym (active_first_sym[k]),
      .active_nsym      (active_nsym[k]),
      .active_hop       (active_hop[k]),
      .swap_ready       (swap_ready[k]),
      .next_prb1        (next_prb1[k]),
      .next_prb2        (next_prb2[k]),
      .next_nprb        (next_nprb[k]),
      .next_first_sym   (next_first_sym[k]),
      .next_nsym        (next_nsym[k]),
      .next_reps        (next_reps[k]),
      .next_hop         (next_hop[k]),
      .slot_marker      (slot_marker[k]),
      .overrun          (overrun[k]),
      .link_valid       (link_valid),
      .link_data        (link_data),
      .link_first       (link_first),
      .link_sym         (link_sym),
      .link_slot        (link_slot),
      .link_swap        (link_swap)
    );

    // Partition chains in series behind the top's scan_in
    assign chain_in    = {chain_out[CHAINS-2:0], scan_in[k]};
    assign scan_out[k] = chain_out[CHAINS-1];

    pusch_carrier u_carrier (
      .clk        (clk),
      .rst_n      (carrier_rst_n[k]),
      .re_valid   (link_valid),
      .re_data    (link_data),
      .re_first   (link_first),
      .re_sym     (link_sym),
      .re_slot    (link_slot),
      .re_swap    (link_swap),
      .cfg_valid  (cfg_valid),
      .cfg_write  (cfg_write),
      .cfg_sel    (cfg_sel[k]),
      .cfg_addr   (cfg_addr),
      .cfg_wdata  (cfg_wdata),
      .cfg_rvalid (cfg_rvalid[k]),
      .cfg_rdata  (cfg_rdata[k]),
      .llr_valid  (llr_valid[k]),
      .llr_ready  (llr_ready[k]),
      .llr_data   (llr_data[k]),
      .llr_last   (llr_last[k]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (chain_in),
      .scan_out   (chain_out)
    );
  end

endmodule
