// ============================================================================
// fakeram_256x128.v : single-port 256x128 SRAM model with access log
// ============================================================================
`timescale 1ns/1ps

module fakeram_256x128 (
  output reg [127:0]  rd_out,
  input      [7:0]    addr_in,
  input               we_in,
  input      [127:0]  wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] memory [0:255];
  reg          log_accesses;
  integer      word;

  initial log_accesses = $test$plusargs("macro_log");

  // Read before write, as in the kit's model. An unknown address or write
  // enable spoils every word, and a cycle without ce_in reads x, so that the
  // design cannot rely on data that it did not ask for.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= 'x;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
        if (we_in)
          memory[addr_in] <= wd_in;
      end
      if (log_accesses)
        $display("MACRO %0.3f %m %s %h %h", $realtime, we_in ? "W" : "R", addr_in, wd_in);
    end else begin
      rd_out <= 'x;
      if (ce_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= 'x;
    end
  end

endmodule
