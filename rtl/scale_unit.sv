// ============================================================================
// scale_unit.sv : MMSE scale words from the bundle energy
// ============================================================================

module scale_unit (
  input  logic        clk,
  input  logic        rst_n,

  // Hop start
  input  logic        start,
  input  logic        hop,

  // Energy of one PRB from the tracker
  input  logic [33:0] energy,
  input  logic        energy_sum,
  input  logic        energy_total,
  output logic        ready,
  output logic        idle,

  // Scale store
  input  logic        bs_own,
  input  logic        hop_free,
  output logic        scale_ce,
  output logic        scale_we,
  output logic [7:0]  scale_addr,
  output logic [31:0] scale_wdata
);

  typedef enum logic [1:0] {
    A_IDLE,
    A_NORMALIZE,
    A_DIVIDE,
    A_HOLD
  } normalize_state_t;

  typedef enum logic [1:0] {
    B_IDLE,
    B_MULTIPLY,
    B_HOLD
  } multiply_state_t;

  normalize_state_t normalize_state;
  multiply_state_t  multiply_state;

  // ==========================================================================
  // Input register
  // ==========================================================================
  // The energy of the next PRB waits here while the previous one is being
  // normalized, so that the tracker never stalls on the reciprocal.
  logic [23:0] pending_sum;
  logic [33:0] pending_total;
  logic        pending_valid;
  logic        take;

  assign ready = !pending_valid;
  assign take  = pending_valid && (normalize_state == A_IDLE);

  always_ff @(posedge clk) begin
    if (energy_sum) begin
      pending_sum <= energy[33:10];
    end
    if (energy_total) begin
      pending_total <= energy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (energy_total) begin
      pending_valid <= 1'b1;
    end else if (take) begin
      pending_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Normalization and reciprocal
  // ==========================================================================
  // D and Sb >> 10 are shifted left together until bit 33 of D is set, so
  // that Dn is D[33:22], e = 22 - shift, and thr = (Sb'' K) >> 36 with
  // Sb'' the shifted sum and K = recip * 2590.
  logic [33:0] total;
  logic [23:0] sum_shifted;
  logic [5:0]  shift_count;
  logic        total_zero;
  logic        divide_start;
  logic        divide_busy;
  logic [13:0] quotient;
  logic        handoff;
  logic        shifting;

  assign divide_start = (normalize_state == A_NORMALIZE) && total[33];
  assign handoff      = (normalize_state == A_HOLD) && (multiply_state == B_IDLE);
  assign shifting     = (normalize_state == A_NORMALIZE) && (total != 0) && !total[33];

  always_ff @(posedge clk) begin
    if (take) begin
      sum_shifted <= pending_sum;
      total       <= pending_total;
      shift_count <= '0;
    end else if (shifting) begin
      if (total[33:26] == 0) begin
        sum_shifted <= sum_shifted << 8;
        total       <= total << 8;
        shift_count <= shift_count + 6'd8;
      end else begin
        sum_shifted <= sum_shifted << 1;
        total       <= total << 1;
        shift_count <= shift_count + 6'd1;
      end
    end

    if (normalize_state == A_NORMALIZE) begin
      total_zero <= (total == 0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normalize_state <= A_IDLE;
    end else begin
      case (normalize_state)
        A_IDLE: begin
          if (take) begin
            normalize_state <= A_NORMALIZE;
          end
        end

        A_NORMALIZE: begin
          if (total == 0) begin
            normalize_state <= A_HOLD;
          end else if (total[33]) begin
            normalize_state <= A_DIVIDE;
          end
        end

        A_DIVIDE: begin
          if (!divide_busy) begin
            normalize_state <= A_HOLD;
          end
        end

        default: begin
          if (handoff) begin
            normalize_state <= A_IDLE;
          end
        end
      endcase
    end
  end

  reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .divisor  (total[33:22]),
    .busy     (divide_busy),
    .quotient (quotient)
  );

  // ==========================================================================
  // Threshold product
  // ==========================================================================
  // Sb'' K is formed one bit of Sb'' a cycle, keeping only the product bits
  // at and above 2^24.
  logic [25:0] factor;
  logic [25:0] factor_next;
  logic [23:0] multiplier_bits;
  logic [25:0] product_high;
  logic [25:0] partial;
  logic [4:0]  multiply_step;
  logic [13:0] word_recip;
  logic [5:0]  word_exponent;
  logic        word_zero;
  logic [31:0] word;

  assign factor_next = ({12'd0, quotient} << 11) + ({12'd0, quotient} << 9)
                     + ({12'd0, quotient} << 5) - ({12'd0, quotient} << 1);
  assign partial     = product_high + (multiplier_bits[0] ? factor : 26'd0);
  assign word        = word_zero ? 32'd0 : {product_high[23:12], word_exponent, word_recip};

  always_ff @(posedge clk) begin
    if (handoff) begin
      factor          <= factor_next;
      multiplier_bits <= sum_shifted;
      product_high    <= '0;
      multiply_step   <= '0;
      word_recip      <= quotient;
      word_exponent   <= 6'd22 - shift_count;
      word_zero       <= total_zero;
    end else if (multiply_state == B_MULTIPLY) begin
      product_high    <= partial >> 1;
      multiplier_bits <= multiplier_bits >> 1;
      multiply_step   <= multiply_step + 1'b1;
    end
  end

  // ==========================================================================
  // Scale writes
  // ==========================================================================
  // The twelve subcarriers of a PRB share one scale word.
  logic [3:0] write_left;
  logic       write_now;

  assign write_now = bs_own && hop_free && (write_left != 0);
  assign scale_ce  = write_now;
  assign scale_we  = write_now;
  assign idle      = !pending_valid && (normalize_state == A_IDLE)
                  && (multiply_state == B_IDLE) && (write_left == 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_state <= B_IDLE;
      write_left     <= '0;
      scale_addr     <= '0;
    end else begin
      case (multiply_state)
        B_IDLE: begin
          if (handoff) begin
            multiply_state <= total_zero ? B_HOLD : B_MULTIPLY;
          end
        end

        B_MULTIPLY: begin
          if (multiply_step == 5'd23) begin
            multiply_state <= B_HOLD;
          end
        end

        default: begin
          if (write_left == 0) begin
            multiply_state <= B_IDLE;
          end
        end
      endcase

      if (start) begin
        scale_addr <= hop ? 8'd72 : 8'd0;
      end else if (write_now) begin
        scale_addr <= scale_addr + 1'b1;
      end

      if ((multiply_state == B_HOLD) && (write_left == 0)) begin
        write_left <= 4'd12;
      end else if (write_now) begin
        write_left <= write_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((multiply_state == B_HOLD) && (write_left == 0)) begin
      scale_wdata <= word;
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

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Sb'' stays below 2^24 because Sb <= D, and thr stays below 2592, so
  // neither the shift nor the clamp to 4095 can lose a bit.
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      if (shifting) begin
        a_sum_fits : assert ((total[33:26] == 0) ? (sum_shifted[23:16] == 0) : !sum_shifted[23])
          else $error("scale_unit: shifted sum overflows");
      end
      if (multiply_state == B_HOLD) begin
        a_threshold_fits : assert (product_high[25:24] == 0)
          else $error("scale_unit: threshold above 4095");
      end
      if (energy_sum || energy_total) begin
        a_energy_order : assert (ready)
          else $error("scale_unit: energy while busy");
      end
    end
  end

endmodule
