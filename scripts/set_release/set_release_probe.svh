// ============================================================================
// set_release_probe.svh : set release timed in clk cycles inside the bench
// ============================================================================

  // Edges seen by the probe
  int unsigned probe_beats   [STREAMS];
  longint      marker_edges  [STREAMS][int unsigned];
  longint      carrier_swaps [STREAMS][$];
  longint      busy_falls    [STREAMS][2][$];

  initial
    for (int k = 0; k < STREAMS; k++)
      probe_beats[k] = 0;

  // Marker beats at the top's RE ports, by record. Each edge is numbered by
  // the count that it reads, the value before it adds one, so a flag seen
  // clear at edge n was cleared by edge n - 1.
  always @(posedge clk)
    for (int k = 0; k < STREAMS; k++)
      if (re_valid[k] === 1'b1) begin
        if (re_slot[k] === 1'b1)
          marker_edges[k][probe_beats[k]] = cycle;
        probe_beats[k]++;
      end

  // Swap REs at the partition input, and falls of the set busy flags
  for (genvar k = 0; k < STREAMS; k++) begin : g_probe
    logic [1:0] busy;
    logic [1:0] busy_before;
    logic       swap;

`ifdef SET_RELEASE_NETLIST
    // Synthesis keeps both flops by name and stores busy on QN, inverted.
    assign busy = ~{dut.g_carrier[k].u_carrier.\u_sequencer.busy[1]$_SDFFE_PP0P_ .QN,
                    dut.g_carrier[k].u_carrier.\u_sequencer.busy[0]$_SDFFE_PP0P_ .QN};
`else
    assign busy = dut.g_carrier[k].u_carrier.u_sequencer.busy;
`endif
    assign swap = dut.g_carrier[k].u_carrier.re_valid && dut.g_carrier[k].u_carrier.re_slot
                  && dut.g_carrier[k].u_carrier.re_swap;

    initial busy_before = '0;

    always @(posedge clk) begin
      if (swap === 1'b1)
        carrier_swaps[k].push_back(cycle);
      for (int s = 0; s < 2; s++)
        if (busy_before[s] === 1'b1 && busy[s] === 1'b0)
          busy_falls[k][s].push_back(cycle - 1);
      busy_before <= busy;
    end
  end

  function automatic longint first_after(input longint edges [$], input longint from);
    foreach (edges[i])
      if (edges[i] >= from)
        return edges[i];
    return -1;
  endfunction

  // Times the release of the set under mask (STATUS bit 9 or 10) from the
  // marked slot marker at the top's RE port, where the next slot's swap RE
  // can follow one slot later. The count from the swap RE that the marker
  // becomes at the partition's input is printed beside it, because the
  // clear starts from there. +set_release_bound=N replaces the bound of this
  // check alone and leaves the STATUS reads as they are.
  task automatic time_release(input logic [31:0] mask, input longint bound);
    longint port_edge;
    longint swap_edge;
    longint free_edge;
    longint cycles;
    int     set;
    int     override;

    if ($value$plusargs("set_release_bound=%d", override)) begin
      $display("note at %s: set release bound %0d replaced by %0d", now_ns(), bound, override);
      bound = longint'(override);
    end
    if (mask[10:9] == 2'b01) begin
      set = 0;
    end else if (mask[10:9] == 2'b10) begin
      set = 1;
    end else begin
      fail($sformatf("set release: mask %08h names no single set", mask));
      return;
    end
    if (!marker_edges[mark_stream].exists(mark_record)) begin
      fail($sformatf("set release: record %0d of stream %0d is no slot marker", mark_record, mark_stream));
      return;
    end
    port_edge = marker_edges[mark_stream][mark_record];
    swap_edge = first_after(carrier_swaps[mark_stream], port_edge);
    if (swap_edge < 0) begin
      fail($sformatf("set release: carrier %0d took no swap RE after its marker at cycle %0d", mark_stream,
                     port_edge));
      return;
    end

    // The STATUS reads may give up before the flag falls. The wait runs on to
    // 32 times the bound, past the worst case of the clear under load, so a
    // late release is still counted.
    while (first_after(busy_falls[mark_stream][set], swap_edge) < 0 && cycle <= swap_edge + 32 * bound + 4)
      @(posedge clk);
    free_edge = first_after(busy_falls[mark_stream][set], swap_edge);
    if (free_edge < 0) begin
      fail($sformatf("set release: set %0d of carrier %0d still busy %0d cycles after the swap RE (bound %0d)",
                     set, mark_stream, cycle - swap_edge, bound));
      return;
    end

    cycles = free_edge - port_edge;
    $display("SET RELEASE carrier %0d set %0d: free %0d cycles after the slot marker, bound %0d, margin %0d (%0d after the swap RE)",
             mark_stream, set, cycles, bound, bound - cycles, free_edge - swap_edge);
    if (cycles > bound)
      fail($sformatf("set release: set %0d of carrier %0d free %0d cycles after the slot marker, over the bound of %0d",
                     set, mark_stream, cycles, bound));
  endtask
