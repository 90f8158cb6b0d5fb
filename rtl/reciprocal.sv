// ============================================================================
// reciprocal.sv : restoring division floor(2^24 / divisor)
// ============================================================================

module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] divisor,
  output logic        busy,
  output logic [13:0] quotient
);

  logic [12:0] remainder;
  logic [3:0]  step;
  logic [13:0] trial;
  logic        fits;

  // Trial subtraction
  // Quotient bits 24 to 14 are zero for a divisor of 2048 or more, so the
  // division starts at bit 13 with the partial remainder 2^11 already shifted.
  assign trial = {1'b0, remainder} - {2'b00, divisor};
  assign fits  = !trial[13];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 4'd13;
    end else if (busy) begin
      step <= step - 1'b1;
      if (step == 0) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 13'd2048;
    end else if (busy) begin
      remainder <= fits ? (trial[12:0] << 1) : (remainder << 1);
      quotient  <= {quotient[12:0], fits};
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

  // Checks
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && start) begin
      a_divisor_range : assert (divisor[11])
        else $error("reciprocal: divisor below 2048");
    end
  end

endmodule
