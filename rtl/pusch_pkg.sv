// ============================================================================
// pusch_pkg.sv : Sanukite-PUSCH sizes and parameter set type
// ============================================================================

package pusch_pkg;

  // Size lever
  localparam int LANES  = 2;
  localparam int BEATS  = (4 + LANES - 1) / LANES;
  localparam int LINK_W = (LANES == 4) ? 128 : 64;

  // Top level
  localparam int CARRIERS   = 8;
  localparam int TOP_CHAINS = 8;

  // Partition
  localparam int CHAINS     = 4;

  // Carrier parameter set (partition registers 1 to 10)
  typedef struct packed {
    logic [2:0]  nprb;
    logic        qam16;
    logic [3:0]  first_sym;
    logic [3:0]  nsym;
    logic [4:0]  reps;
    logic        hop;
    logic [8:0]  prb1;
    logic [8:0]  prb2;
    logic [13:0] dmrs_mask;
    logic [15:0] dmrs_id;
    logic [6:0]  slot0;
    logic [6:0]  slot_step;
    logic [6:0]  slots_per_frame;
    logic [15:0] rnti;
    logic [9:0]  data_id;
    logic [8:0]  zc;
    logic [12:0] filler_start;
    logic [12:0] filler_count;
    logic [15:0] sigma2;
    logic [7:0]  llr_gain;
    logic [15:0] thr_phase;
    logic [15:0] thr_settle;
  } carrier_params_t;

endpackage
