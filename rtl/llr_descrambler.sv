// ============================================================================
// llr_descrambler.sv : data scrambling sequence, restarted every repetition
// ============================================================================

module llr_descrambler (
  input  logic        clk,
  input  logic        restart,
  input  logic [30:0] c_init,
  input  logic        advance,
  input  logic        four_bits,
  output logic [3:0]  bits
);

  // ==========================================================================
  // Jump over Nc
  // ==========================================================================
  // Every repetition restarts the sequence at c(0), and running 1600 steps
  // each time would hold the combiner. x1 after Nc steps is a constant, and
  // x2 after Nc steps is a fixed linear map of c_init: bit b of x2 is the
  // parity of c_init under mask b, taken from 1600 steps of the x2
  // recurrence from each unit vector.
  localparam logic [30:0] X1_AT_NC = 31'h5e485840;

  localparam logic [30:0] X2_JUMP [31] = '{
    31'h0099110e, 31'h0132221c, 31'h02644438, 31'h04c88870,
    31'h099110e0, 31'h132221c0, 31'h26444380, 31'h4c888700,
    31'h19110e0f, 31'h32221c1e, 31'h6444383c, 31'h48887077,
    31'h1110e0e1, 31'h2221c1c2, 31'h44438384, 31'h08870707,
    31'h110e0e0e, 31'h221c1c1c, 31'h44383838, 31'h0870707f,
    31'h10e0e0fe, 31'h21c1c1fc, 31'h438383f8, 31'h070707ff,
    31'h0e0e0ffe, 31'h1c1c1ffc, 31'h38383ff8, 31'h70707ff0,
    31'h60e0ffef, 31'h41c1ffd1, 31'h0383ffad
  };

  logic [30:0] x2_at_nc;

  always_comb begin
    for (int b = 0; b < 31; b++) begin
      x2_at_nc[b] = ^(X2_JUMP[b] & c_init);
    end
  end

  // ==========================================================================
  // Generator
  // ==========================================================================
  logic [30:0] x1;
  logic [30:0] x2;
  logic [34:0] x1_ext;
  logic [34:0] x2_ext;

  always_comb begin
    x1_ext = {4'b0000, x1};
    x2_ext = {4'b0000, x2};
    for (int n = 31; n < 35; n++) begin
      x1_ext[n] = x1_ext[n-28] ^ x1_ext[n-31];
      x2_ext[n] = x2_ext[n-28] ^ x2_ext[n-29] ^ x2_ext[n-30] ^ x2_ext[n-31];
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      x1 <= X1_AT_NC;
      x2 <= x2_at_nc;
    end else if (advance) begin
      x1 <= four_bits ? x1_ext[34:4] : x1_ext[32:2];
      x2 <= four_bits ? x2_ext[34:4] : x2_ext[32:2];
    end
  end

  assign bits = x1[3:0] ^ x2[3:0];

endmodule
