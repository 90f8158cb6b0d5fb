// ============================================================================
// sram_256x64.sv : single-port 64-bit SRAM wrapper
// ============================================================================

module sram_256x64 (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [63:0]     wdata,
  output logic [63:0]     rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Address check
  // An unknown address corrupts the whole macro, so every enabled access
  // must carry a known address and write enable.
  always_ff @(posedge clk) begin
    if (ce) begin
      assert (!$isunknown({we, addr}))
        else $error("sram_256x64: unknown address or write enable");
    end
  end

endmodule
