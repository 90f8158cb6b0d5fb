// ============================================================================
// gold_sequence.sv : length-31 Gold sequence, STEP bits a cycle
// ============================================================================

module gold_sequence #(
  parameter int STEP = 16
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            load,
  input  logic [30:0]     c_init,
  input  logic            advance,
  output logic            ready,
  output logic [STEP-1:0] bits
);

  // Sequence origin
  // After a load the generator first runs the 1600 steps of Nc on its own,
  // so that bits[0] is c(0) once ready rises.
  localparam int NC         = 1600;
  localparam int SKIP_STEPS = NC / STEP;

  if (NC % STEP != 0) begin : g_step_check
    $fatal(1, "gold_sequence: STEP must divide 1600");
  end

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_next;
  logic [30:0] x2_next;
  logic [STEP-1:0] out_bits;
  logic [$clog2(SKIP_STEPS+1)-1:0] skip_count;

  // STEP steps of both registers
  always_comb begin
    logic [30+STEP:0] s1;
    logic [30+STEP:0] s2;
    s1 = '0;
    s2 = '0;
    s1[30:0] = x1;
    s2[30:0] = x2;
    for (int n = 31; n < 31 + STEP; n++) begin
      s1[n] = s1[n-28] ^ s1[n-31];
      s2[n] = s2[n-28] ^ s2[n-29] ^ s2[n-30] ^ s2[n-31];
    end
    for (int n = 0; n < STEP; n++) begin
      out_bits[n] = s1[n] ^ s2[n];
    end
    x1_next = s1[30+STEP:STEP];
    x2_next = s2[30+STEP:STEP];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x1         <= 31'd1;
      x2         <= '0;
      skip_count <= '0;
    end else if (load) begin
      x1         <= 31'd1;
      x2         <= c_init;
      skip_count <= SKIP_STEPS[$bits(skip_count)-1:0];
    end else if (skip_count != 0 || advance) begin
      x1 <= x1_next;
      x2 <= x2_next;
      if (skip_count != 0) begin
        skip_count <= skip_count - 1'b1;
      end
    end
  end

  assign ready = (skip_count == 0);
  assign bits  = out_bits;

endmodule
