// ============================================================================
// multiplier.sv : two-stage signed 17x17 multiplier
// ============================================================================

module multiplier (
  input  logic               clk,
  input  logic signed [16:0] a,
  input  logic signed [16:0] b,
  output logic signed [33:0] product
);

  logic signed [25:0] partial_low;
  logic signed [25:0] partial_high;
  logic signed [33:0] low_extended;
  logic signed [33:0] high_extended;

  // Partial products
  // b is split at bit 8 so that each half has nine rows of partial products.
  always_ff @(posedge clk) begin
    partial_low  <= a * $signed({1'b0, b[7:0]});
    partial_high <= a * $signed(b[16:8]);
  end

  // Sum
  assign low_extended  = 34'(partial_low);
  assign high_extended = 34'(partial_high);

  always_ff @(posedge clk) begin
    product <= low_extended + (high_extended <<< 8);
  end

endmodule
