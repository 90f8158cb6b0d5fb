// ============================================================================
// re_buffer.sv : one-slot RE store of four 256x128 macros
// ============================================================================

module re_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // Ingest write
  input  logic         wr_en,
  input  logic [9:0]   wr_addr,
  input  logic [127:0] wr_data,

  // Read
  input  logic         rd_en,
  input  logic [9:0]   rd_addr,
  output logic [127:0] rd_data
);

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic [127:0] macro_rdata [4];
  logic [3:0]   read_select;

  for (genvar q = 0; q < 4; q++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = wr_en && (wr_addr[9:8] == 2'(q));
    assign read_here  = rd_en && (rd_addr[9:8] == 2'(q));

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (write_here ? wr_addr[7:0] : rd_addr[7:0]),
      .wdata (wr_data),
      .rdata (macro_rdata[q])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select[q] <= 1'b0;
      end else begin
        read_select[q] <= read_here;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // The select is a register, so the macro output passes one AND-OR level
  // on its way to the reader's input register.
  always_comb begin
    rd_data = '0;
    for (int q = 0; q < 4; q++) begin
      rd_data = rd_data | (macro_rdata[q] & {128{read_select[q]}});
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

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Ingest owns its macro in the write cycle, so a read may never meet it.
  a_port_conflict : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (wr_en && rd_en) |-> (wr_addr[9:8] != rd_addr[9:8]))
    else $error("re_buffer: read and write on one macro");

  a_read_range : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    rd_en |-> (rd_addr < 10'd1008))
    else $error("re_buffer: read beyond the slot");

endmodule
