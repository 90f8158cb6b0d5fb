// ============================================================================
// mmse_combiner.sv : MMSE branch combining and scaling
// ============================================================================

module mmse_combiner
  import pusch_pkg::LANES;
  import pusch_pkg::BEATS;
#(
  parameter int TAG_W = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                issue,
  input  logic [TAG_W-1:0]    issue_tag,
  input  logic [4:0]          issue_r,
  input  logic [7:0]          issue_gain,

  input  logic [127:0]        re_rdata,
  input  logic [127:0]        bundle_rdata,
  input  logic [31:0]         scale_rdata,

  output logic                x_valid,
  output logic [TAG_W-1:0]    x_tag,
  output logic signed [15:0]  x_i,
  output logic signed [15:0]  x_q,
  output logic [19:0]         x_thr_gain
);

  // ==========================================================================
  // Pipeline timing
  // ==========================================================================
  // Edge 0 is the issue cycle, edge 1 registers the macro outputs. Branch
  // group g forms its partial products at edge 2 + g and is added into the
  // accumulator at edge 3 + g, so z is complete at edge 2 + BEATS and x at
  // edge 4 + BEATS.
  localparam int GROUPS    = BEATS;
  localparam int Z_EDGE    = 2 + GROUPS;
  localparam int X_EDGE    = 4 + GROUPS;

  logic [X_EDGE:0]  valid_pipe;
  logic [TAG_W-1:0] tag_pipe [X_EDGE+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[X_EDGE-1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= issue_tag;
    for (int k = 1; k <= X_EDGE; k++) begin
      tag_pipe[k] <= tag_pipe[k-1];
    end
  end

  // Issue-cycle operands
  logic [4:0] r_issued;
  logic [7:0] gain_issued;

  always_ff @(posedge clk) begin
    if (issue) begin
      r_issued    <= issue_r;
      gain_issued <= issue_gain;
    end
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic busy;
  logic gated_clk;

  assign busy = |valid_pipe[X_EDGE-1:0];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Macro output registers
  // ==========================================================================
  // The macro outputs go straight into these registers. They hold until the
  // next RE arrives, BEATS cycles later, which covers every branch group.
  logic [127:0] re_word;
  logic [127:0] bundle_word;
  logic [31:0]  scale_word;
  logic [4:0]   r_held;
  logic [7:0]   gain_held;

  always_ff @(posedge gated_clk) begin
    if (valid_pipe[0]) begin
      re_word     <= re_rdata;
      bundle_word <= bundle_rdata;
      scale_word  <= scale_rdata;
      r_held      <= r_issued;
      gain_held   <= gain_issued;
    end
  end

  // ==========================================================================
  // Branch products
  // ==========================================================================
  // B is split into a signed high byte and an unsigned low byte, so that each
  // stage-one product is 16 x 8 bits. The halves meet again in the
  // accumulator. Every lane keeps its own copy of the group select for the
  // RE and bundle operands, because one select would drive some 130 muxes.
  logic [GROUPS-1:0] add_select;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      add_select[g] = valid_pipe[2+g];
    end
  end

  logic signed [23:0] partial [LANES][8];
  logic               lane_used [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [GROUPS-1:0]  re_select;
    logic [GROUPS-1:0]  bundle_select;
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;
    logic signed [15:0] b_i;
    logic signed [15:0] b_q;
    logic               used;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        re_select     <= '0;
        bundle_select <= '0;
      end else begin
        re_select     <= valid_pipe[GROUPS-1:0];
        bundle_select <= valid_pipe[GROUPS-1:0];
      end
    end

    // Branch of this lane in the active group
    always_comb begin
      y_i  = '0;
      y_q  = '0;
      b_i  = '0;
      b_q  = '0;
      used = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        if (g * LANES + lane < 4) begin
          y_i  = y_i | ({16{re_select[g]}} & re_word[32*(g*LANES+lane) +: 16]);
          y_q  = y_q | ({16{re_select[g]}} & re_word[32*(g*LANES+lane)+16 +: 16]);
          b_i  = b_i | ({16{bundle_select[g]}} & bundle_word[32*(g*LANES+lane) +: 16]);
          b_q  = b_q | ({16{bundle_select[g]}} & bundle_word[32*(g*LANES+lane)+16 +: 16]);
          used = used | re_select[g];
        end
      end
    end

    logic signed [8:0] b_i_low;
    logic signed [8:0] b_q_low;
    logic signed [7:0] b_i_high;
    logic signed [7:0] b_q_high;

    assign b_i_low  = $signed({1'b0, b_i[7:0]});
    assign b_q_low  = $signed({1'b0, b_q[7:0]});
    assign b_i_high = b_i[15:8];
    assign b_q_high = b_q[15:8];

    // Products, in the order zI low, zI high, zQ low, zQ high
    always_ff @(posedge gated_clk) begin
      partial[lane][0] <= 24'(y_i * b_i_low);
      partial[lane][1] <= 24'(y_q * b_q_low);
      partial[lane][2] <= 24'(y_i * b_i_high);
      partial[lane][3] <= 24'(y_q * b_q_high);
      partial[lane][4] <= 24'(y_q * b_i_low);
      partial[lane][5] <= -24'(y_i * b_q_low);
      partial[lane][6] <= 24'(y_q * b_i_high);
      partial[lane][7] <= -24'(y_i * b_q_high);
      lane_used[lane]  <= used;
    end
  end

  // ==========================================================================
  // Branch sum
  // ==========================================================================
  logic signed [34:0] z_i;
  logic signed [34:0] z_q;
  logic signed [34:0] group_i;
  logic signed [34:0] group_q;
  logic               first_group;

  always_comb begin
    group_i = '0;
    group_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_used[lane]) begin
        group_i = group_i + 35'(partial[lane][0]) + 35'(partial[lane][1])
                + (35'(partial[lane][2]) <<< 8) + (35'(partial[lane][3]) <<< 8);
        group_q = group_q + 35'(partial[lane][4]) + 35'(partial[lane][5])
                + (35'(partial[lane][6]) <<< 8) + (35'(partial[lane][7]) <<< 8);
      end
    end
  end

  assign first_group = add_select[0];

  always_ff @(posedge gated_clk) begin
    if (|add_select) begin
      z_i <= (first_group ? 35'sd0 : z_i) + group_i;
      z_q <= (first_group ? 35'sd0 : z_q) + group_q;
    end
  end

  // ==========================================================================
  // Scale operands
  // ==========================================================================
  // Taken in the last cycle that the scale word is held. With two or more
  // groups they are still held when the scale multiply starts, and with one
  // group they need a second register.
  logic [17:0]       m;
  logic [5:0]        shift;
  logic [19:0]       thr_gain;
  logic [17:0]       m_held;
  logic [5:0]        shift_held;
  logic [19:0]       thr_gain_held;
  logic signed [6:0] shift_raw;
  logic [13:0]       recip;
  logic signed [5:0] exponent;
  logic [11:0]       thr;

  assign recip    = scale_word[13:0];
  assign exponent = scale_word[19:14];
  assign thr      = scale_word[31:20];

  // The right shift of P << 7 by e + 11 equals the shift of P by 4 + e.
  // Exponents below -11 never come from the scale unit and count as -11.
  assign shift_raw = 7'(exponent) + 7'sd11;

  always_ff @(posedge gated_clk) begin
    if (valid_pipe[GROUPS]) begin
      m        <= r_held * recip;
      shift    <= shift_raw[6] ? 6'd0 : shift_raw[5:0];
      thr_gain <= thr * gain_held;
    end
  end

  if (GROUPS == 1) begin : g_operand_hold
    always_ff @(posedge gated_clk) begin
      if (valid_pipe[GROUPS+1]) begin
        m_held        <= m;
        shift_held    <= shift;
        thr_gain_held <= thr_gain;
      end
    end
  end else begin : g_operand_direct
    assign m_held        = m;
    assign shift_held    = shift;
    assign thr_gain_held = thr_gain;
  end

  // ==========================================================================
  // Scale multiply
  // ==========================================================================
  // m is split into two 9-bit halves, each multiplied by a = z >> 12.
  logic signed [22:0] a_i;
  logic signed [22:0] a_q;
  logic signed [9:0]  m_low;
  logic signed [9:0]  m_high;
  logic signed [32:0] product_i_low;
  logic signed [32:0] product_i_high;
  logic signed [32:0] product_q_low;
  logic signed [32:0] product_q_high;
  logic [5:0]         shift_last;
  logic [19:0]        thr_gain_last;

  assign a_i    = z_i[34:12];
  assign a_q    = z_q[34:12];
  assign m_low  = $signed({1'b0, m_held[8:0]});
  assign m_high = $signed({1'b0, m_held[17:9]});

  always_ff @(posedge gated_clk) begin
    if (valid_pipe[Z_EDGE]) begin
      product_i_low  <= a_i * m_low;
      product_i_high <= a_i * m_high;
      product_q_low  <= a_q * m_low;
      product_q_high <= a_q * m_high;
      shift_last     <= shift_held;
      thr_gain_last  <= thr_gain_held;
    end
  end

  // ==========================================================================
  // Shift and saturation
  // ==========================================================================
  // The overflow test looks at the unshifted value through a mask, so that
  // it runs beside the shifter rather than after it.
  function automatic logic signed [15:0] scale_out(
    input logic signed [32:0] low,
    input logic signed [32:0] high,
    input logic [5:0]         amount
  );
    logic signed [41:0] product;
    logic signed [48:0] widened;
    logic signed [15:0] shifted;
    logic [48:0]        upper_mask;
    logic               overflow;
    product    = (42'(high) <<< 9) + 42'(low);
    widened    = 49'(product) <<< 7;
    shifted    = 16'(widened >>> amount);
    upper_mask = {49{1'b1}} << (7'd15 + 7'(amount));
    overflow   = |((widened ^ {49{widened[48]}}) & upper_mask);
    if (!overflow) begin
      return shifted;
    end
    return widened[48] ? 16'sh8000 : 16'sh7fff;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (valid_pipe[Z_EDGE+1]) begin
      x_i        <= scale_out(product_i_low, product_i_high, shift_last);
      x_q        <= scale_out(product_q_low, product_q_high, shift_last);
      x_thr_gain <= thr_gain_last;
    end
  end

  assign x_valid = valid_pipe[X_EDGE];
  assign x_tag   = tag_pipe[X_EDGE];

endmodule
