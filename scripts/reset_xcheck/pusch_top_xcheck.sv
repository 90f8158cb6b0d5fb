// ============================================================================
// pusch_top_xcheck.sv : control outputs of pusch_top known after reset
// ============================================================================
`timescale 1ns/1ps

module pusch_top_xcheck;

  localparam real CLK_PERIOD  = 0.889;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_NS    = 40.0;
  localparam real WATCH_NS    = 400.0;
  localparam int  CARRIERS    = 8;
  localparam int  OUTPUTS     = 4;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // pclk starts at an odd phase, since it is asynchronous to clk
  initial begin
    #3.217;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  // Every input that a qualifier leaves unread is x, so that it can only
  // reach a control output through a fault.
  logic [CARRIERS-1:0] re_valid = '0;
  logic [127:0]        re_data [CARRIERS];
  logic [CARRIERS-1:0] re_sym   = 'x;
  logic [CARRIERS-1:0] re_slot  = 'x;
  logic                llr_tready  = 1'b1;
  logic                apb_psel    = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite  = 1'bx;
  logic [15:0]         apb_paddr   = 'x;
  logic [31:0]         apb_pwdata  = 'x;
  logic [7:0]          scan_in     = 'x;

  initial begin
    for (int k = 0; k < CARRIERS; k++) re_data[k] = 'x;
  end

  // Outputs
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
    .re0_valid   (re_valid[0]), .re0_data (re_data[0]), .re0_sym (re_sym[0]), .re0_slot (re_slot[0]),
    .re1_valid   (re_valid[1]), .re1_data (re_data[1]), .re1_sym (re_sym[1]), .re1_slot (re_slot[1]),
    .re2_valid   (re_valid[2]), .re2_data (re_data[2]), .re2_sym (re_sym[2]), .re2_slot (re_slot[2]),
    .re3_valid   (re_valid[3]), .re3_data (re_data[3]), .re3_sym (re_sym[3]), .re3_slot (re_slot[3]),
    .re4_valid   (re_valid[4]), .re4_data (re_data[4]), .re4_sym (re_sym[4]), .re4_slot (re_slot[4]),
    .re5_valid   (re_valid[5]), .re5_data (re_data[5]), .re5_sym (re_sym[5]), .re5_slot (re_slot[5]),
    .re6_valid   (re_valid[6]), .re6_data (re_data[6]), .re6_sym (re_sym[6]), .re6_slot (re_slot[6]),
    .re7_valid   (re_valid[7]), .re7_data (re_data[7]), .re7_sym (re_sym[7]), .re7_slot (re_slot[7]),
    .llr_tdata   (llr_tdata),
    .llr_tvalid  (llr_tvalid),
    .llr_tready  (llr_tready),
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
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Watch
  // --------------------------------------------------------------------------
  string       names [OUTPUTS] = '{"llr_tvalid", "llr_tlast", "apb_pready", "apb_pslverr"};
  logic [OUTPUTS-1:0] watched;
  assign watched = {apb_pslverr, apb_pready, llr_tlast, llr_tvalid};

  logic    checking = 1'b0;
  int      samples [OUTPUTS];
  int      unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int      failures = 0;

  always @(negedge clk) begin
    if (checking) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        samples[i]++;
        if ($isunknown(watched[i])) begin
          if (unknown[i] == 0) first_unknown[i] = $realtime;
          unknown[i]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB read of the ID register
  // --------------------------------------------------------------------------
  task automatic read_id();
    int cycles = 0;
    @(posedge pclk);
    apb_psel   <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr  <= 16'h0000;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 50);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'bx;
    apb_paddr   <= 'x;
  endtask

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  task automatic phase(string name, bit reset_clk, bit reset_apb);
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
    end
    checking = 1'b0;
    if (reset_clk) rst_n = 1'b0;
    if (reset_apb) presetn = 1'b0;
    #(RESET_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    #(WATCH_NS / 2);
    read_id();
    #(WATCH_NS / 2);
    checking = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0)
        $display("%14s %12s %8d %8d  %12s  pass", name, names[i], samples[i], unknown[i], "-");
      else begin
        $display("%14s %12s %8d %8d  %9.3f ns  FAIL", name, names[i], samples[i], unknown[i], first_unknown[i]);
        failures++;
      end
    end
  endtask

  initial begin
    $display("%14s %12s %8s %8s  %12s  result", "reset", "output", "samples", "unknown", "first x");
    phase("both", 1'b1, 1'b1);
    phase("rst_n alone", 1'b1, 1'b0);
    phase("presetn alone", 1'b0, 1'b1);
    if (failures) begin
      $error("%0d control outputs were unknown after reset", failures);
      $display("XCHECK FAIL");
    end else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
