// ============================================================================
// pusch_tb.sv : self-checking testbench of pusch_top
// ============================================================================

`timescale 1ns/1ps

module pusch_tb;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  localparam int STREAMS   = 8;
  localparam int CMD_WORDS = 1 << 14;
  localparam int RE_WORDS  = 1 << 16;
  localparam int LLR_WORDS = 1 << 15;
  localparam int GROUPS    = 16;

  localparam logic [31:0] CMD_MAGIC = 32'h5055_5343;

  // stream record fields
  localparam int REC_SYM     = 128;
  localparam int REC_SLOT    = 129;
  localparam int REC_HOLD    = 130;
  localparam int REC_GRANTED = 131;

  // commands
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_RESET       = 8'h01;
  localparam logic [7:0] OP_WRITE       = 8'h02;
  localparam logic [7:0] OP_READ        = 8'h03;
  localparam logic [7:0] OP_POLL        = 8'h04;
  localparam logic [7:0] OP_WAIT_CLK    = 8'h05;
  localparam logic [7:0] OP_WAIT_BEAT   = 8'h06;
  localparam logic [7:0] OP_GO          = 8'h07;
  localparam logic [7:0] OP_EXPECT      = 8'h08;
  localparam logic [7:0] OP_EXPECT_ALT  = 8'h09;
  localparam logic [7:0] OP_WAIT_PKT    = 8'h0A;
  localparam logic [7:0] OP_WAIT_RX     = 8'h0B;
  localparam logic [7:0] OP_READY       = 8'h0C;
  localparam logic [7:0] OP_RACE        = 8'h0D;
  localparam logic [7:0] OP_SAMPLE      = 8'h0E;
  localparam logic [7:0] OP_OUTCOMES    = 8'h0F;
  localparam logic [7:0] OP_FIGURE      = 8'h10;
  localparam logic [7:0] OP_SWEEP       = 8'h11;
  localparam logic [7:0] OP_NOTE        = 8'h12;
  localparam logic [7:0] OP_WAIT_DONE   = 8'h13;
  localparam logic [7:0] OP_ORDER       = 8'h14;
  localparam logic [7:0] OP_DROP_CHECK  = 8'h15;

  // APB response policy
  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ANY   = 2;

  localparam logic [31:0] TOP_ID       = 32'h5055_0001;
  localparam logic [31:0] PARTITION_ID = 32'h5043_0001;

  localparam int APB_TIMEOUT_PCLK = 400;

  // partition 7's ID, at the far end of the register bus
  localparam logic [15:0] FAR_ID_ADDR = 16'h2C00;

  logic [95:0]  cmd_mem [CMD_WORDS];
  logic [143:0] re_mem  [RE_WORDS];
  logic [63:0]  llr_mem [LLR_WORDS];

  string  test_name;
  bit     trace;
  int     cmd_count;
  longint watchdog_cycles;
  logic   cases_loaded = 1'b0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  real  period_ns;
  real  clk_high_ns;
  real  clk_low_ns;

  initial begin
    int period_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps   = int'(period_ns * 1000.0);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns  = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // pclk starts at an odd phase so that its edges drift against clk
  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         re_valid [STREAMS];
  logic [127:0] re_data  [STREAMS];
  logic         re_sym   [STREAMS];
  logic         re_slot  [STREAMS];

  logic [63:0]  llr_tdata;
  logic         llr_tvalid;
  logic         llr_tready;
  logic         llr_tlast;
  logic [2:0]   llr_tid;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in   = '0;

  pusch_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .re0_valid   (re_valid[0]),
    .re0_data    (re_data[0]),
    .re0_sym     (re_sym[0]),
    .re0_slot    (re_slot[0]),
    .re1_valid   (re_valid[1]),
    .re1_data    (re_data[1]),
    .re1_sym     (re_sym[1]),
    .re1_slot    (re_slot[1]),
    .re2_valid   (re_valid[2]),
    .re2_data    (re_data[2]),
    .re2_sym     (re_sym[2]),
    .re2_slot    (re_slot[2]),
    .re3_valid   (re_valid[3]),
    .re3_data    (re_data[3]),
    .re3_sym     (re_sym[3]),
    .re3_slot    (re_slot[3]),
    .re4_valid   (re_valid[4]),
    .re4_data    (re_data[4]),
    .re4_sym     (re_sym[4]),
    .re4_slot    (re_slot[4]),
    .re5_valid   (re_valid[5]),
    .re5_data    (re_data[5]),
    .re5_sym     (re_sym[5]),
    .re5_slot    (re_slot[5]),
    .re6_valid   (re_valid[6]),
    .re6_data    (re_data[6]),
    .re6_sym     (re_sym[6]),
    .re6_slot    (re_slot[6]),
    .re7_valid   (re_valid[7]),
    .re7_data    (re_data[7]),
    .re7_sym     (re_sym[7]),
    .re7_slot    (re_slot[7]),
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  // declared with values, so that a random start of the bench cannot skip them
  int errors   = 0;
  bit run_over = 1'b0;

  function automatic string now_ns();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  // $finish takes effect at the end of the time step, so later messages are cut here
  task automatic finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish(0);
  endtask

  task automatic fail(input string message);
    if (run_over)
      return;
    errors++;
    $display("BENCH FAIL at %s: %s", now_ns(), message);
    if (errors >= 10)
      finish_run();
  endtask

  initial begin
    wait (cases_loaded);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Case loading
  // --------------------------------------------------------------------------
  int unsigned stream_first [STREAMS];
  int unsigned stream_count [STREAMS];

  task automatic load_file(input string path, input int kind);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
    $fclose(handle);
    case (kind)
      0: $readmemh(path, cmd_mem);
      1: $readmemh(path, re_mem);
      default: $readmemh(path, llr_mem);
    endcase
  endtask

  initial begin
    int seed;

    watchdog_cycles = 64'd4_000_000;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
      finish_run();
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    load_file({"tests/cases/", test_name, "_cmd.hex"}, 0);
    load_file({"tests/cases/", test_name, "_re.hex"}, 1);
    load_file({"tests/cases/", test_name, "_llr.hex"}, 2);

    if (cmd_mem[0][95:64] !== CMD_MAGIC) begin
      fail($sformatf("command file of %s has no header", test_name));
      finish_run();
    end
    cmd_count       = int'(cmd_mem[0][63:32]);
    watchdog_cycles = longint'(cmd_mem[0][31:0]);
    for (int k = 0; k < STREAMS; k++) begin
      stream_first[k] = re_mem[k][63:32];
      stream_count[k] = re_mem[k][31:0];
    end
    $display("test %s: %0d commands, watchdog %0d cycles", test_name, cmd_count, watchdog_cycles);
    cases_loaded = 1'b1;
  end

  // --------------------------------------------------------------------------
  // RE streams
  // --------------------------------------------------------------------------
  int unsigned issued        [STREAMS];
  int unsigned tokens        [STREAMS];
  logic        stream_done   [STREAMS];
  longint      granted_first [STREAMS];
  longint      granted_last  [STREAMS];
  realtime     granted_first_ns [STREAMS];
  realtime     granted_last_ns  [STREAMS];
  int unsigned granted_count [STREAMS];

  task automatic release_later(input int stream, input int delay);
    repeat (delay)
      @(posedge clk);
    tokens[stream]++;
  endtask

  for (genvar k = 0; k < STREAMS; k++) begin : g_stream

    // the stream is valid-only, so data and markers between beats are random
    task automatic drive_idle();
      re_valid[k] <= 1'b0;
      re_sym[k]   <= 1'($urandom);
      re_slot[k]  <= 1'($urandom);
      re_data[k]  <= {$urandom, $urandom, $urandom, $urandom};
    endtask

    initial begin
      logic [143:0] record;
      int           gap;

      re_valid[k]         = 1'b0;
      re_sym[k]           = 1'b0;
      re_slot[k]          = 1'b0;
      re_data[k]          = '0;
      issued[k]           = 0;
      tokens[k]           = 0;
      stream_done[k]      = 1'b0;
      granted_first[k]    = -1;
      granted_last[k]     = -1;
      granted_count[k]    = 0;

      wait (cases_loaded);
      @(posedge clk);

      for (int unsigned i = 0; i < stream_count[k]; i++) begin
        record = re_mem[stream_first[k] + i];
        gap    = int'(record[143:136]);

        // spacing counts from the previous beat, a hold waits after that
        for (int g = 1; g < gap; g++) begin
          drive_idle();
          @(posedge clk);
        end
        if (record[REC_HOLD]) begin
          while (tokens[k] == 0) begin
            drive_idle();
            @(posedge clk);
          end
          tokens[k]--;
        end

        re_valid[k] <= 1'b1;
        re_data[k]  <= record[127:0];
        re_sym[k]   <= record[REC_SYM];
        re_slot[k]  <= record[REC_SLOT];
        if (record[REC_GRANTED]) begin
          if (granted_count[k] == 0) begin
            granted_first[k]    = cycle;
            granted_first_ns[k] = $realtime;
          end
          granted_last[k]    = cycle;
          granted_last_ns[k] = $realtime;
          granted_count[k]++;
        end
        issued[k] = i + 1;
        @(posedge clk);
      end

      drive_idle();
      stream_done[k] = 1'b1;
    end

  end

  // --------------------------------------------------------------------------
  // Decoder ready
  // --------------------------------------------------------------------------
  int ready_mode;
  int ready_ones;

  initial begin
    ready_mode = 0;
    ready_ones = 256;
    llr_tready = 1'b1;
  end

  always @(posedge clk) begin
    case (ready_mode)
      0:       llr_tready <= 1'b1;
      1:       llr_tready <= ($urandom_range(255) < ready_ones);
      default: llr_tready <= 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // LLR stream monitor and packet check
  // --------------------------------------------------------------------------
  int exp_first [STREAMS][$];
  int exp_beats [STREAMS][$];
  int exp_alt   [STREAMS][$];
  int exp_group [STREAMS][$];

  int  packets_rx    [STREAMS];
  int  beats_rx      [STREAMS];
  bit  match_primary [STREAMS];
  bit  match_alt     [STREAMS];
  int  first_diff    [STREAMS];
  logic [63:0] diff_got [STREAMS];
  logic [63:0] diff_exp [STREAMS];

  int  early_seen [GROUPS];
  int  late_seen  [GROUPS];

  logic        axi_watch;
  logic        prev_valid;
  logic        prev_ready;
  logic [63:0] prev_data;
  logic [2:0]  prev_tid;
  logic        prev_last;

  initial begin
    axi_watch  = 1'b0;
    prev_valid = 1'b0;
    prev_ready = 1'b0;
    prev_data  = '0;
    prev_tid   = '0;
    prev_last  = 1'b0;
    for (int k = 0; k < STREAMS; k++) begin
      packets_rx[k]    = 0;
      beats_rx[k]      = 0;
      match_primary[k] = 1'b1;
      match_alt[k]     = 1'b1;
      first_diff[k]    = -1;
    end
    for (int g = 0; g < GROUPS; g++) begin
      early_seen[g] = 0;
      late_seen[g]  = 0;
    end
  end

  function automatic string llr_diff(input logic [63:0] got, input logic [63:0] want, input int beat);
    for (int m = 0; m < 8; m++)
      if (got[8*m +: 8] !== want[8*m +: 8])
        return $sformatf("position %0d: got %0d, expected %0d", 8 * beat + m,
                         $signed(got[8*m +: 8]), $signed(want[8*m +: 8]));
    return "no LLR differs";
  endfunction

  task automatic close_packet(input int k);
    int group;

    group = exp_group[k][0];
    if (match_primary[k]) begin
      if (group != 0)
        late_seen[group]++;
    end else if (group != 0 && match_alt[k]) begin
      early_seen[group]++;
    end else begin
      fail($sformatf("carrier %0d packet %0d differs at beat %0d (%s): got %016h, expected %016h",
                     k, packets_rx[k], first_diff[k],
                     llr_diff(diff_got[k], diff_exp[k], first_diff[k]), diff_got[k], diff_exp[k]));
    end
    void'(exp_first[k].pop_front());
    void'(exp_beats[k].pop_front());
    void'(exp_alt[k].pop_front());
    void'(exp_group[k].pop_front());
    packets_rx[k]++;
    beats_rx[k]      = 0;
    match_primary[k] = 1'b1;
    match_alt[k]     = 1'b1;
    first_diff[k]    = -1;
  endtask

  task automatic take_beat(input int k, input logic [63:0] data, input logic last);
    logic [63:0] want;
    logic [63:0] want_alt;
    int          beats;
    int          pos;

    if (exp_first[k].size() == 0) begin
      fail($sformatf("carrier %0d sent a beat with no packet expected (%016h)", k, data));
      return;
    end
    beats = exp_beats[k][0];
    pos   = beats_rx[k];
    want  = llr_mem[exp_first[k][0] + pos];
    if (exp_group[k][0] != 0) begin
      want_alt = llr_mem[exp_alt[k][0] + pos];
      if (data !== want_alt)
        match_alt[k] = 1'b0;
    end else begin
      match_alt[k] = 1'b0;
    end
    if (data !== want) begin
      if (match_primary[k]) begin
        first_diff[k] = pos;
        diff_got[k]   = data;
        diff_exp[k]   = want;
      end
      match_primary[k] = 1'b0;
    end
    beats_rx[k] = pos + 1;

    if (last && pos + 1 != beats) begin
      fail($sformatf("carrier %0d packet %0d ended after %0d beats, expected %0d",
                     k, packets_rx[k], pos + 1, beats));
      close_packet(k);
    end else if (!last && pos + 1 == beats) begin
      fail($sformatf("carrier %0d packet %0d has no TLAST on beat %0d", k, packets_rx[k], pos));
      close_packet(k);
    end else if (last) begin
      close_packet(k);
    end
  endtask

  // a clk-domain reset cuts every packet in flight
  task automatic abandon_packets();
    for (int k = 0; k < STREAMS; k++) begin
      if (beats_rx[k] != 0) begin
        $display("note at %s: carrier %0d packet %0d cut by reset after %0d beats", now_ns(), k,
                 packets_rx[k], beats_rx[k]);
        if (!match_primary[k] && !(exp_group[k][0] != 0 && match_alt[k]))
          fail($sformatf("carrier %0d packet %0d differs at beat %0d before the reset cut it: got %016h, expected %016h",
                         k, packets_rx[k], first_diff[k], diff_got[k], diff_exp[k]));
        void'(exp_first[k].pop_front());
        void'(exp_beats[k].pop_front());
        void'(exp_alt[k].pop_front());
        void'(exp_group[k].pop_front());
        packets_rx[k]++;
        beats_rx[k]      = 0;
        match_primary[k] = 1'b1;
        match_alt[k]     = 1'b1;
        first_diff[k]    = -1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Round-robin order
  // --------------------------------------------------------------------------
  // Armed only while every carrier of the mask keeps a word waiting, so that
  // each beat must go to the next carrier of the mask after the last one.
  int          order_left = 0;
  int          order_last;
  logic [7:0]  order_mask;

  task automatic check_order(input int k);
    int want;

    if (order_left == 0)
      return;
    if (!order_mask[k]) begin
      fail($sformatf("carrier %0d sent a beat during the order check of carriers %08b", k,
                     order_mask));
    end else if (order_last >= 0) begin
      want = order_last;
      for (int step = 0; step < STREAMS; step++) begin
        want = (want + 1) % STREAMS;
        if (order_mask[want])
          break;
      end
      if (k != want)
        fail($sformatf("carrier %0d served after carrier %0d, round robin over %08b gives %0d",
                       k, order_last, order_mask, want));
    end
    order_last = k;
    order_left--;
  endtask

  // sampled mid-cycle, so every value is the one the edge after will take
  always @(negedge clk) begin
    if (axi_watch) begin
      if (prev_valid && !prev_ready) begin
        if (!llr_tvalid)
          fail("TVALID fell before its handshake");
        else if (llr_tdata !== prev_data || llr_tid !== prev_tid || llr_tlast !== prev_last)
          fail($sformatf("beat changed while waiting: %016h tid %0d -> %016h tid %0d",
                         prev_data, prev_tid, llr_tdata, llr_tid));
      end
      if (llr_tvalid && llr_tready) begin
        check_order(int'(llr_tid));
        take_beat(int'(llr_tid), llr_tdata, llr_tlast);
      end
      prev_valid = llr_tvalid;
      prev_ready = llr_tready;
      prev_data  = llr_tdata;
      prev_tid   = llr_tid;
      prev_last  = llr_tlast;
    end else begin
      prev_valid = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  // idle address and data are scrambled so that a decode without PSEL shows up
  task automatic apb_idle();
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'($urandom);
    apb_paddr   <= 16'($urandom);
    apb_pwdata  <= $urandom;
  endtask

  // Starts in the current pclk cycle when aligned is set. Returns aborted when
  // presetn cuts the transfer, as a master in reset drops PSEL.
  task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              input bit aligned, output logic [31:0] rdata, output bit error,
                              output bit aborted, output int clk_cycles);
    longint start;
    int     waited;

    rdata   = '0;
    error   = 1'b0;
    aborted = 1'b0;
    if (!aligned)
      @(posedge pclk);
    start       = cycle;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= wdata;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(negedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          if (apb_pslverr && apb_prdata !== '0)
            fail($sformatf("PRDATA %08h with PSLVERR", apb_prdata));
          @(posedge pclk);
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT_PCLK) begin
          fail($sformatf("APB %s of %04h never completed", write ? "write" : "read", addr));
          finish_run();
        end
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
      end
    end
    if (aborted) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end else begin
      apb_idle();
    end
    clk_cycles = int'(cycle - start);
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data, input int policy);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          cycles;

    apb_transfer(1'b1, addr, data, 1'b0, rdata, error, aborted, cycles);
    if (aborted)
      fail($sformatf("APB write of %04h cut by presetn", addr));
    else if (policy == RESP_OKAY && error)
      fail($sformatf("APB write of %04h = %08h got PSLVERR", addr, data));
    else if (policy == RESP_ERROR && !error)
      fail($sformatf("APB write of %04h = %08h got no PSLVERR", addr, data));
  endtask

  task automatic apb_read(input logic [15:0] addr, input int policy, output logic [31:0] data,
                          output bit error);
    bit aborted;
    int cycles;

    apb_transfer(1'b0, addr, '0, 1'b0, data, error, aborted, cycles);
    if (aborted)
      fail($sformatf("APB read of %04h cut by presetn", addr));
    else if (policy == RESP_OKAY && error)
      fail($sformatf("APB read of %04h got PSLVERR", addr));
    else if (policy == RESP_ERROR && !error)
      fail($sformatf("APB read of %04h got no PSLVERR", addr));
  endtask

  task automatic apb_check(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask,
                           input int policy);
    logic [31:0] data;
    bit          error;

    apb_read(addr, policy, data, error);
    if (!error && ((data ^ value) & mask) != 0)
      fail($sformatf("APB read of %04h gave %08h, expected %08h under mask %08h", addr, data, value, mask));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic reset_release_clk();
    rst_n = 1'b1;
    abandon_packets();
    @(negedge clk);
    if (llr_tvalid)
      fail("TVALID high when rst_n is released");
    axi_watch = 1'b1;
  endtask

  // both resets are low from time zero, so the first pulse only waits
  task automatic pulse_reset(input bit clk_domain, input bit p_domain, input int length_ps);
    if (clk_domain) begin
      axi_watch = 1'b0;
      rst_n     = 1'b0;
    end
    if (p_domain)
      presetn = 1'b0;
    #(length_ps / 1000.0);
    if (p_domain)
      presetn = 1'b1;
    if (clk_domain)
      reset_release_clk();
  endtask

  function automatic logic [31:0] id_at(input logic [15:0] addr);
    return (addr >= 16'h1000) ? PARTITION_ID : TOP_ID;
  endfunction

  function automatic logic [15:0] id_address(input logic [15:0] addr);
    return (addr >= 16'h1000) ? {addr[15:10], 10'h000} : 16'h0000;
  endfunction

  // an access that starts in the first pclk cycle after a reset ends
  task automatic probe_after_reset(input logic [15:0] addr);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          cycles;

    apb_transfer(1'b0, addr, '0, 1'b0, data, error, aborted, cycles);
    if (aborted)
      fail("probe access cut by presetn");
    else if (!error && data !== id_at(addr))
      fail($sformatf("first access after reset read %08h from %04h without PSLVERR", data, addr));
    else if (error)
      $display("note at %s: first access after reset ended with PSLVERR", now_ns());
    else
      $display("note at %s: first access after reset returned data", now_ns());
  endtask

  // wait until the clk domain answers again
  task automatic await_clk_domain(input logic [15:0] addr);
    logic [31:0] data;
    bit          error;

    for (int tries = 0; tries < 50; tries++) begin
      apb_read(addr, RESP_ANY, data, error);
      if (!error) begin
        if (data !== id_at(addr))
          fail($sformatf("read %08h from %04h after reset", data, addr));
        return;
      end
    end
    fail("the clk domain stays in reset");
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Resets across APB transfers
  // --------------------------------------------------------------------------
  // Kinds 0 and 1 pulse rst_n in each clk cycle of a read or a write, kinds 2
  // and 3 pulse presetn in each pclk cycle.
  task automatic reset_sweep(input int kind, input logic [15:0] addr, input logic [31:0] value,
                             input int length_ps);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          span;
    int          cycles;
    int          errors_seen;
    bit          write;

    write = kind[0];
    apb_transfer(write, addr, value, 1'b0, data, error, aborted, span);
    if (error || aborted)
      fail($sformatf("reference access to %04h failed", addr));
    if (kind >= 2)
      span = int'(span * period_ns / 10.0) + 2;
    errors_seen = 0;
    $display("reset sweep %0d over %0d cycles of an access to %04h", kind, span + 2, addr);

    // each reset is driven off the clock edges so that its cycle is unambiguous
    for (int offset = 0; offset <= span + 1; offset++) begin
      @(posedge pclk);
      fork
        begin
          if (kind < 2) begin
            repeat (offset)
              @(posedge clk);
            #0.2;
            axi_watch = 1'b0;
            rst_n     = 1'b0;
            #(length_ps / 1000.0);
            reset_release_clk();
          end else begin
            repeat (offset)
              @(posedge pclk);
            #1.0;
            presetn = 1'b0;
            #(length_ps / 1000.0);
            presetn = 1'b1;
          end
        end
        begin
          apb_transfer(write, addr, value, 1'b1, data, error, aborted, cycles);
        end
      join

      if (kind < 2) begin
        if (aborted)
          fail("access aborted without presetn");
        else if (error)
          errors_seen++;
        else if (!write && data !== value)
          fail($sformatf("read across rst_n at offset %0d gave %08h without PSLVERR", offset, data));
      end else if (!aborted) begin
        if (error)
          fail($sformatf("PSLVERR across presetn at offset %0d with the clk domain running", offset));
        else if (!write && data !== value)
          fail($sformatf("read across presetn at offset %0d gave %08h", offset, data));
      end

      // the access right after the reset, then recovery
      probe_after_reset(id_address(addr));
      await_clk_domain(FAR_ID_ADDR);
      if (write) begin
        apb_write(addr, value ^ offset, RESP_OKAY);
        apb_check(addr, value ^ offset, 32'hFFFF_FFFF, RESP_OKAY);
      end else begin
        apb_check(addr, value, 32'hFFFF_FFFF, RESP_OKAY);
      end
    end
    $display("reset sweep %0d: %0d accesses ended with PSLVERR", kind, errors_seen);
  endtask

  // --------------------------------------------------------------------------
  // Races against the slot marker
  // --------------------------------------------------------------------------
  int race_span [logic [15:0]];

  // Releases the held marker of a stream a swept number of clk cycles after
  // the setup edge of the write, across the write's own latency.
  task automatic race(input int stream, input logic [15:0] addr, input logic [31:0] data,
                      input int trial, input int trials);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          cycles;
    int          delay;

    if (!race_span.exists(addr)) begin
      apb_transfer(1'b0, addr, '0, 1'b0, rdata, error, aborted, cycles);
      race_span[addr] = cycles + 8;
    end
    delay = (trials > 1) ? (trial * race_span[addr]) / (trials - 1) : 0;
    @(posedge pclk);
    fork
      release_later(stream, delay);
    join_none
    apb_transfer(1'b1, addr, data, 1'b1, rdata, error, aborted, cycles);
    if (error || aborted)
      fail($sformatf("race write to %04h failed", addr));
  endtask

  task automatic sample_outcome(input int group, input logic [15:0] addr, input logic [31:0] early,
                                input logic [31:0] late);
    logic [31:0] data;
    bit          error;

    apb_read(addr, RESP_OKAY, data, error);
    if (data === early)
      early_seen[group]++;
    else if (data === late)
      late_seen[group]++;
    else
      fail($sformatf("race group %0d read %08h from %04h, neither %08h nor %08h",
                     group, data, addr, early, late));
  endtask

  // --------------------------------------------------------------------------
  // Bundles that a later slot may drop
  // --------------------------------------------------------------------------
  // Reads the dropped count of the partition's COUNTS register. One more drop
  // than the group has seen so far means that the carrier's next expected
  // packet never comes, so it is taken off the queue before any later packet
  // arrives. The group counts drops as early and kept bundles as late.
  task automatic drop_check(input int group, input int k, input logic [15:0] addr, input int base);
    logic [31:0] data;
    bit          error;
    int          previous;

    apb_read(addr, RESP_OKAY, data, error);
    if (error)
      return;
    previous = (base + early_seen[group]) % 256;
    if (int'(data[23:16]) == (previous + 1) % 256) begin
      if (exp_first[k].size() == 0) begin
        fail($sformatf("carrier %0d dropped a bundle with no packet expected", k));
      end else if (beats_rx[k] != 0) begin
        fail($sformatf("carrier %0d packet %0d sent %0d beats, then its bundle was dropped", k,
                       packets_rx[k], beats_rx[k]));
      end else begin
        void'(exp_first[k].pop_front());
        void'(exp_beats[k].pop_front());
        void'(exp_alt[k].pop_front());
        void'(exp_group[k].pop_front());
        // counted as handled, so that packet counts of later waits still hold
        packets_rx[k]++;
      end
      early_seen[group]++;
    end else if (int'(data[23:16]) == previous) begin
      late_seen[group]++;
    end else begin
      fail($sformatf("carrier %0d counts %0d dropped bundles, expected %0d or %0d", k, data[23:16],
                     previous, (previous + 1) % 256));
    end
  endtask

  // --------------------------------------------------------------------------
  // Timed release of a set
  // --------------------------------------------------------------------------
  localparam logic [7:0] OP_MARK_BEAT = 8'h20;
  localparam logic [7:0] OP_CLEAR_BY  = 8'h21;

  longint      mark_cycle  = 0;
  int          mark_stream = 0;
  int unsigned mark_record = 0;

  task automatic mark_beat(input int stream, input int unsigned record);
    mark_stream = stream;
    mark_record = record;
    while (issued[stream] <= record)
      @(posedge clk);
    mark_cycle = cycle;
  endtask

  // The cycle count needs the partition's busy flags, so the probe is built
  // only by the project's own check and not into the sign-off bench.
`ifdef SET_RELEASE_PROBE
  `include "set_release_probe.svh"
`else
  task automatic time_release(input logic [31:0] mask, input longint bound);
    $display("note at %s: set release not timed in clk cycles, the set probe is not built into this bench",
             now_ns());
  endtask
