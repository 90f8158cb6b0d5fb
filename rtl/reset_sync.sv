// ============================================================================
// reset_sync.sv : two-flop reset synchronizer, both edges synchronous
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Raw reset as data
  // The reset is sampled like any asynchronous signal, so assertion and
  // release both reach the logic on a clock edge.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
