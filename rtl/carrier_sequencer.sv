// ============================================================================
// carrier_sequencer.sv : slot, hop and repetition sequencing of one carrier
// ============================================================================

module carrier_sequencer
  import pusch_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Ingest
  input  logic            head_valid,
  input  logic            head_slot,
  input  logic            head_swap,
  output logic            slot_accept,
  output logic [3:0]      slot_first_sym,
  output logic [3:0]      slot_nsym,
  output logic [2:0]      slot_nprb,
  output logic            discard,
  input  logic            wr_en,
  input  logic [9:0]      wr_addr,

  // Parameter sets
  input  logic [2:0]      shadow_nprb,
  input  logic [3:0]      shadow_first_sym,
  input  logic [3:0]      shadow_nsym,
  input  logic [4:0]      shadow_reps,
  input  logic [6:0]      shadow_slot0,
  input  carrier_params_t active [2],
  input  logic            shadow_ok,
  output logic            copy,
  output logic            copy_set,
  output logic [1:0]      set_busy,

  // RE-buffer read
  output logic            rd_en,
  output logic [9:0]      rd_addr,

  // Estimator
  output logic            est_start,
  output logic            est_clock_enable,
  output carrier_params_t est_params,
  output logic            est_hop,
  output logic [6:0]      est_slot,
  output logic            est_new_bundle,
  input  logic            est_rb_req,
  input  logic [9:0]      est_rb_addr,
  output logic            est_rb_gnt,
  output logic            bs_own,
  input  logic            est_bundle_ce,
  input  logic            est_bundle_we,
  input  logic [7:0]      est_bundle_addr,
  input  logic            est_scale_ce,
  input  logic            est_scale_we,
  input  logic [7:0]      est_scale_addr,
  output logic            hop_free,
  input  logic            est_done,
  input  logic [4:0]      est_hop_r,

  // Bundle and scale macros
  output logic            bundle_ce,
  output logic            bundle_we,
  output logic [7:0]      bundle_addr,
  input  logic [127:0]    bundle_rdata,
  output logic            scale_ce,
  output logic            scale_we,
  output logic [7:0]      scale_addr,
  input  logic [31:0]     scale_rdata,

  // Combiner issue
  input  logic            re_ready,
  output logic            issue,
  output logic            issue_set,
  output logic [4:0]      issue_r,
  output logic            issue_first,
  output logic            issue_last,
  output logic [3:0]      issue_rep,
  output logic            issue_last_rep,
  output logic [127:0]    issue_bundle,
  output logic [31:0]     issue_scale,

  // Bundle control
  output logic            drop,
  output logic            drop_set,
  input  logic            set_release,
  input  logic            set_release_idx,

  // Events
  output logic            swap_refused,
  output logic            set_refused,
  output logic            bundle_dropped,
  output logic            bundle_finished,
  output logic            bundle_started
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [9:0] symbol_word(input logic [3:0] symbol);
    return {symbol, 6'b0} + {3'b0, symbol, 3'b0};
  endfunction

  function automatic logic [3:0] lowest_symbol(input logic [13:0] mask);
    logic [3:0] found;
    found = 4'd0;
    for (int l = 13; l >= 0; l--) begin
      if (mask[l]) begin
        found = 4'(l);
      end
    end
    return found;
  endfunction

  function automatic logic [3:0] highest_symbol(input logic [13:0] mask);
    logic [3:0] found;
    found = 4'd0;
    for (int l = 0; l < 14; l++) begin
      if (mask[l]) begin
        found = 4'(l);
      end
    end
    return found;
  endfunction

  function automatic logic [13:0] symbol_range(input logic [3:0] first, input logic [3:0] last_plus_one);
    logic [13:0] mask;
    for (int l = 0; l < 14; l++) begin
      mask[l] = (4'(l) >= first) && (4'(l) < last_plus_one);
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Set geometry
  // --------------------------------------------------------------------------
  // Three register stages (symbols, masks, word addresses). A new record is
  // hidden from the estimator and the combiner until all three have settled.
  logic [6:0]  set_last_re       [2];
  logic [3:0]  set_reps_last     [2];
  logic [9:0]  set_start         [2];
  logic [9:0]  set_hop1_start    [2];
  logic [9:0]  set_end           [2];
  logic [9:0]  set_trigger_end   [2][2];
  logic        set_hop_estimated [2][2];
  logic [13:0] set_data_mask     [2][2];
  logic [3:0]  set_first_data    [2][2];
  logic        set_has_data      [2][2];
  logic [3:0]  set_last_data     [2];

  for (genvar k = 0; k < 2; k++) begin : g_geometry
    logic [2:0]  nprb;
    logic [3:0]  room;
    logic [3:0]  nsym;
    logic [4:0]  reps;

    logic [6:0]  symbol_res;
    logic [3:0]  first_symbol;
    logic [3:0]  hop1_symbol;
    logic [3:0]  end_symbol;
    logic [13:0] hop_mask    [2];
    logic [13:0] dmrs_in_hop [2];
    logic [13:0] data_in_hop [2];
    logic [3:0]  trigger_symbol [2];

    always_comb begin
      if (active[k].nprb == 3'd0) begin
        nprb = 3'd1;
      end else if (active[k].nprb > 3'd6) begin
        nprb = 3'd6;
      end else begin
        nprb = active[k].nprb;
      end
    end

    assign room = (active[k].first_sym < 4'd14) ? 4'd14 - active[k].first_sym : 4'd0;
    assign nsym = (active[k].nsym < room) ? active[k].nsym : room;
    assign reps = (active[k].reps == 5'd0) ? 5'd1 : active[k].reps;

    // Stage 1: symbols
    always_ff @(posedge clk) begin
      symbol_res       <= 7'(nprb) * 7'd12;
      first_symbol     <= active[k].first_sym;
      hop1_symbol      <= active[k].first_sym + {1'b0, nsym[3:1]};
      end_symbol       <= active[k].first_sym + nsym;
      set_last_re[k]   <= 7'(nprb) * 7'd12 - 7'd1;
      set_reps_last[k] <= (reps > 5'd16) ? 4'd15 : 4'(reps - 5'd1);
    end

    // Stage 2: masks
    assign hop_mask[0] = symbol_range(first_symbol, hop1_symbol);
    assign hop_mask[1] = symbol_range(hop1_symbol, end_symbol);

    for (genvar h = 0; h < 2; h++) begin : g_hop
      assign dmrs_in_hop[h] = active[k].dmrs_mask & hop_mask[h];
      assign data_in_hop[h] = ~active[k].dmrs_mask & hop_mask[h];
    end

    always_ff @(posedge clk) begin
      set_last_data[k] <= highest_symbol(data_in_hop[0] | data_in_hop[1]);
      for (int h = 0; h < 2; h++) begin
        trigger_symbol[h]       <= highest_symbol(dmrs_in_hop[h]);
        set_hop_estimated[k][h] <= (dmrs_in_hop[h] != '0);
        set_data_mask[k][h]     <= data_in_hop[h];
        set_first_data[k][h]    <= lowest_symbol(data_in_hop[h]);
        set_has_data[k][h]      <= (data_in_hop[h] != '0);
      end
    end

    // Stage 3: word addresses
    always_ff @(posedge clk) begin
      set_start[k]      <= symbol_word(first_symbol);
      set_hop1_start[k] <= symbol_word(hop1_symbol);
      set_end[k]        <= symbol_word(end_symbol);
      for (int h = 0; h < 2; h++) begin
        set_trigger_end[k][h] <= symbol_word(trigger_symbol[h]) + 10'(symbol_res);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot records
  // --------------------------------------------------------------------------
  // Four records cover the slot being written, the slot being combined and
  // dropped slots that the estimator has not yet left. Sequence numbers
  // carry one bit more than the index so that a full ring is visible.
  logic [2:0] alloc_seq;
  logic [2:0] alloc_seq_delayed [2];
  logic [2:0] visible_seq;
  logic [2:0] ingest_seq;
  logic [2:0] est_seq;
  logic [2:0] comb_seq;
  logic       ingest_open;

  logic       rec_set       [4];
  logic [3:0] rec_rep       [4];
  logic       rec_last_rep  [4];
  logic       rec_new       [4];
  logic [6:0] rec_slot      [4];
  logic       rec_dropped   [4];
  logic [1:0] rec_hop_ready [4];

  logic [2:0] records_alive;
  logic       ring_full;

  assign records_alive = alloc_seq - comb_seq;
  assign ring_full     = records_alive[2];

  // --------------------------------------------------------------------------
  // Bundle state at the ingest side
  // --------------------------------------------------------------------------
  logic [1:0] busy;
  logic [1:0] set_was_dropped;
  logic       bundle_active;
  logic       current_set;
  logic [3:0] current_rep;
  logic       current_last;
  logic [6:0] current_slot;
  logic [6:0] next_slot;

  logic       marker;
  logic       free_set;
  logic       any_free;
  logic       swap_room;
  logic       swap_accept;
  logic       repeat_wanted;
  logic       repeat_accept;
  logic       repeat_full;
  logic       bundle_cut;
  logic       new_set;
  logic [3:0] new_rep;
  logic       new_last_rep;
  logic [6:0] new_slot;
  logic [3:0] shadow_reps_last;
  logic [1:0] drop_request;

  assign marker   = head_valid && head_slot;
  assign any_free = !(&busy);
  assign free_set = busy[0];

  assign swap_room     = marker && head_swap && any_free && !ring_full;
  assign swap_accept   = swap_room && shadow_ok;
  assign repeat_wanted = marker && !head_swap && bundle_active && !current_last;
  assign repeat_accept = repeat_wanted && !ring_full;
  assign repeat_full   = repeat_wanted && ring_full;
  assign bundle_cut    = marker && head_swap && bundle_active && !current_last;

  assign slot_accept    = swap_accept || repeat_accept;
  assign slot_first_sym = head_swap ? shadow_first_sym : active[current_set].first_sym;
  assign slot_nsym      = head_swap ? shadow_nsym : active[current_set].nsym;
  assign slot_nprb      = head_swap ? shadow_nprb : active[current_set].nprb;

  assign copy     = swap_accept;
  assign copy_set = free_set;
  assign set_busy = busy;

  always_comb begin
    if (shadow_reps == 5'd0) begin
      shadow_reps_last = 4'd0;
    end else if (shadow_reps > 5'd16) begin
      shadow_reps_last = 4'd15;
    end else begin
      shadow_reps_last = 4'(shadow_reps - 5'd1);
    end
  end

  assign new_set      = swap_accept ? free_set : current_set;
  assign new_rep      = swap_accept ? 4'd0 : current_rep + 4'd1;
  assign new_last_rep = swap_accept ? (shadow_reps_last == 4'd0)
                                    : (current_rep + 4'd1 == set_reps_last[current_set]);
  assign new_slot     = swap_accept ? shadow_slot0 : next_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_active <= 1'b0;
      current_set   <= 1'b0;
      current_rep   <= '0;
      current_last  <= 1'b0;
      current_slot  <= '0;
    end else if (slot_accept) begin
      bundle_active <= !drop_request[new_set];
      current_set   <= new_set;
      current_rep   <= new_rep;
      current_last  <= new_last_rep;
      current_slot  <= new_slot;
    end else if (marker || drop_request[current_set]) begin
      bundle_active <= 1'b0;
    end
  end

  // Slot number of the next repetition, ready long before its marker
  logic [7:0] slot_sum;
  logic [6:0] frame_slots;

  assign frame_slots = active[current_set].slots_per_frame;
  assign slot_sum    = {1'b0, current_slot} + {1'b0, active[current_set].slot_step};

  always_ff @(posedge clk) begin
    if (slot_sum >= {1'b0, frame_slots}) begin
      next_slot <= 7'(slot_sum - {1'b0, frame_slots});
    end else begin
      next_slot <= slot_sum[6:0];
    end
  end

  // Set ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy            <= '0;
      set_was_dropped <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (swap_accept && (free_set == 1'(k))) begin
          busy[k]            <= 1'b1;
          set_was_dropped[k] <= 1'b0;
        end else begin
          if (set_release && (set_release_idx == 1'(k))) begin
            busy[k] <= 1'b0;
          end
          if (drop_request[k]) begin
            set_was_dropped[k] <= 1'b1;
          end
        end
      end
    end
  end

  assign swap_refused    = marker && head_swap && !swap_room;
  assign set_refused     = swap_room && !shadow_ok;
  assign bundle_finished = set_release && !set_was_dropped[set_release_idx];

  // --------------------------------------------------------------------------
  // Write progress of the newest record
  // --------------------------------------------------------------------------
  logic [9:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_open <= 1'b0;
      written     <= '0;
    end else if (marker) begin
      ingest_open <= slot_accept;
      written     <= '0;
    end else if (wr_en) begin
      written     <= wr_addr + 10'd1;
    end
  end

  assign discard = drop_request[current_set] && bundle_active && !swap_accept;

  // --------------------------------------------------------------------------
  // Record allocation
  // --------------------------------------------------------------------------
  logic [1:0] alloc_index;

  assign alloc_index = alloc_seq[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_seq            <= '0;
      alloc_seq_delayed[0] <= '0;
      alloc_seq_delayed[1] <= '0;
      visible_seq          <= '0;
      ingest_seq           <= '0;
    end else begin
      alloc_seq_delayed[0] <= alloc_seq;
      alloc_seq_delayed[1] <= alloc_seq_delayed[0];
      visible_seq          <= alloc_seq_delayed[1];
      if (slot_accept) begin
        alloc_seq  <= alloc_seq + 3'd1;
        ingest_seq <= alloc_seq;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drop rule
  // --------------------------------------------------------------------------
  // The previous record is released below comb_release once the combiner
  // works on it, and not at all before. A write at or above that point and
  // inside its slot drops its bundle.
  //
  // A swap marker while the current bundle still expects repetitions also
  // drops that bundle, because its remaining slots can no longer arrive and
  // its set would otherwise stay busy for good.
  logic [2:0] previous_seq;
  logic [1:0] previous_index;
  logic       previous_alive;
  logic [9:0] previous_release;
  logic [9:0] comb_release;
  logic       overtaken;
  logic [1:0] drop_queue;

  assign previous_seq     = alloc_seq - 3'd2;
  assign previous_index   = previous_seq[1:0];
  assign previous_alive   = (records_alive >= 3'd2) && !rec_dropped[previous_index];
  assign previous_release = (comb_seq == previous_seq) ? comb_release
                                                       : set_start[rec_set[previous_index]];

  assign overtaken = wr_en && ingest_open && previous_alive
                     && (wr_addr >= previous_release)
                     && (wr_addr < set_end[rec_set[previous_index]]);

  // The decision is taken a cycle after the write, and the combiner holds
  // back in that cycle so that it never reads an overwritten word.
  logic overtaken_q;
  logic overtaken_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overtaken_q   <= 1'b0;
      overtaken_set <= 1'b0;
    end else begin
      overtaken_q   <= overtaken;
      overtaken_set <= rec_set[previous_index];
    end
  end

  always_comb begin
    drop_request = '0;
    if (overtaken_q && !set_was_dropped[overtaken_set]) begin
      drop_request[overtaken_set] = 1'b1;
    end
    if (repeat_full || bundle_cut) begin
      drop_request[current_set] = 1'b1;
    end
  end

  // One drop pulse a cycle towards the LLR unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_queue <= '0;
    end else begin
      drop_queue <= (drop_queue & ~{drop_queue[1] && !drop_queue[0], drop_queue[0]}) | drop_request;
    end
  end

  assign drop           = |drop_queue;
  assign drop_set       = !drop_queue[0];
  assign bundle_dropped = drop;

  // --------------------------------------------------------------------------
  // Record contents
  // --------------------------------------------------------------------------
  logic       est_busy;
  logic       est_hop_q;
  logic       est_advance;
  logic       est_mark;
  logic       est_started;
  logic [1:0] est_index;
  logic [1:0] comb_index;

  assign est_index  = est_seq[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        rec_set[i]       <= 1'b0;
        rec_rep[i]       <= '0;
        rec_last_rep[i]  <= 1'b0;
        rec_new[i]       <= 1'b0;
        rec_slot[i]      <= '0;
        rec_dropped[i]   <= 1'b0;
        rec_hop_ready[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (slot_accept && (alloc_index == 2'(i))) begin
          rec_set[i]       <= new_set;
          rec_rep[i]       <= new_rep;
          rec_last_rep[i]  <= new_last_rep;
          rec_new[i]       <= swap_accept;
          rec_slot[i]      <= new_slot;
          rec_dropped[i]   <= drop_request[new_set];
          rec_hop_ready[i] <= '0;
        end else begin
          if (drop_request[rec_set[i]]) begin
            rec_dropped[i] <= 1'b1;
          end
          if (est_started && (est_index == 2'(i))) begin
            rec_new[i] <= 1'b0;
          end
          if (est_mark && (est_index == 2'(i))) begin
            rec_hop_ready[i][est_hop_q] <= 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Estimator scheduling
  // --------------------------------------------------------------------------
  // Hops are estimated in order. A hop starts once its last DMRS symbol is
  // written. A hop without DMRS symbols is passed over and keeps the bundle
  // as it stands, which also covers an empty first hop.
  logic       est_set;
  logic       est_record_open;
  logic       est_triggered;
  logic       est_waiting;
  logic [4:0] hop_r [2];

  assign est_record_open = ingest_open && (est_seq == ingest_seq);
  assign est_waiting     = !est_busy && (est_seq != visible_seq);

  // Registered, and cleared whenever the job moves, so a stale test never
  // starts the next job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_triggered <= 1'b0;
    end else if (est_advance || !est_waiting) begin
      est_triggered <= 1'b0;
    end else begin
      est_triggered <= !est_record_open
                       || (written >= set_trigger_end[rec_set[est_index]][est_hop_q]);
    end
  end

  always_comb begin
    est_started = 1'b0;
    est_mark    = 1'b0;
    est_advance = 1'b0;
    if (est_waiting) begin
      if (rec_dropped[est_index]) begin
        est_advance = 1'b1;
      end else if (!set_hop_estimated[rec_set[est_index]][est_hop_q]) begin
        est_mark    = 1'b1;
        est_advance = 1'b1;
      end else if (est_triggered) begin
        est_started = 1'b1;
      end
    end else if (est_busy && est_done) begin
      est_mark    = 1'b1;
      est_advance = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_busy       <= 1'b0;
      est_seq        <= '0;
      est_hop_q      <= 1'b0;
      est_set        <= 1'b0;
      est_start      <= 1'b0;
      est_slot       <= '0;
      est_new_bundle <= 1'b0;
    end else begin
      est_start <= est_started;
      if (est_started) begin
        est_busy       <= 1'b1;
        est_set        <= rec_set[est_index];
        est_slot       <= rec_slot[est_index];
        est_new_bundle <= rec_new[est_index];
      end
      if (est_busy && est_done) begin
        est_busy <= 1'b0;
      end
      if (est_advance) begin
        if (est_hop_q || rec_dropped[est_index]) begin
          est_hop_q <= 1'b0;
          est_seq   <= est_seq + 3'd1;
        end else begin
          est_hop_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_r[0] <= '0;
      hop_r[1] <= '0;
    end else if (est_busy && est_done) begin
      hop_r[est_hop_q] <= est_hop_r;
    end
  end

  // Estimator clock, kept running for a few cycles after done so that its
  // pulses and pipelines settle before the gate closes
  logic [1:0] est_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_tail <= '1;
    end else if (est_busy) begin
      est_tail <= '1;
    end else if (est_tail != '0) begin
      est_tail <= est_tail - 2'd1;
    end
  end

  assign est_clock_enable = est_busy || (est_tail != '0) || !rst_n;

  assign est_hop        = est_hop_q;
  assign est_params     = active[est_set];
  assign bundle_started = est_start && est_new_bundle;

  // --------------------------------------------------------------------------
  // Combiner walk
  // --------------------------------------------------------------------------
  // The walk visits the data symbols of each hop in address order. A record
  // is released once its last RE is issued, or at once when dropped and the
  // estimator has left it.
  logic        comb_active;
  logic        comb_hop;
  logic        comb_first;
  logic        comb_set;
  logic [3:0]  comb_symbol;
  logic [6:0]  comb_re;
  logic [9:0]  comb_addr;
  logic [7:0]  comb_store_addr;
  logic [3:0]  next_symbol;
  logic        next_symbol_valid;
  logic [9:0]  next_symbol_addr;
  logic [13:0] symbols_above;

  logic        comb_waiting;
  logic        comb_skip;
  logic        comb_enter;
  logic        comb_hop_empty;
  logic        comb_hop_done;
  logic        symbol_end;
  logic        word_written;
  logic        word_ready;
  logic        store_read;
  logic        macro_free;
  logic        spacing_ok;
  logic        can_issue;

  assign comb_index   = comb_seq[1:0];
  assign comb_set     = rec_set[comb_index];
  assign comb_waiting = !comb_active && (comb_seq != visible_seq);

  assign comb_skip      = comb_waiting && rec_dropped[comb_index] && (est_seq != comb_seq);
  assign comb_enter     = comb_waiting && !rec_dropped[comb_index]
                          && rec_hop_ready[comb_index][comb_hop]
                          && set_has_data[comb_set][comb_hop];
  assign comb_hop_empty = comb_waiting && !rec_dropped[comb_index]
                          && rec_hop_ready[comb_index][comb_hop]
                          && !set_has_data[comb_set][comb_hop];

  assign symbol_end    = (comb_re == set_last_re[comb_set]);
  assign comb_hop_done = comb_hop_empty || (issue && symbol_end && !next_symbol_valid);

  // Next data symbol of the hop, settled long before the symbol ends
  always_comb begin
    for (int l = 0; l < 14; l++) begin
      symbols_above[l] = (4'(l) > comb_symbol);
    end
  end

  always_ff @(posedge clk) begin
    next_symbol       <= lowest_symbol(set_data_mask[comb_set][comb_hop] & symbols_above);
    next_symbol_valid <= ((set_data_mask[comb_set][comb_hop] & symbols_above) != '0);
    next_symbol_addr  <= symbol_word(next_symbol);
  end

  // Issue
  logic record_open;

  assign record_open = ingest_open && (comb_seq == ingest_seq);

  // The test is one cycle behind comb_addr, so it is cleared wherever the
  // address moves. A closed record needs no test and loses no cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_written <= 1'b0;
    end else if (comb_enter || issue) begin
      word_written <= 1'b0;
    end else begin
      word_written <= !record_open || (comb_addr < written);
    end
  end

  assign macro_free = !(wr_en && (wr_addr[9:8] == comb_addr[9:8]));

  // Issues may fall in either cycle, so the spacing is counted
  logic [1:0] gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (issue) begin
      gap <= 2'(((BEATS < 2) ? 2 : BEATS) - 1);
    end else if (gap != '0) begin
      gap <= gap - 2'd1;
    end
  end

  assign spacing_ok = (gap == '0);

  // Store words of the next RE are read in an even cycle. If its RE-buffer
  // macro is taken by an ingest write then, they are held and the RE is read
  // and issued in a later cycle. The combiner thus falls into the phase of
  // the ingest writes instead of starving behind them, and the 12 cycles
  // still count from the RE-buffer read.
  logic         store_held;
  logic         store_read_q;
  logic         issue_held_q;
  logic [127:0] held_bundle;
  logic [31:0]  held_scale;

  assign word_ready = comb_active && !rec_dropped[comb_index] && (word_written || !record_open)
                      && !overtaken_q;
  assign store_read = word_ready && !bs_own && !store_held;
  assign can_issue  = word_ready && re_ready && spacing_ok && (store_held || store_read);
  assign issue      = can_issue && macro_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_held   <= 1'b0;
      store_read_q <= 1'b0;
      issue_held_q <= 1'b0;
    end else begin
      store_read_q <= store_read;
      issue_held_q <= issue && store_held;
      if (issue || !comb_active || rec_dropped[comb_index]) begin
        store_held <= 1'b0;
      end else if (store_read) begin
        store_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_read_q) begin
      held_bundle <= bundle_rdata;
      held_scale  <= scale_rdata;
    end
  end

  assign issue_bundle = issue_held_q ? held_bundle : bundle_rdata;
  assign issue_scale  = issue_held_q ? held_scale : scale_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comb_seq        <= '0;
      comb_active     <= 1'b0;
      comb_hop        <= 1'b0;
      comb_first      <= 1'b1;
      comb_symbol     <= '0;
      comb_re         <= '0;
      comb_addr       <= '0;
      comb_store_addr <= '0;
    end else begin
      if (comb_enter) begin
        comb_active     <= 1'b1;
        comb_symbol     <= set_first_data[comb_set][comb_hop];
        comb_re         <= '0;
        comb_addr       <= symbol_word(set_first_data[comb_set][comb_hop]);
        comb_store_addr <= comb_hop ? 8'd72 : 8'd0;
      end else if (comb_active && rec_dropped[comb_index]) begin
        comb_active <= 1'b0;
      end else if (issue) begin
        comb_first <= 1'b0;
        if (symbol_end) begin
          comb_symbol     <= next_symbol;
          comb_re         <= '0;
          comb_addr       <= next_symbol_addr;
          comb_store_addr <= comb_hop ? 8'd72 : 8'd0;
        end else begin
          comb_re         <= comb_re + 7'd1;
          comb_addr       <= comb_addr + 10'd1;
          comb_store_addr <= comb_store_addr + 8'd1;
        end
      end

      if (comb_skip) begin
        comb_seq   <= comb_seq + 3'd1;
        comb_hop   <= 1'b0;
        comb_first <= 1'b1;
      end else if (comb_hop_done) begin
        comb_active <= 1'b0;
        if (comb_hop) begin
          comb_seq   <= comb_seq + 3'd1;
          comb_hop   <= 1'b0;
          comb_first <= 1'b1;
        end else begin
          comb_hop <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (comb_active) begin
      comb_release = comb_addr;
    end else if (comb_hop) begin
      comb_release = set_hop1_start[comb_set];
    end else begin
      comb_release = set_start[comb_set];
    end
  end

  assign issue_set      = comb_set;
  assign issue_r        = hop_r[comb_hop];
  assign issue_first    = comb_first;
  assign issue_last     = symbol_end && (comb_symbol == set_last_data[comb_set]);
  assign issue_rep      = rec_rep[comb_index];
  assign issue_last_rep = rec_last_rep[comb_index];

  // --------------------------------------------------------------------------
  // Estimator interlock
  // --------------------------------------------------------------------------
  // Hop h of a record may be rewritten once the combiner has left hop h of
  // the record before it.
  assign hop_free = (comb_seq == est_seq)
                    || ((comb_seq + 3'd1 == est_seq) && !est_hop_q && comb_hop);

  // --------------------------------------------------------------------------
  // RE-buffer read port
  // --------------------------------------------------------------------------
  // The combiner owns the port in its issue cycles, the estimator takes any
  // other cycle in which its macro is not being written.
  logic est_macro_free;

  assign est_macro_free = !(wr_en && (wr_addr[9:8] == est_rb_addr[9:8]));
  assign est_rb_gnt     = est_rb_req && !issue && est_macro_free;
  assign rd_en          = issue || est_rb_gnt;
  assign rd_addr        = issue ? comb_addr : est_rb_addr;

  // --------------------------------------------------------------------------
  // Bundle and scale schedule
  // --------------------------------------------------------------------------
  // Even cycles belong to the combiner and odd cycles to the estimator.
  logic odd_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= !odd_cycle;
    end
  end

  assign bs_own      = odd_cycle;
  assign bundle_ce   = odd_cycle ? est_bundle_ce : store_read;
  assign bundle_we   = odd_cycle && est_bundle_we;
  assign bundle_addr = odd_cycle ? est_bundle_addr : comb_store_addr;
  assign scale_ce    = odd_cycle ? est_scale_ce : store_read;
  assign scale_we    = odd_cycle && est_scale_we;
  assign scale_addr  = odd_cycle ? est_scale_addr : comb_store_addr;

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
  a_issue_spacing : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    issue |=> !issue)
    else $error("carrier_sequencer: combiner issues closer than two cycles");

  a_issue_ready : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    issue |-> re_ready)
    else $error("carrier_sequencer: issue without re_ready");

  a_ring_order : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (alloc_seq - est_seq) <= records_alive)
    else $error("carrier_sequencer: estimator behind the combiner");

  a_release_busy : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    set_release |-> busy[set_release_idx])
    else $error("carrier_sequencer: release of a free set");

endmodule
