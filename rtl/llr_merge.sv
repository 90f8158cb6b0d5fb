// ============================================================================
// llr_merge.sv : round-robin merge of carrier LLRs onto AXI4-Stream
// ============================================================================

module llr_merge
  import pusch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // LLR links from the partitions
  input  logic [CARRIERS-1:0]        link_valid,
  input  logic [CARRIERS-1:0][15:0]  link_data,
  input  logic [CARRIERS-1:0]        link_last,
  output logic [CARRIERS-1:0]        link_ready,

  // AXI4-Stream to the decoder
  output logic                       llr_tvalid,
  output logic [63:0]                llr_tdata,
  output logic                       llr_tlast,
  output logic [2:0]                 llr_tid,
  input  logic                       llr_tready
);

  // --------------------------------------------------------------------------
  // Gearboxes
  // --------------------------------------------------------------------------
  logic [CARRIERS-1:0]       word_valid;
  logic [CARRIERS-1:0][63:0] word_data;
  logic [CARRIERS-1:0]       word_last;
  logic [CARRIERS-1:0]       word_pop;

  for (genvar k = 0; k < CARRIERS; k++) begin : g_gearbox
    llr_gearbox u_gearbox (
      .clk        (clk),
      .rst_n      (rst_n),
      .link_valid (link_valid[k]),
      .link_data  (link_data[k]),
      .link_last  (link_last[k]),
      .link_ready (link_ready[k]),
      .word_valid (word_valid[k]),
      .word_data  (word_data[k]),
      .word_last  (word_last[k]),
      .word_pop   (word_pop[k])
    );
  end

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------
  // after_last has a one for every carrier after the one served last, so
  // the search starts there and wraps to the lowest waiting carrier.
  logic [CARRIERS-1:0] after_last;
  logic [CARRIERS-1:0] masked;
  logic [CARRIERS-1:0] candidates;
  logic [CARRIERS-1:0] pick;
  logic [CARRIERS-1:0] past_pick;
  logic [2:0]          pick_index;
  logic                load;

  assign masked     = word_valid & after_last;
  assign candidates = (masked != '0) ? masked : word_valid;

  always_comb begin
    logic seen;
    seen       = 1'b0;
    pick       = '0;
    past_pick = '0;
    for (int k = 0; k < CARRIERS; k++) begin
      past_pick[k] = seen;
      pick[k]       = candidates[k] && !seen;
      seen          = seen || candidates[k];
    end
  end

  always_comb begin
    pick_index = '0;
    for (int k = 0; k < CARRIERS; k++) begin
      if (pick[k]) begin
        pick_index = 3'(k);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  assign load     = !llr_tvalid || llr_tready;
  assign word_pop = load ? pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_tvalid <= 1'b0;
      llr_tlast  <= 1'b0;
      llr_tid    <= '0;
      after_last <= '0;
    end else if (load) begin
      llr_tvalid <= (word_valid != '0);
      if (word_valid != '0) begin
        llr_tlast  <= word_last[pick_index];
        llr_tid    <= pick_index;
        after_last <= past_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && word_valid != '0) begin
      llr_tdata <= word_data[pick_index];
    end
  end

  // Checks armed by the first reset
  // The flag only gates assertions, so synthesis drops it. It starts at 0
  // so that no check runs on a random start state before reset has acted.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && $past(rst_n) && $past(llr_tvalid && !llr_tready)) begin
      assert (llr_tvalid && llr_tdata == $past(llr_tdata) && llr_tlast == $past(llr_tlast) && llr_tid == $past(llr_tid))
        else $error("llr_merge: stream changed before its handshake");
    end
  end

endmodule