`endif

  // A read samples the register after it starts, so a read that starts
  // beyond the bound and still sees the bits set fails.
  task automatic clear_by(input logic [15:0] addr, input logic [31:0] mask, input longint bound);
    logic [31:0] data;
    bit          error;
    longint      start;

    forever begin
      start = cycle;
      apb_read(addr, RESP_OKAY, data, error);
      if ((data & mask) == 0) begin
        $display("note at %s: %04h clear under %08h, read from cycle %0d to %0d after the mark", now_ns(),
                 addr, mask, start - mark_cycle, cycle - mark_cycle);
        break;
      end
      if (start - mark_cycle > bound) begin
        fail($sformatf("%04h still %08h under mask %08h, read %0d cycles after the mark (bound %0d)", addr,
                       data, mask, start - mark_cycle, bound));
        break;
      end
    end
    time_release(mask, bound);
  endtask

  // --------------------------------------------------------------------------
  // Command interpreter
  // --------------------------------------------------------------------------
  task automatic wait_cycles(input longint count);
    longint deadline;

    deadline = cycle + count;
    while (cycle < deadline)
      @(posedge clk);
  endtask

  function automatic bit all_done();
    for (int k = 0; k < STREAMS; k++)
      if (!stream_done[k] || exp_first[k].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic final_checks();
    $display("test %s ends at cycle %0d", test_name, cycle);
    for (int k = 0; k < STREAMS; k++) begin
      if (!stream_done[k])
        fail($sformatf("stream %0d sent %0d of %0d records", k, issued[k], stream_count[k]));
      if (exp_first[k].size() != 0)
        fail($sformatf("carrier %0d: %0d packets missing after %0d received", k, exp_first[k].size(),
                       packets_rx[k]));
    end
  endtask

  initial begin
    logic [95:0] command;
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] data;
    bit          error;
    longint      start;
    string       label;
    real         figure;

    wait (cases_loaded);

    for (int pc = 1; pc <= cmd_count; pc++) begin
      command = cmd_mem[pc];
      op      = command[95:88];
      a       = command[87:64];
      b       = command[63:32];
      c       = command[31:0];
      if (trace)
        $display("command %0d at %s cycle %0d: %02h %06h %08h %08h", pc, now_ns(), cycle, op, a, b, c);

      case (op)
        OP_END: begin
          final_checks();
          finish_run();
          break;
        end

        OP_MARK_BEAT:
          mark_beat(int'(a[2:0]), int'(b));

        OP_CLEAR_BY:
          clear_by(a[15:0], b, longint'(c));

        OP_RESET: begin
          pulse_reset(a[0], a[1], int'(b));
          if (a[2])
            probe_after_reset(c[31:16]);
        end

        OP_WRITE:
          apb_write(a[15:0], b, int'(a[17:16]));

        OP_READ:
          apb_check(a[15:0], b, c, int'(a[17:16]));

        OP_POLL: begin
          int tries;

          for (tries = 0; tries < 2000; tries++) begin
            apb_read(a[15:0], RESP_OKAY, data, error);
            if (((data ^ b) & c) == 0)
              break;
          end
          if (tries == 2000)
            fail($sformatf("register %04h never reached %08h under mask %08h (last %08h)", a[15:0], b, c,
                           data));
        end

        OP_WAIT_CLK:
          wait_cycles(longint'(b));

        OP_WAIT_BEAT: begin
          while (issued[a[2:0]] < b)
            @(posedge clk);
        end

        OP_GO: begin
          for (int k = 0; k < STREAMS; k++)
            if (a[k]) begin
              if (b == 0)
                tokens[k]++;
              else
                fork
                  automatic int stream = k;
                  automatic int delay  = int'(b);
                  release_later(stream, delay);
                join_none
            end
        end

        OP_EXPECT: begin
          exp_first[a[2:0]].push_back(int'(b));
          exp_beats[a[2:0]].push_back(int'(c));
          exp_alt[a[2:0]].push_back(0);
          exp_group[a[2:0]].push_back(0);
        end

        OP_EXPECT_ALT: begin
          int last;

          last = exp_first[a[10:8]].size() - 1;
          exp_alt[a[10:8]][last]   = int'(b);
          exp_group[a[10:8]][last] = int'(a[3:0]);
        end

        OP_WAIT_PKT: begin
          start = cycle;
          while (packets_rx[a[2:0]] < int'(b) && cycle - start < longint'(c))
            @(posedge clk);
          if (packets_rx[a[2:0]] < int'(b))
            fail($sformatf("carrier %0d: %0d packets after %0d cycles, expected %0d", a[2:0],
                           packets_rx[a[2:0]], c, b));
        end

        OP_WAIT_RX: begin
          while (beats_rx[a[2:0]] < int'(b))
            @(posedge clk);
        end

        OP_READY: begin
          ready_mode = int'(a[1:0]);
          ready_ones = int'(b);
        end

        OP_RACE:
          race(int'(a[2:0]), a[23:8], b, int'(c[15:0]), int'(c[31:16]));

        OP_SAMPLE:
          sample_outcome(int'(a[3:0]), a[23:8], b, c);

        OP_OUTCOMES: begin
          $display("race group %0d: %0d early, %0d late", a[3:0], early_seen[a[3:0]], late_seen[a[3:0]]);
          if (early_seen[a[3:0]] == 0 || late_seen[a[3:0]] == 0)
            fail($sformatf("race group %0d did not straddle the slot marker", a[3:0]));
        end

        OP_FIGURE: begin
          int k;

          k = int'(a[2:0]);
          if (granted_count[k] == 0) begin
            fail($sformatf("stream %0d sent no granted RE", k));
          end else begin
            figure = real'(granted_last[k] - granted_first[k] + 2) / real'(granted_count[k]);
            $display("FIGURE traffic_start_ns %0.1f", granted_first_ns[k]);
            $display("FIGURE traffic_end_ns %0.1f", granted_last_ns[k]);
            $display("FIGURE cycles_per_re %0.4f", figure);
          end
        end

        OP_SWEEP:
          reset_sweep(int'(a[1:0]), a[23:8], b, int'(c));

        OP_NOTE: begin
          label = "";
          for (int i = 10; i >= 0; i--) begin
            logic [7:0] character;

            character = 8'({a, b, c} >> (8 * i));
            if (character != 0)
              label = {label, $sformatf("%c", character)};
          end
          $display("step at %s: %s", now_ns(), label);
        end

        OP_WAIT_DONE: begin
          start = cycle;
          while (!all_done() && cycle - start < longint'(c))
            @(posedge clk);
        end

        OP_ORDER: begin
          order_mask = a[7:0];
          order_last = -1;
          order_left = int'(b);
          start      = cycle;
          while (order_left > 0 && cycle - start < longint'(c))
            @(posedge clk);
          if (order_left > 0) begin
            fail($sformatf("order check of carriers %08b: %0d beats missing after %0d cycles",
                           a[7:0], order_left, c));
            order_left = 0;
          end
        end

        OP_DROP_CHECK:
          drop_check(int'(a[3:0]), int'(a[6:4]), a[23:8], int'(b));

        default: begin
          fail($sformatf("unknown command %02h at %0d", op, pc));
          finish_run();
        end
      endcase
    end

    if (!run_over) begin
      fail("command file ends without END");
      finish_run();
    end
  end

endmodule
