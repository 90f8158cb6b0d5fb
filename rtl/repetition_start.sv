// ============================================================================
// repetition_start.sv : row start positions of each set's next repetition
// ============================================================================

module repetition_start
  import pusch_pkg::carrier_params_t;
(
  input  logic            clk,
  input  logic            rst_n,
  input  carrier_params_t params [2],
  input  logic [1:0]      next_class [2],
  input  logic [1:0]      refresh,
  output logic [14:0]     start_v [2][4],
  output logic [14:0]     nv [2],
  output logic [1:0]      fresh
);

  typedef enum logic [2:0] {
    STEP_SIZE,
    STEP_NV,
    STEP_K0,
    STEP_V0,
    STEP_ROW1,
    STEP_ROW2,
    STEP_ROW3
  } step_t;

  step_t       step;
  logic        set;
  logic [1:0]  stale;
  logic [2:0]  nprb;
  logic [3:0]  first_sym;
  logic [3:0]  nsym;
  logic [13:0] dmrs_mask;

  assign nprb      = (params[set].nprb == 3'd0) ? 3'd1 : ((params[set].nprb == 3'd7) ? 3'd6 : params[set].nprb);
  assign first_sym = params[set].first_sym;
  assign nsym      = params[set].nsym;
  assign dmrs_mask = params[set].dmrs_mask;

  // ==========================================================================
  // Step operands
  // ==========================================================================
  logic [13:0] allocated;
  logic [3:0]  data_symbols;
  logic [14:0] zc;
  logic [14:0] filler_start;
  logic [14:0] filler_count;
  logic [14:0] k0;
  logic [14:0] k0_terms [4];

  assign zc           = 15'(params[set].zc);
  assign filler_start = 15'(params[set].filler_start);
  assign filler_count = 15'(params[set].filler_count);

  always_comb begin
    for (int l = 0; l < 14; l++) begin
      allocated[l] = (4'(l) >= first_sym)
                  && (5'(l) < 5'(first_sym) + 5'(nsym))
                  && !dmrs_mask[l];
    end
    data_symbols = '0;
    for (int l = 0; l < 14; l++) begin
      data_symbols = data_symbols + 4'(allocated[l]);
    end
  end

  // k0 for RV 0, 2, 3, 1: 0, 25, 43 and 13 Zc, as sums of shifted Zc
  always_comb begin
    k0_terms = '{default: '0};
    case (next_class[set])
      2'd1: begin
        k0_terms[0] = zc << 4;
        k0_terms[1] = zc << 3;
        k0_terms[2] = zc;
      end
      2'd2: begin
        k0_terms[0] = zc << 5;
        k0_terms[1] = zc << 3;
        k0_terms[2] = zc << 1;
        k0_terms[3] = zc;
      end
      2'd3: begin
        k0_terms[0] = zc << 3;
        k0_terms[1] = zc << 2;
        k0_terms[2] = zc;
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [14:0] ncb;
  logic [3:0]  data_held;
  logic [14:0] nv_work;
  logic [9:0]  data_res;
  logic [14:0] data_res_mod;
  logic [14:0] position;
  logic [15:0] nv_raw;
  logic [14:0] next_position;
  logic [15:0] position_sum;

  // A filler count above Ncb would make Nv zero or negative. Such a set has
  // no meaning, so it gets Nv = 1, which keeps every row at position 0.
  assign nv_raw        = 16'(ncb) - 16'(filler_count);
  assign position_sum  = 16'(position) + 16'(data_res_mod);
  assign next_position = (position_sum >= 16'(nv_work)) ? 15'(position_sum - 16'(nv_work))
                                                        : position_sum[14:0];

  always_ff @(posedge clk) begin
    case (step)
      STEP_SIZE: begin
        ncb       <= (zc << 5) + (zc << 4) + (zc << 1);
        data_held <= data_symbols;
      end
      STEP_NV: begin
        nv_work  <= (nv_raw[15] || nv_raw == 16'd0) ? 15'd1 : nv_raw[14:0];
        data_res <= 10'(nprb * data_held) * 10'd12;
      end
      STEP_K0: begin
        data_res_mod <= (15'(data_res) >= nv_work) ? 15'(data_res) - nv_work : 15'(data_res);
        k0           <= k0_terms[0] + k0_terms[1] + k0_terms[2] + k0_terms[3];
      end
      STEP_V0: begin
        position        <= (k0 >= filler_start) ? k0 - filler_count : k0;
        start_v[set][0] <= (k0 >= filler_start) ? k0 - filler_count : k0;
      end
      STEP_ROW1: begin
        position        <= next_position;
        start_v[set][1] <= next_position;
      end
      STEP_ROW2: begin
        position        <= next_position;
        start_v[set][2] <= next_position;
      end
      default: begin
        start_v[set][3] <= next_position;
        nv[set]         <= nv_work;
      end
    endcase
  end

  // Set order
  // A run that saw a class change is repeated at once, unless the other set
  // is waiting too.
  logic run_end;
  logic repeat_set;

  assign run_end    = step == STEP_ROW3;
  assign repeat_set = fresh[!set] && (stale[set] || refresh[set]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step  <= STEP_SIZE;
      set   <= 1'b0;
      fresh <= 2'b00;
      stale <= 2'b11;
    end else begin
      step <= run_end ? STEP_SIZE : step_t'(step + 3'd1);
      if (step == STEP_SIZE) begin
        stale[set] <= 1'b0;
      end
      if (run_end) begin
        if (!stale[set]) begin
          fresh[set] <= 1'b1;
        end
        if (!repeat_set) begin
          set <= !set;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (refresh[s]) begin
          fresh[s] <= 1'b0;
          stale[s] <= 1'b1;
        end
      end
    end
  end

endmodule
