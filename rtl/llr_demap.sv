// ============================================================================
// llr_demap.sv : QPSK and 16QAM soft values with LLR gain
// ============================================================================

module llr_demap (
  input  logic               clk,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  input  logic [19:0]        thr_gain,
  input  logic [7:0]         gain,
  output logic signed [7:0]  llr [4]
);

  function automatic logic signed [7:0] clamp127(input logic signed [24:0] value);
    logic signed [12:0] scaled;
    scaled = 13'(value >>> 12);
    if (scaled > 13'sd127) begin
      return 8'sd127;
    end
    if (scaled < -13'sd127) begin
      return -8'sd127;
    end
    return scaled[7:0];
  endfunction

  // (thr - |x|) G is formed as thr G + x' G + c with x' = x for negative x
  // and x' = ~x (that is -x - 1) otherwise, where c = G corrects the -1.
  // This keeps the absolute value out of the multiplier's cycle.
  function automatic logic signed [24:0] level_product(
    input logic signed [15:0] x,
    input logic [19:0]        level_gain,
    input logic [7:0]         g
  );
    logic signed [15:0] folded;
    logic signed [8:0]  g_signed;
    folded   = x[15] ? x : ~x;
    g_signed = $signed({1'b0, g});
    return 25'(level_gain) + 25'(folded * g_signed) + (x[15] ? 25'sd0 : 25'(g));
  endfunction

  logic signed [8:0] g_signed;

  assign g_signed = $signed({1'b0, gain});

  always_ff @(posedge clk) begin
    llr[0] <= clamp127(25'(x_i * g_signed));
    llr[1] <= clamp127(25'(x_q * g_signed));
    llr[2] <= clamp127(level_product(x_i, thr_gain, gain));
    llr[3] <= clamp127(level_product(x_q, thr_gain, gain));
  end

endmodule
