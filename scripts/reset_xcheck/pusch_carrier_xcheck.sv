// ============================================================================
// pusch_carrier_xcheck.sv : control outputs of pusch_carrier known after reset
// ============================================================================
`timescale 1ns/1ps

module pusch_carrier_xcheck;

  localparam real CLK_PERIOD = 0.889;
  localparam real RESET_NS   = 40.0;
  localparam real WATCH_NS   = 400.0;
  localparam int  OUTPUTS    = 3;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  // Every input that a qualifier leaves unread is x, so that it can only
  // reach a control output through a fault.
  logic        re_valid  = 1'b0;
  logic [63:0] re_data   = 'x;
  logic        re_first  = 1'bx;
  logic        re_sym    = 1'bx;
  logic        re_slot   = 1'bx;
  logic        re_swap   = 1'bx;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'bx;
  logic        cfg_sel   = 1'bx;
  logic [8:0]  cfg_addr  = 'x;
  logic [15:0] cfg_wdata = 'x;
  logic        llr_ready = 1'b1;
  logic [3:0]  scan_in   = 'x;

  // Outputs
  logic        cfg_rvalid;
  logic [15:0] cfg_rdata;
  logic        llr_valid;
  logic [15:0] llr_data;
  logic        llr_last;
  logic [3:0]  scan_out;

  pusch_carrier dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .re_valid   (re_valid),
    .re_data    (re_data),
    .re_first   (re_first),
    .re_sym     (re_sym),
    .re_slot    (re_slot),
    .re_swap    (re_swap),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_sel    (cfg_sel),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Watch
  // --------------------------------------------------------------------------
  string       names [OUTPUTS] = '{"cfg_rvalid", "llr_valid", "llr_last"};
  logic [OUTPUTS-1:0] watched;
  assign watched = {llr_last, llr_valid, cfg_rvalid};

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
  // Register read of the ID register
  // --------------------------------------------------------------------------
  task automatic read_id();
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_sel   <= 1'b1;
    cfg_addr  <= 9'd0;
    @(posedge clk);
    cfg_valid <= 1'b0;
    cfg_write <= 1'bx;
    cfg_sel   <= 1'bx;
    cfg_addr  <= 'x;
  endtask

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  task automatic phase(string name);
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
    end
    checking = 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    #(RESET_NS);
    @(posedge clk);
    rst_n <= 1'b1;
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
    phase("first");
    phase("second");
    if (failures) begin
      $error("%0d control outputs were unknown after reset", failures);
      $display("XCHECK FAIL");
    end else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
