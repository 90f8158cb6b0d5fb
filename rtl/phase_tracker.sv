// ============================================================================
// phase_tracker.sv : slope, common phase, restart and bundle join
// ============================================================================

module phase_tracker (
  input  logic               clk,
  input  logic               rst_n,

  // Hop start
  input  logic               start,
  input  logic               new_bundle,
  input  logic               hop,
  input  logic [2:0]         prb_count,
  input  logic [15:0]        thr_phase,
  input  logic [15:0]        thr_settle,
  input  logic [15:0]        sigma2,

  // PRB estimates
  input  logic               estimate_valid,
  input  logic [2:0]         estimate_index,
  input  logic signed [11:0] estimate_value,
  output logic               estimate_ready,

  // Bundle store
  input  logic               bs_own,
  input  logic               hop_free,
  output logic               bundle_ce,
  output logic               bundle_we,
  output logic [7:0]         bundle_addr,
  output logic [127:0]       bundle_wdata,
  input  logic [127:0]       bundle_rdata,

  // Scale unit
  output logic [33:0]        energy,
  output logic               energy_sum,
  output logic               energy_total,
  input  logic               scale_ready,
  input  logic               scale_idle,

  // Status
  output logic               done,
  output logic [4:0]         hop_r,
  output logic               restart,
  output logic               settled,
  output logic [15:0]        slope,
  output logic [15:0]        phase
);

  typedef enum logic [4:0] {
    IDLE,
    EST_WAIT,
    EST_SLOPE,
    EST_COMMON,
    EST_FINISH,
    EST_DRAIN,
    NORM_SLOPE,
    VEC_SLOPE,
    NORM_COMMON,
    VEC_COMMON,
    DECIDE,
    ROTATE,
    ROTATE_WAIT,
    NOISE,
    JOIN_LOAD,
    JOIN_DEROTATE,
    JOIN_SQUARE,
    JOIN_COPY,
    JOIN_WAIT
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] target;
    logic       load;
    logic       negate;
    logic       finalize;
    logic [2:0] component;
    logic       sum;
    logic       total;
  } op_tag_t;

  state_t     state;
  logic       hop_q;
  logic       fresh;
  logic [4:0] r_old;
  logic [2:0] prb;
  logic [2:0] received;
  logic [2:0] started;
  logic [3:0] op_step;
  logic [7:0] prb_addr;
  logic       last_prb;

  assign last_prb = (prb == prb_count - 1'b1);

  // ==========================================================================
  // Bundle tracker state
  // ==========================================================================
  logic [4:0]  r_state [2];
  logic [15:0] previous_slope [2];
  logic [1:0]  previous_valid;
  logic [16:0] phase_magnitude;
  logic [15:0] slope_step;
  logic [16:0] slope_step_magnitude;
  logic        restart_now;
  logic [4:0]  r_new;

  assign phase_magnitude      = phase[15] ? 17'd0 - {1'b1, phase} : {1'b0, phase};
  assign slope_step           = slope - previous_slope[hop_q];
  assign slope_step_magnitude = slope_step[15] ? 17'd0 - {1'b1, slope_step}
                                               : {1'b0, slope_step};
  assign restart_now          = (r_old != 0) && settled && (phase_magnitude > {1'b0, thr_phase});

  always_comb begin
    if ((r_old == 0) || restart_now) begin
      r_new = 5'd1;
    end else if (r_old == 5'd16) begin
      r_new = 5'd16;
    end else begin
      r_new = r_old + 1'b1;
    end
  end

  // Steps 3 and 5 take the settled flag as it stood before this hop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_state[0]     <= '0;
      r_state[1]     <= '0;
      previous_valid <= '0;
      settled        <= 1'b0;
      hop_r          <= '0;
      restart        <= 1'b0;
    end else begin
      restart <= 1'b0;
      if (start && new_bundle) begin
        r_state[0]     <= '0;
        r_state[1]     <= '0;
        previous_valid <= '0;
        settled        <= 1'b0;
      end else if (state == DECIDE) begin
        r_state[hop_q]        <= r_new;
        hop_r                 <= r_new;
        restart               <= restart_now;
        previous_valid[hop_q] <= 1'b1;
        if (previous_valid[hop_q] && (slope_step_magnitude <= {1'b0, thr_settle})) begin
          settled <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      previous_slope[hop_q] <= slope;
      fresh                 <= (r_old == 0) || restart_now;
    end
    if (start) begin
      hop_q <= hop;
      r_old <= new_bundle ? 5'd0 : r_state[hop];
    end
  end

  // ==========================================================================
  // Estimate file
  // ==========================================================================
  // Entry 0 takes the newest PRB and every new PRB moves the entries up. The
  // estimator may start the next PRB while this one is still being summed,
  // which moves the PRB in work from entry 0 to entry 1 (lagging).
  logic [95:0]  estimate_file [3];
  logic         lagging;
  logic [95:0]  current_estimate;
  logic [127:0] current_word;
  logic         capture_estimate;
  logic         capture_bundle;

  assign lagging          = (started != prb + 1'b1);
  assign estimate_ready   = ({1'b0, started} <= {1'b0, prb} + 4'd1);
  assign current_estimate = estimate_file[{1'b0, lagging}];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      current_word[16*c +: 16] = 16'(signed'(current_estimate[12*c +: 12]));
    end
  end

  // The join reads the estimate back from the bundle store into entry 0.
  always_ff @(posedge clk) begin
    if (capture_estimate && !fresh) begin
      for (int c = 0; c < 8; c++) begin
        estimate_file[0][12*c +: 12] <= bundle_rdata[16*c +: 12];
      end
    end else begin
      if (estimate_valid && (estimate_index == 0)) begin
        estimate_file[2] <= estimate_file[1];
        estimate_file[1] <= estimate_file[0];
      end
      // Constant slices, so that every reader of the RTL sees one field written
      for (int c = 0; c < 8; c++) begin
        if (estimate_valid && (estimate_index == 3'(c))) begin
          estimate_file[0][12*c +: 12] <= estimate_value;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      received <= '0;
      started  <= '0;
    end else if (estimate_valid) begin
      if (estimate_index == 3'd7) begin
        received <= received + 1'b1;
      end
      if (estimate_index == 3'd0) begin
        started <= started + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Bundle store access
  // ==========================================================================
  // Every PRB of the bundle is flat, so only word 12 p is ever read back.
  // Word 12 p + 1 parks the estimate E[p] from the estimate phase to the
  // join, which then overwrites it. The join reads B before E, because the
  // derotation starts on B and E is first needed four cycles later.
  logic [127:0] bundle_word;
  logic         arrived;
  logic         fetch_estimate;
  logic         fetch_bundle;
  logic         estimate_loaded;
  logic         bundle_loaded;
  logic         read_now;
  logic         write_now;
  logic [3:0]   write_left;
  logic [7:0]   write_addr;
  logic [127:0] write_word;
  logic         copy_go;
  logic         final_valid;
  logic [2:0]   final_component;
  logic signed [15:0] final_value;

  assign arrived   = (state == EST_WAIT) && (received != prb);
  assign read_now  = bs_own && (fetch_estimate || fetch_bundle);
  assign write_now = bs_own && hop_free && (write_left != 0) && !read_now;

  assign bundle_ce    = read_now || write_now;
  assign bundle_we    = write_now;
  assign bundle_addr  = read_now ? (prb_addr + {7'd0, !fetch_bundle}) : write_addr;
  assign bundle_wdata = write_word;

  // The read data pass only the capture select on their way in.
  always_ff @(posedge clk) begin
    if (capture_bundle || (capture_estimate && fresh)) begin
      bundle_word <= bundle_rdata;
    end else if (final_valid) begin
      for (int c = 0; c < 8; c++) begin
        if (final_component == 3'(c)) begin
          bundle_word[16*c +: 16] <= final_value;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_estimate   <= 1'b0;
      fetch_bundle     <= 1'b0;
      capture_estimate <= 1'b0;
      capture_bundle   <= 1'b0;
      estimate_loaded  <= 1'b0;
      bundle_loaded    <= 1'b0;
      write_left       <= '0;
      write_addr       <= '0;
    end else begin
      capture_estimate <= read_now && !fetch_bundle;
      capture_bundle   <= read_now && fetch_bundle;

      if (arrived) begin
        fetch_bundle  <= (r_old != 0);
        bundle_loaded <= 1'b0;
      end else if ((state == NOISE) || (copy_go && !last_prb)) begin
        fetch_estimate  <= 1'b1;
        fetch_bundle    <= !fresh;
        estimate_loaded <= 1'b0;
        bundle_loaded   <= 1'b0;
      end else begin
        if (read_now && fetch_bundle) begin
          fetch_bundle <= 1'b0;
        end else if (read_now) begin
          fetch_estimate <= 1'b0;
        end
        if (capture_estimate) begin
          estimate_loaded <= 1'b1;
        end
        if (capture_bundle) begin
          bundle_loaded <= 1'b1;
        end
      end

      if (arrived) begin
        write_left <= 4'd1;
        write_addr <= prb_addr + 8'd1;
      end else if (copy_go) begin
        write_left <= 4'd12;
        write_addr <= prb_addr;
      end else if (write_now) begin
        write_left <= write_left - 1'b1;
        write_addr <= write_addr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      write_word <= current_word;
    end else if (copy_go) begin
      write_word <= bundle_word;
    end
  end

  // ==========================================================================
  // Operation issue
  // ==========================================================================
  // One real product a cycle. Slope and common phase are summed as the PRB
  // estimates arrive, the join derotates and squares one PRB at a time.
  logic               issue;
  op_tag_t            issue_tag;
  logic signed [16:0] issue_a;
  logic signed [16:0] issue_b;
  logic [1:0]         branch;
  logic [1:0]         part;
  logic [2:0]         bundle_component;
  logic signed [11:0] newest_estimate;
  logic signed [11:0] older_estimate;
  logic signed [15:0] bundle_part;
  logic signed [16:0] phasor_cos;
  logic signed [16:0] phasor_sin;
  logic [33:0]        accumulator [4];
  logic               energy_pending;

  assign branch           = op_step[3:2];
  assign part             = op_step[1:0];
  assign bundle_component = (state == JOIN_SQUARE) ? op_step[2:0] : {branch, part[0]};
  assign newest_estimate  = current_estimate[12*{branch, part[0] ^ part[1]} +: 12];
  assign older_estimate   = estimate_file[{1'b0, lagging} + 2'd1][12*{branch, part[0]} +: 12];
  assign bundle_part      = bundle_word[16*bundle_component +: 16];

  always_comb begin
    issue     = 1'b0;
    issue_tag = '0;
    issue_a   = '0;
    issue_b   = '0;
    case (state)
      EST_SLOPE, EST_COMMON: begin
        issue                = (state == EST_SLOPE) || bundle_loaded;
        issue_tag.target     = {state == EST_COMMON, part[1]};
        issue_tag.negate     = (part == 2'd3);
        issue_a              = 17'(newest_estimate);
        issue_b              = (state == EST_SLOPE) ? 17'(older_estimate) : 17'(bundle_part);
      end

      JOIN_DEROTATE: begin
        issue                = 1'b1;
        issue_tag.target     = {1'b0, part[1]};
        issue_tag.load       = !part[0];
        issue_tag.negate     = (part == 2'd1);
        issue_tag.finalize   = part[0];
        issue_tag.component  = {branch, part[1]};
        issue_a              = 17'(bundle_part);
        issue_b              = (part[0] ^ part[1]) ? phasor_sin : phasor_cos;
      end

      JOIN_SQUARE: begin
        issue                = (op_step != 0) || (scale_ready && !energy_pending);
        issue_tag.target     = 2'd2;
        issue_tag.load       = (op_step == 0);
        if (op_step == 4'd8) begin
          issue_tag.total = 1'b1;
          issue_a         = {8'd0, accumulator[3][8:0]};
          issue_b         = {1'b0, sigma2};
        end else begin
          issue_tag.sum   = (op_step == 4'd7);
          issue_a         = 17'(bundle_part);
          issue_b         = 17'(bundle_part);
        end
      end

      NOISE: begin
        issue            = 1'b1;
        issue_tag.target = 2'd3;
        issue_tag.load   = 1'b1;
        issue_a          = {12'd0, hop_r};
        issue_b          = {12'd0, hop_r};
      end

      default: begin
      end
    endcase
    issue_tag.valid = issue;
  end

  // ==========================================================================
  // Multiply and accumulate
  // ==========================================================================
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [33:0] product;
  op_tag_t            tag [4];
  logic               pipeline_empty;
  logic               finalize_pending;
  logic [33:0]        addend;
  logic [33:0]        accumulated;
  logic               normalize;
  logic               shift_wide;
  logic               shift_one;
  logic               pair_high;
  logic [1:0]         sticky;

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_a <= issue_a;
      operand_b <= issue_b;
    end
  end

  multiplier u_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        tag[s] <= '0;
      end
    end else begin
      tag[0] <= issue_tag;
      for (int s = 1; s < 4; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  assign pipeline_empty   = !(tag[0].valid || tag[1].valid || tag[2].valid || tag[3].valid);
  assign finalize_pending = tag[0].finalize || tag[1].finalize || tag[2].finalize || tag[3].finalize;
  assign energy_pending   = tag[0].total || tag[1].total || tag[2].total || tag[3].total;

  assign addend      = tag[2].negate ? ~product : product;
  assign accumulated = (tag[2].load ? 34'd0 : accumulator[tag[2].target]) + addend
                     + {33'd0, tag[2].negate};

  // Vector normalization
  // The pair is shifted right until both fit in 16 bits with magnitude below
  // 2^15, four bits at a time while either lies outside [-2^18, 2^18). The
  // sticky bits record whether ones were shifted out, which decides whether
  // -2^15 itself still fits.
  function automatic logic fits_18(input logic [15:0] value_top);
    return (value_top == '0) || (value_top == '1);
  endfunction

  function automatic logic fits_15(input logic [33:0] value, input logic lost);
    logic in_range;
    logic at_minimum;
    in_range   = (value[33:15] == '0) || (value[33:15] == '1);
    at_minimum = (value[33:15] == '1) && (value[14:0] == '0);
    return in_range && !(at_minimum && !lost);
  endfunction

  logic [33:0] vector_x;
  logic [33:0] vector_y;
  logic        vector_fits;
  logic        cordic_start_vector;
  logic        cordic_start_rotate;
  logic        cordic_done;
  logic signed [15:0] cordic_z;

  assign pair_high   = (state == NORM_COMMON);
  assign vector_x    = accumulator[{pair_high, 1'b0}];
  assign vector_y    = accumulator[{pair_high, 1'b1}];
  assign normalize   = ((state == NORM_SLOPE) && (prb_count > 3'd1))
                    || ((state == NORM_COMMON) && (r_old != 0));
  assign shift_wide  = normalize && !(fits_18(vector_x[33:18]) && fits_18(vector_y[33:18]));
  assign vector_fits = fits_15(vector_x, sticky[0]) && fits_15(vector_y, sticky[1]);
  assign shift_one   = normalize && !shift_wide && !vector_fits;

  assign cordic_start_vector = normalize && !shift_wide && vector_fits;
  assign cordic_start_rotate = (state == ROTATE);

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 4; k++) begin
        accumulator[k] <= '0;
      end
    end else if (tag[2].valid) begin
      accumulator[tag[2].target] <= accumulated;
    end else if (shift_wide) begin
      accumulator[{pair_high, 1'b0}] <= {{4{vector_x[33]}}, vector_x[33:4]};
      accumulator[{pair_high, 1'b1}] <= {{4{vector_y[33]}}, vector_y[33:4]};
    end else if (shift_one) begin
      accumulator[{pair_high, 1'b0}] <= {vector_x[33], vector_x[33:1]};
      accumulator[{pair_high, 1'b1}] <= {vector_y[33], vector_y[33:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (start || cordic_start_vector) begin
      sticky <= '0;
    end else if (shift_wide) begin
      sticky <= sticky | {|vector_y[3:0], |vector_x[3:0]};
    end else if (shift_one) begin
      sticky <= sticky | {vector_y[0], vector_x[0]};
    end
  end

  // Derotated sum plus estimate
  logic signed [19:0] derotated;
  logic signed [20:0] joined;
  logic signed [11:0] head_estimate;

  assign derotated     = 20'(signed'(accumulator[{1'b0, tag[3].component[0]}]) >>> 14);
  assign head_estimate = estimate_file[0][12*tag[3].component +: 12];
  assign joined        = 21'(derotated) + 21'(head_estimate);

  always_comb begin
    final_valid     = tag[3].valid && tag[3].finalize;
    final_component = tag[3].component;
    if (joined > 21'sd32767) begin
      final_value = 16'sd32767;
    end else if (joined < -21'sd32768) begin
      final_value = -16'sd32768;
    end else begin
      final_value = 16'(joined);
    end
  end

  assign energy       = accumulator[2];
  assign energy_sum   = tag[3].valid && tag[3].sum;
  assign energy_total = tag[3].valid && tag[3].total;

  // ==========================================================================
  // CORDIC
  // ==========================================================================
  cordic u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_vector (cordic_start_vector),
    .start_rotate (cordic_start_rotate),
    .x_in         (vector_x[15:0]),
    .y_in         (vector_y[15:0]),
    .angle_in     (phase),
    .done         (cordic_done),
    .phasor_cos   (phasor_cos),
    .phasor_sin   (phasor_sin),
    .angle        (cordic_z)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope <= '0;
      phase <= '0;
    end else begin
      if ((state == NORM_SLOPE) && !normalize) begin
        slope <= '0;
      end else if ((state == VEC_SLOPE) && cordic_done) begin
        slope <= cordic_z;
      end
      if ((state == NORM_COMMON) && !normalize) begin
        phase <= '0;
      end else if ((state == VEC_COMMON) && cordic_done) begin
        phase <= cordic_z;
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  logic op_last;

  assign op_last = (state == JOIN_SQUARE) ? (op_step == 4'd8) : (op_step == 4'd15);
  assign copy_go = (state == JOIN_COPY) && (write_left == 0) && !finalize_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= EST_WAIT;
          end
        end

        EST_WAIT: begin
          if (arrived) begin
            if (prb != 0) begin
              state <= EST_SLOPE;
            end else if (r_old != 0) begin
              state <= EST_COMMON;
            end else begin
              state <= EST_FINISH;
            end
          end
        end

        EST_SLOPE: begin
          if (op_last) begin
            state <= (r_old != 0) ? EST_COMMON : EST_FINISH;
          end
        end

        EST_COMMON: begin
          if (issue && op_last) begin
            state <= EST_FINISH;
          end
        end

        EST_FINISH: begin
          if (write_left == 0) begin
            state <= last_prb ? EST_DRAIN : EST_WAIT;
          end
        end

        EST_DRAIN: begin
          if (pipeline_empty) begin
            state <= NORM_SLOPE;
          end
        end

        NORM_SLOPE: begin
          if (!normalize) begin
            state <= NORM_COMMON;
          end else if (cordic_start_vector) begin
            state <= VEC_SLOPE;
          end
        end

        VEC_SLOPE: begin
          if (cordic_done) begin
            state <= NORM_COMMON;
          end
        end

        NORM_COMMON: begin
          if (!normalize) begin
            state <= DECIDE;
          end else if (cordic_start_vector) begin
            state <= VEC_COMMON;
          end
        end

        VEC_COMMON: begin
          if (cordic_done) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          state <= ((r_old == 0) || restart_now) ? NOISE : ROTATE;
        end

        ROTATE: begin
          state <= ROTATE_WAIT;
        end

        ROTATE_WAIT: begin
          if (cordic_done) begin
            state <= NOISE;
          end
        end

        NOISE: begin
          state <= JOIN_LOAD;
        end

        JOIN_LOAD: begin
          if (fresh && estimate_loaded) begin
            state <= JOIN_SQUARE;
          end else if (!fresh && bundle_loaded) begin
            state <= JOIN_DEROTATE;
          end
        end

        JOIN_DEROTATE: begin
          if (op_last) begin
            state <= JOIN_SQUARE;
          end
        end

        JOIN_SQUARE: begin
          if (issue && op_last) begin
            state <= JOIN_COPY;
          end
        end

        JOIN_COPY: begin
          if (copy_go) begin
            state <= last_prb ? JOIN_WAIT : JOIN_LOAD;
          end
        end

        JOIN_WAIT: begin
          if ((write_left == 0) && pipeline_empty && scale_idle) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Counters
  logic prb_finished;

  assign prb_finished = ((state == EST_FINISH) && (write_left == 0)) || copy_go;

  always_ff @(posedge clk) begin
    if (start) begin
      prb      <= '0;
      prb_addr <= hop ? 8'd72 : 8'd0;
    end else if (state == NOISE) begin
      prb      <= '0;
      prb_addr <= hop_q ? 8'd72 : 8'd0;
    end else if (prb_finished) begin
      prb      <= prb + 1'b1;
      prb_addr <= prb_addr + 8'd12;
    end

    if (issue) begin
      op_step <= op_last ? 4'd0 : op_step + 1'b1;
    end else if (state != JOIN_SQUARE) begin
      op_step <= '0;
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
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      if (start) begin
        a_start_idle : assert (state == IDLE)
          else $error("phase_tracker: start while busy");
      end
      if (final_valid) begin
        a_estimate_loaded : assert (estimate_loaded)
          else $error("phase_tracker: join before its estimate was read");
      end
      if (estimate_valid && (estimate_index == 0)) begin
        a_file_overrun : assert ({1'b0, started} <= {1'b0, prb} + 4'd1)
          else $error("phase_tracker: estimate overruns the file");
      end
    end
  end

endmodule
