// ============================================================================
// pusch_carrier.sv : partition ports with an LLR valid that is never reset
// ============================================================================

module pusch_carrier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        re_valid,
  input  logic [63:0] re_data,
  input  logic        re_first,
  input  logic        re_sym,
  input  logic        re_slot,
  input  logic        re_swap,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_sel,
  input  logic [8:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [15:0] cfg_rdata,
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [15:0] llr_data,
  output logic        llr_last,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic [1:0] read_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= '0;
      llr_last   <= 1'b0;
    end else begin
      read_delay <= {read_delay[0], cfg_valid & cfg_sel & ~cfg_write};
      llr_last   <= 1'b0;
    end
  end

  // The valid flag loads only while the link is ready, and no reset reaches it.
  always_ff @(posedge clk) begin
    if (llr_ready && re_valid)
      llr_valid <= re_first;
  end

  assign cfg_rvalid = read_delay[1];
  assign cfg_rdata  = '0;
  assign llr_data   = '0;
  assign scan_out   = '0;

endmodule
