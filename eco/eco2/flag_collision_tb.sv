// ============================================================================
// flag_collision_tb.sv : STATUS event against its W1C clear, one partition
// ============================================================================

`timescale 1ns/1ps

module flag_collision_tb;

  import pusch_pkg::*;

  localparam real PERIOD_NS = 0.889;

  localparam logic [7:0] REG_GRANT        = 8'd1;
  localparam logic [7:0] REG_STATUS       = 8'd16;
  localparam logic [7:0] REG_COUNTS       = 8'd19;
  localparam logic [7:0] REG_REFUSED_SETS = 8'd20;
  localparam logic [7:0] REG_DISCARDED    = 8'd21;

  localparam int FLAG_SWAP_REFUSED   = 0;
  localparam int FLAG_BUNDLE_DROPPED = 1;
  localparam int FLAG_SET_REFUSED    = 2;
  localparam int FLAG_SLOT_DISCARDED = 3;

  // Registers 1 to 10 of a one-PRB set that passes the row spacing check.
  // CLOSE_GRANT turns it into a five-PRB 16QAM set that fails the check.
  localparam logic [31:0] GOOD_SET [1:10] = '{32'h0101_E001, 32'h0000_0000, 32'h0000_08C4, 32'h0000_0155,
                                             32'h0014_0103, 32'h002A_2E2E, 32'h0000_000C, 32'h0006_005A,
                                             32'h0018_0004, 32'h0000_FFFF};
  localparam logic [31:0] CLOSE_GRANT = 32'h0101_E015;

  localparam int WINDOW = 48;

  // --------------------------------------------------------------------------
  // Clock and partition
  // --------------------------------------------------------------------------
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = !clk;

  logic              re_valid  = 1'b0;
  logic [LINK_W-1:0] re_data   = '0;
  logic              re_first  = 1'b0;
  logic              re_sym    = 1'b0;
  logic              re_slot   = 1'b0;
  logic              re_swap   = 1'b0;
  logic              cfg_valid = 1'b0;
  logic              cfg_write = 1'b0;
  logic              cfg_sel   = 1'b0;
  logic [8:0]        cfg_addr  = '0;
  logic [15:0]       cfg_wdata = '0;
  logic              cfg_rvalid;
  logic [15:0]       cfg_rdata;
  logic              llr_valid;
  logic              llr_ready = 1'b0;
  logic [15:0]       llr_data;
  logic              llr_last;
  logic [CHAINS-1:0] scan_out;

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
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("COLLISION FAIL: %s", message);
  endtask

  // --------------------------------------------------------------------------
  // Cycle steps
  // --------------------------------------------------------------------------
  // Inputs change just after an edge and are taken at the next one. A read
  // issued at edge t returns at edge t + 1 the STATUS value after edge t.
  longint cycle = 0;

  logic [15:0] status_after [longint];

  typedef enum int {IDLE, READ, WRITE} bus_t;

  task automatic step(input bus_t bus, input logic [7:0] index, input bit high, input logic [15:0] data,
                      input bit marker, input bit swap);
    cfg_valid = (bus != IDLE);
    cfg_sel   = (bus != IDLE);
    cfg_write = (bus == WRITE);
    cfg_addr  = {index, high};
    cfg_wdata = data;
    re_valid  = marker;
    re_first  = marker;
    re_sym    = marker;
    re_slot   = marker;
    re_swap   = marker && swap;
    @(posedge clk);
    cycle++;
    #(PERIOD_NS / 4.0);
    if (cfg_rvalid)
      status_after[cycle - 1] = cfg_rdata;
    cfg_valid = 1'b0;
    cfg_sel   = 1'b0;
    cfg_write = 1'b0;
    re_valid  = 1'b0;
    re_first  = 1'b0;
    re_sym    = 1'b0;
    re_slot   = 1'b0;
    re_swap   = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      step(IDLE, '0, 1'b0, '0, 1'b0, 1'b0);
  endtask

  task automatic write_register(input logic [7:0] index, input logic [31:0] value);
    step(WRITE, index, 1'b0, value[15:0], 1'b0, 1'b0);
    step(WRITE, index, 1'b1, value[31:16], 1'b0, 1'b0);
    idle(2);
  endtask

  task automatic read_register(input logic [7:0] index, output logic [31:0] value);
    longint issued;

    issued = cycle + 1;
    step(READ, index, 1'b0, '0, 1'b0, 1'b0);
    step(READ, index, 1'b1, '0, 1'b0, 1'b0);
    idle(2);
    if (!status_after.exists(issued) || !status_after.exists(issued + 1)) begin
      fail($sformatf("read of register %0d returned no data", index));
      value = 'x;
    end else begin
      value = {status_after[issued + 1], status_after[issued]};
    end
  endtask

  task automatic clear_flag(input int flag);
    write_register(REG_STATUS, 32'(1) << flag);
    idle(8);
  endtask

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  function automatic bit trigger_swap(input int flag);
    return flag != FLAG_SLOT_DISCARDED;
  endfunction

  // Count that goes up by one with each event of the flag
  task automatic event_count(input int flag, output int count);
    logic [31:0] value;

    case (flag)
      FLAG_SWAP_REFUSED: begin
        read_register(REG_COUNTS, value);
        count = int'(value[15:8]);
      end
      FLAG_BUNDLE_DROPPED: begin
        read_register(REG_COUNTS, value);
        count = int'(value[23:16]);
      end
      FLAG_SET_REFUSED: begin
        read_register(REG_REFUSED_SETS, value);
        count = int'(value[7:0]);
      end
      default: begin
        read_register(REG_DISCARDED, value);
        count = int'(value[7:0]);
      end
    endcase
  endtask

  // One slot of zero REs on the one-PRB set, two link beats an RE. Without
  // its REs a bundle reads RE buffer words never written, and the netlist
  // then holds x in its set's busy flag.
  task automatic swap_slot();
    for (int symbol = 0; symbol < 14; symbol++) begin
      for (int index = 0; index < 12; index++) begin
        re_valid = 1'b1;
        re_first = 1'b1;
        re_sym   = (index == 0);
        re_slot  = (index == 0) && (symbol == 0);
        re_swap  = re_slot;
        @(posedge clk);
        cycle++;
        #(PERIOD_NS / 4.0);
        re_first = 1'b0;
        re_sym   = 1'b0;
        re_slot  = 1'b0;
        re_swap  = 1'b0;
        @(posedge clk);
        cycle++;
        #(PERIOD_NS / 4.0);
        re_valid = 1'b0;
      end
    end
  endtask

  // Reset, then the set and the slots that each flag's events need. With
  // the readout held, each bundle that gets its slot keeps its set busy.
  // Markers of other slots come without REs.
  task automatic prepare(input int flag);
    rst_n = 1'b0;
    idle(8);
    rst_n = 1'b1;
    idle(700);
    for (int index = 1; index <= 10; index++)
      write_register(8'(index), GOOD_SET[index]);
    case (flag)
      FLAG_SWAP_REFUSED: begin
        repeat (2) begin
          swap_slot();
          idle(200);
        end
      end
      FLAG_BUNDLE_DROPPED: begin
        write_register(REG_GRANT, GOOD_SET[1] | 32'h0002_0000);
        idle(200);
        step(IDLE, '0, 1'b0, '0, 1'b1, 1'b1);
        idle(200);
      end
      FLAG_SET_REFUSED: begin
        write_register(REG_GRANT, CLOSE_GRANT);
      end
      default: begin
      end
    endcase
    idle(200);
  endtask

  // --------------------------------------------------------------------------
  // One window
  // --------------------------------------------------------------------------
  // The slot marker is taken at edge marker_at and the W1C write at edge
  // write_at (0 for none). STATUS is read in every other cycle of the window.
  task automatic window(input int flag, input longint marker_at, input longint write_at, input longint last);
    while (cycle + 1 <= last) begin
      if (cycle + 1 == write_at)
        step(WRITE, REG_STATUS, 1'b0, 16'(1) << flag, cycle + 1 == marker_at, trigger_swap(flag));
      else
        step(READ, REG_STATUS, 1'b0, '0, cycle + 1 == marker_at, trigger_swap(flag));
    end
    idle(200);
  endtask

  function automatic int flag_at(input int flag, input longint at);
    if (!status_after.exists(at))
      return -1;
    return int'(status_after[at][flag]);
  endfunction

  // First edge of the window after which the flag reads value
  function automatic longint first_edge(input int flag, input longint from, input longint last, input int value);
    for (longint at = from; at <= last; at++)
      if (flag_at(flag, at) == value)
        return at;
    return -1;
  endfunction

  function automatic string signed_offset(input int offset);
    return $sformatf("%s%0d", (offset > 0) ? "+" : "", offset);
  endfunction

  // --------------------------------------------------------------------------
  // Collision of one flag
  // --------------------------------------------------------------------------
  task automatic collide(input int flag, input string name);
    longint start;
    longint event_edge;
    longint clear_edge;
    int     event_delay;
    int     clear_delay;
    int     count_before;
    int     count_after;
    string  pattern;

    prepare(flag);
    event_count(flag, count_before);
    clear_flag(flag);

    // Event alone
    start = cycle + 8;
    window(flag, start + 8, 0, start + WINDOW);
    event_edge = first_edge(flag, start, start + WINDOW, 1);
    event_count(flag, count_after);
    if (event_edge < 0 || count_after != (count_before + 1) % 256) begin
      fail($sformatf("%s: the slot marker gave no event (flag edge %0d, count %0d to %0d)", name, event_edge,
                     count_before, count_after));
      return;
    end
    event_delay = int'(event_edge - (start + 8));

    // Clear alone
    start = cycle + 8;
    window(flag, 0, start + 8, start + WINDOW);
    clear_edge = first_edge(flag, start + 8, start + WINDOW, 0);
    if (clear_edge < 0 || flag_at(flag, start + 7) != 1) begin
      fail($sformatf("%s: the W1C write did not clear the flag", name));
      return;
    end
    clear_delay = int'(clear_edge - (start + 8));
    $display("%s: event at marker + %0d, clear at write + %0d", name, event_delay, clear_delay);

    // The clear one edge before, on, and one edge after the event's edge.
    // Each window starts with the flag set.
    for (int offset = -1; offset <= 1; offset++) begin
      longint marker_at;
      longint write_at;
      int     expected;

      window(flag, cycle + 8, 0, cycle + 16);
      if (flag_at(flag, cycle - 200) != 1) begin
        fail($sformatf("%s: the flag is not set before offset %0d", name, offset));
        return;
      end
      event_count(flag, count_before);
      start     = cycle + 8;
      marker_at = start + 16;
      write_at  = marker_at + event_delay - clear_delay + offset;
      window(flag, marker_at, write_at, start + WINDOW);
      event_count(flag, count_after);

      pattern = "";
      for (longint at = start; at <= start + WINDOW; at++)
        pattern = {pattern, (flag_at(flag, at) < 0) ? "-" : $sformatf("%0d", flag_at(flag, at))};
      expected = (offset > 0) ? 0 : 1;
      $display("%s: clear at event %s: STATUS[%0d] %s, count %0d to %0d", name, signed_offset(offset), flag,
               pattern, count_before, count_after);
      if (count_after != (count_before + 1) % 256)
        fail($sformatf("%s: no event at offset %0d", name, offset));
      if (flag_at(flag, start + WINDOW) != expected)
        fail($sformatf("%s: STATUS[%0d] reads %0d after a clear at event %s, expected %0d", name, flag,
                       flag_at(flag, start + WINDOW), signed_offset(offset), expected));
      if (offset < 0 && flag_at(flag, marker_at + event_delay - 1) != 0)
        fail($sformatf("%s: the clear one edge early did not take effect before the event", name));
      if (offset == 0 && first_edge(flag, start, start + WINDOW, 0) >= 0)
        fail($sformatf("%s: STATUS[%0d] read 0 in the window of a clear at event 0, on the event's own edge", name, flag));
    end
  endtask

  initial begin
    collide(FLAG_SWAP_REFUSED, "SWAP_REFUSED");
    collide(FLAG_BUNDLE_DROPPED, "BUNDLE_DROPPED");
    collide(FLAG_SET_REFUSED, "SET_REFUSED");
    collide(FLAG_SLOT_DISCARDED, "SLOT_DISCARDED");
    if (errors == 0)
      $display("COLLISION PASS");
    else
      $display("COLLISION FAIL %0d errors", errors);
    $finish(0);
  end

endmodule
