// ============================================================================
// grant_table.sv : shadow and active grant entries per carrier
// ============================================================================

module grant_table
  import pusch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Register writes
  input  logic                       write_valid,
  input  logic [2:0]                 write_carrier,
  input  logic                       write_alc,
  input  logic [24:0]                write_data,
  input  logic [CARRIERS-1:0]        commit_set,

  // Slot markers from the extractors
  input  logic [CARRIERS-1:0]        slot_marker,

  // Register views
  output logic [CARRIERS-1:0]        pending,
  output logic [CARRIERS-1:0]        active_left,
  output logic [CARRIERS-1:0][31:0]  shadow_prb_word,
  output logic [CARRIERS-1:0][31:0]  shadow_alc_word,
  output logic [CARRIERS-1:0][31:0]  active_prb_word,
  output logic [CARRIERS-1:0][31:0]  active_alc_word,

  // Active entries
  output logic [CARRIERS-1:0][8:0]   active_prb1,
  output logic [CARRIERS-1:0][8:0]   active_prb2,
  output logic [CARRIERS-1:0][2:0]   active_nprb,
  output logic [CARRIERS-1:0][3:0]   active_first_sym,
  output logic [CARRIERS-1:0][3:0]   active_nsym,
  output logic [CARRIERS-1:0]        active_hop,

  // Entries in force after the next slot marker
  output logic [CARRIERS-1:0]        swap_ready,
  output logic [CARRIERS-1:0][8:0]   next_prb1,
  output logic [CARRIERS-1:0][8:0]   next_prb2,
  output logic [CARRIERS-1:0][2:0]   next_nprb,
  output logic [CARRIERS-1:0][3:0]   next_first_sym,
  output logic [CARRIERS-1:0][3:0]   next_nsym,
  output logic [CARRIERS-1:0][4:0]   next_reps,
  output logic [CARRIERS-1:0]        next_hop
);

  // --------------------------------------------------------------------------
  // Staged writes and commits
  // --------------------------------------------------------------------------
  // A slot marker reaches the table one cycle after its beat was at the west
  // pins, so writes and commits wait one cycle here as well. Both then meet
  // the marker in the order that the pins saw.
  logic                staged_valid;
  logic [2:0]          staged_carrier;
  logic                staged_alc;
  logic [24:0]         staged_data;
  logic [CARRIERS-1:0] staged_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid  <= 1'b0;
      staged_commit <= '0;
    end else begin
      staged_valid  <= write_valid;
      staged_commit <= commit_set;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      staged_carrier <= write_carrier;
      staged_alc     <= write_alc;
      staged_data    <= write_data;
    end
  end

  for (genvar k = 0; k < CARRIERS; k++) begin : g_entry

    // ------------------------------------------------------------------------
    // Shadow entry
    // ------------------------------------------------------------------------
    logic [8:0] shadow_prb1;
    logic [8:0] shadow_prb2;
    logic [2:0] shadow_nprb;
    logic [3:0] shadow_first_sym;
    logic [3:0] shadow_nsym;
    logic [4:0] shadow_reps;
    logic       shadow_hop;
    logic       write_here;

    assign write_here = staged_valid && (staged_carrier == 3'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow_prb1      <= '0;
        shadow_prb2      <= '0;
        shadow_nprb      <= '0;
        shadow_first_sym <= '0;
        shadow_nsym      <= '0;
        shadow_reps      <= '0;
        shadow_hop       <= 1'b0;
      end else if (write_here && !staged_alc) begin
        shadow_prb1 <= staged_data[8:0];
        shadow_prb2 <= staged_data[24:16];
      end else if (write_here && staged_alc) begin
        shadow_nprb      <= staged_data[2:0];
        shadow_first_sym <= staged_data[11:8];
        shadow_nsym      <= staged_data[15:12];
        shadow_reps      <= staged_data[20:16];
        shadow_hop       <= staged_data[24];
      end
    end

    // ------------------------------------------------------------------------
    // Active entry and swap
    // ------------------------------------------------------------------------
    // The copy and a shadow write in one cycle both act on the edge, so the
    // active entry takes the old shadow value and the write lands after it.
    logic [8:0] prb1;
    logic [8:0] prb2;
    logic [2:0] nprb;
    logic [3:0] first_sym;
    logic [3:0] nsym;
    logic [4:0] reps_left;
    logic       hop;
    logic       commit_pending;
    logic       swap;

    assign swap = slot_marker[k] && swap_ready[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prb1      <= '0;
        prb2      <= '0;
        nprb      <= '0;
        first_sym <= '0;
        nsym      <= '0;
        reps_left <= '0;
        hop       <= 1'b0;
      end else if (swap) begin
        prb1      <= shadow_prb1;
        prb2      <= shadow_prb2;
        nprb      <= shadow_nprb;
        first_sym <= shadow_first_sym;
        nsym      <= shadow_nsym;
        reps_left <= (shadow_reps != '0) ? shadow_reps - 5'd1 : '0;
        hop       <= shadow_hop;
      end else if (slot_marker[k] && reps_left != '0) begin
        reps_left <= reps_left - 5'd1;
      end
    end

    // A commit that arrives with a slot marker is kept for the next marker.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        commit_pending <= 1'b0;
      end else if (staged_commit[k]) begin
        commit_pending <= 1'b1;
      end else if (swap) begin
        commit_pending <= 1'b0;
      end
    end

    assign swap_ready[k] = commit_pending && (reps_left == '0);

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign pending[k]     = commit_pending;
    assign active_left[k] = (reps_left != '0);

    assign active_prb1[k]      = prb1;
    assign active_prb2[k]      = prb2;
    assign active_nprb[k]      = nprb;
    assign active_first_sym[k] = first_sym;
    assign active_nsym[k]      = nsym;
    assign active_hop[k]       = hop;

    assign next_prb1[k]      = swap_ready[k] ? shadow_prb1 : prb1;
    assign next_prb2[k]      = swap_ready[k] ? shadow_prb2 : prb2;
    assign next_nprb[k]      = swap_ready[k] ? shadow_nprb : nprb;
    assign next_first_sym[k] = swap_ready[k] ? shadow_first_sym : first_sym;
    assign next_nsym[k]      = swap_ready[k] ? shadow_nsym : nsym;
    assign next_reps[k]      = swap_ready[k] ? shadow_reps : reps_left;
    assign next_hop[k]       = swap_ready[k] ? shadow_hop : hop;

    assign shadow_prb_word[k] = {7'b0, shadow_prb2, 7'b0, shadow_prb1};
    assign shadow_alc_word[k] = {7'b0, shadow_hop, 3'b0, shadow_reps,
                                 shadow_nsym, shadow_first_sym, 5'b0, shadow_nprb};
    assign active_prb_word[k] = {7'b0, prb2, 7'b0, prb1};
    assign active_alc_word[k] = {7'b0, hop, 3'b0, reps_left,
                                 nsym, first_sym, 5'b0, nprb};

  end

endmodule
