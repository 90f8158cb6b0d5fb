// ============================================================================
// pusch_top_latency.sv : one granted slot for the latency measurement
// ============================================================================
`timescale 1ns/1ps

module pusch_top_latency;

  localparam real CLK_PERIOD  = 0.889;
  localparam real PCLK_PERIOD = 10.0;
  localparam int  CARRIERS    = 8;

  // --------------------------------------------------------------------------
  // Grant of carrier 0
  // --------------------------------------------------------------------------
  // QPSK over six PRBs a hop, fourteen symbols with DMRS in 2, 6, 7 and 11,
  // one repetition and no filler. With Ncb = 50 Zc = 1600 above the 1440
  // bits of the slot, LLR i of data RE j lands at position i C + j.
  localparam int          NPRB       = 6;
  localparam int          PRB1       = 0;
  localparam int          PRB2       = 6;
  localparam int          FIRST_SYM  = 0;
  localparam int          SYMBOLS    = 14;
  localparam logic [13:0] DMRS_MASK  = 14'b00_1000_1100_0100;
  localparam int          ZC         = 32;
  localparam int          GRID       = 12 * (PRB2 + NPRB);
  localparam int          LAST_CYCLE = 60000;

  localparam logic [31:0] GRANT      = NPRB | (FIRST_SYM << 8) | (SYMBOLS << 12) | (1 << 16) | (1 << 24);
  localparam logic [31:0] PRB        = PRB1 | (PRB2 << 16);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.217;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic [CARRIERS-1:0] re_valid = '0;
  logic [127:0]        re_data  = '0;
  logic                re_sym   = 1'b0;
  logic                re_slot  = 1'b0;
  logic                apb_psel    = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite  = 1'b0;
  logic [15:0]         apb_paddr   = '0;
  logic [31:0]         apb_pwdata  = '0;

  logic [63:0] llr_tdata;
  logic        llr_tvalid;
  logic        llr_tlast;
  logic [2:0]  llr_tid;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  pusch_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .re0_valid   (re_valid[0]), .re0_data (re_data), .re0_sym (re_sym), .re0_slot (re_slot),
    .re1_valid   (re_valid[1]), .re1_data ('0),      .re1_sym (1'b0),   .re1_slot (1'b0),
    .re2_valid   (re_valid[2]), .re2_data ('0),      .re2_sym (1'b0),   .re2_slot (1'b0),
    .re3_valid   (re_valid[3]), .re3_data ('0),      .re3_sym (1'b0),   .re3_slot (1'b0),
    .re4_valid   (re_valid[4]), .re4_data ('0),      .re4_sym (1'b0),   .re4_slot (1'b0),
    .re5_valid   (re_valid[5]), .re5_data ('0),      .re5_sym (1'b0),   .re5_slot (1'b0),
    .re6_valid   (re_valid[6]), .re6_data ('0),      .re6_sym (1'b0),   .re6_slot (1'b0),
    .re7_valid   (re_valid[7]), .re7_data ('0),      .re7_sym (1'b0),   .re7_slot (1'b0),
    .llr_tdata   (llr_tdata),
    .llr_tvalid  (llr_tvalid),
    .llr_tready  (1'b1),
    .llr_tlast   (llr_tlast),
    .llr_tid     (llr_tid),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Log
  // --------------------------------------------------------------------------
  // A beat is logged at the edge that samples it at the top's input register.
  int symbol;
  int subcarrier;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (re_valid[0])
      $display("BEAT %0.3f %0d %0d %h", $realtime, symbol, subcarrier, re_data);
  end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------
  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    apb_psel   <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr  <= addr;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      $error("APB write of %h to %h was not accepted", data, addr);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // RE stream 0
  // --------------------------------------------------------------------------
  // Each branch carries 13-bit I and Q, so that no stage saturates.
  function automatic logic [127:0] random_re();
    logic [127:0] word;
    for (int part = 0; part < 8; part++)
      word[16 * part +: 16] = 16'($signed(13'($urandom)));
    return word;
  endfunction

  task automatic send_slot();
    for (symbol = 0; symbol < 14; symbol++) begin
      for (subcarrier = 0; subcarrier < GRID; subcarrier++) begin
        @(posedge clk);
        #(CLK_PERIOD / 8);
        re_valid[0] = 1'b1;
        re_data     = random_re();
        re_sym      = (subcarrier == 0);
        re_slot     = (subcarrier == 0) && (symbol == 0);
        @(posedge clk);
        #(CLK_PERIOD / 8);
        re_valid[0] = 1'b0;
        re_sym      = 1'b0;
        re_slot     = 1'b0;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    void'($urandom(11));
    $display("PERIOD %0.3f", CLK_PERIOD);
    $display("GRANT nprb=%0d prb1=%0d prb2=%0d first=%0d symbols=%0d dmrs=%0h qm=2 zc=%0d",
             NPRB, PRB1, PRB2, FIRST_SYM, SYMBOLS, DMRS_MASK, ZC);

    #40;
    rst_n   = 1'b1;
    presetn = 1'b1;

    // Partition 0 shadow set, then the top's grant entry and its commit
    apb_write(16'h1004, GRANT);
    apb_write(16'h1008, PRB);
    apb_write(16'h100C, 32'(DMRS_MASK));
    apb_write(16'h1010, 32'h0000_0155);
    apb_write(16'h1014, 32'h0014_0100);
    apb_write(16'h1018, 32'h0012_4601);
    apb_write(16'h101C, 32'(ZC));
    apb_write(16'h1020, 32'h0000_0000);
    apb_write(16'h1024, 32'h00FF_0040);
    apb_write(16'h1028, 32'h0000_7FFF);
    apb_write(16'h0100, PRB);
    apb_write(16'h0104, GRANT);
    apb_write(16'h0004, 32'h0000_0001);

    send_slot();

    // Until the packet of carrier 0 has left
    while (!(llr_tvalid === 1'b1 && llr_tlast === 1'b1) && cycle < LAST_CYCLE)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (cycle >= LAST_CYCLE)
      $display("DONE timeout at cycle %0d", cycle);
    else
      $display("DONE packet at cycle %0d", cycle);
    $finish;
  end

endmodule
