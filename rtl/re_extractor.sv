// ============================================================================
// re_extractor.sv : granted PRB extraction onto one RE link
// ============================================================================

module re_extractor
  import pusch_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // RE stream at the west pins
  input  logic              pin_valid,
  input  logic [127:0]      pin_data,
  input  logic              pin_sym,
  input  logic              pin_slot,

  // Active grant entry
  input  logic [8:0]        active_prb1,
  input  logic [8:0]        active_prb2,
  input  logic [2:0]        active_nprb,
  input  logic [3:0]        active_first_sym,
  input  logic [3:0]        active_nsym,
  input  logic              active_hop,

  // Entry that the next slot marker will use
  // Only the one-beat-a-cycle build reads all of it.
  input  logic              swap_ready,
  input  logic [8:0]        next_prb1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]        next_prb2,
  input  logic              next_hop,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]        next_nprb,
  input  logic [3:0]        next_first_sym,
  input  logic [3:0]        next_nsym,
  input  logic [4:0]        next_reps,

  output logic              slot_marker,
  output logic              overrun,

  // RE link to the partition
  output logic              link_valid,
  output logic [LINK_W-1:0] link_data,
  output logic              link_first,
  output logic              link_sym,
  output logic              link_slot,
  output logic              link_swap
);

  // PRB count clamp
  // A count of 0 is taken as 1 and 7 as 6, as in the partition.
  logic [2:0] active_span;
  logic [2:0] next_span;

  assign active_span = (active_nprb == 3'd0) ? 3'd1 : ((active_nprb == 3'd7) ? 3'd6 : active_nprb);
  assign next_span   = (next_nprb == 3'd0) ? 3'd1 : ((next_nprb == 3'd7) ? 3'd6 : next_nprb);

  // Checks armed by the first reset
  // The flag only gates assertions, so synthesis drops it. It starts at 0
  // so that no check runs on a random start state before reset has acted.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int LINK_BEATS = (LINK_W == 128) ? 1 : 2;
  localparam logic [3:0] LAST_SUBCARRIER = 4'd11;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // Every pin bit is sampled with no logic in front of the flop, and the beat
  // is judged in the next cycle. These flops have no reset, so re_word_live
  // records rst_n at the sampling edge and a beat sampled in reset is dropped.
  logic [127:0] re_word;
  logic         re_word_valid;
  logic         re_word_sym;
  logic         re_word_slot;
  logic         re_word_live;

  always_ff @(posedge clk) begin
    re_word       <= pin_data;
    re_word_valid <= pin_valid;
    re_word_sym   <= pin_sym;
    re_word_slot  <= pin_slot;
    re_word_live  <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Beat spacing
  // --------------------------------------------------------------------------
  logic beat_valid;
  logic spacing_busy;
  logic accept;

  assign beat_valid = re_word_valid && re_word_live;

  if (BEATS > 1) begin : g_spacing
    logic [BEATS-2:0] recent;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recent <= '0;
      end else begin
        recent <= (BEATS-1)'({recent, accept});
      end
    end

    assign spacing_busy = |recent;
  end else begin : g_no_spacing
    assign spacing_busy = 1'b0;
  end

  assign accept      = beat_valid && !spacing_busy;
  assign slot_marker = accept && re_word_slot;

  // The sticky bit sits in the register fabric, away from the west pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= beat_valid && spacing_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Grant of the sampled beat
  // --------------------------------------------------------------------------
  logic grant_next_re;
  logic grant_next_sym;
  logic slot_forward;
  logic next_first_grant;
  logic sampled_marker;
  logic grant;

  assign slot_forward     = (next_reps != '0);
  assign next_first_grant = slot_forward
                            && (next_first_sym == '0)
                            && (next_nsym != '0)
                            && (next_prb1 == '0);

  assign sampled_marker = re_word_sym || re_word_slot;

  always_comb begin
    if (re_word_slot) begin
      grant = accept && next_first_grant;
    end else if (re_word_sym) begin
      grant = accept && grant_next_sym;
    end else begin
      grant = accept && grant_next_re;
    end
  end

  // --------------------------------------------------------------------------
  // Pending link markers
  // --------------------------------------------------------------------------
  // A marker on a beat outside the grant is carried to the first granted RE
  // that follows it.
  logic sym_due;
  logic slot_due;
  logic swap_due;
  logic mark_sym;
  logic mark_slot;
  logic mark_swap;

  assign mark_sym  = sampled_marker || sym_due;
  assign mark_slot = re_word_slot || slot_due;
  assign mark_swap = re_word_slot ? swap_ready : swap_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_due  <= 1'b0;
      slot_due <= 1'b0;
      swap_due <= 1'b0;
    end else if (accept) begin
      sym_due  <= mark_sym && !grant;
      slot_due <= mark_slot && !grant;
      swap_due <= mark_swap && !grant;
    end
  end

  // --------------------------------------------------------------------------
  // Link control
  // --------------------------------------------------------------------------
  logic first_beat;
  logic first_sym;
  logic first_slot;
  logic first_swap;
  logic beat_taken;
  logic beat_marker;
  logic beat_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat  <= 1'b0;
      first_sym   <= 1'b0;
      first_slot  <= 1'b0;
      first_swap  <= 1'b0;
      beat_taken  <= 1'b0;
      beat_marker <= 1'b0;
      beat_slot   <= 1'b0;
    end else begin
      first_beat  <= grant;
      first_sym   <= grant && mark_sym;
      first_slot  <= grant && mark_slot;
      first_swap  <= grant && mark_swap;
      beat_taken  <= accept;
      beat_marker <= accept && sampled_marker;
      beat_slot   <= accept && re_word_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Slot forwarding
  // --------------------------------------------------------------------------
  logic slot_forwarded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_forwarded <= 1'b0;
    end else if (slot_marker) begin
      slot_forwarded <= slot_forward;
    end
  end

  // --------------------------------------------------------------------------
  // Counter update source
  // --------------------------------------------------------------------------
  // With two or more cycles between beats the counters follow the beat
  // taken at the last edge and have a full cycle. At one beat a cycle they
  // follow the sampled beat, and a slot marker must already see the entry of
  // the new slot.
  logic       update_valid;
  logic       update_marker;
  logic       update_slot;
  logic       update_forward;
  logic [8:0] entry_prb1;
  logic [8:0] entry_prb2;
  logic [2:0] entry_nprb;
  logic [3:0] entry_first_sym;
  logic [3:0] entry_nsym;
  logic       entry_hop;

  if (BEATS > 1) begin : g_update_registered
    assign update_valid    = beat_taken;
    assign update_marker   = beat_marker;
    assign update_slot     = beat_slot;
    assign update_forward  = slot_forwarded;
    assign entry_prb1      = active_prb1;
    assign entry_prb2      = active_prb2;
    assign entry_nprb      = active_span;
    assign entry_first_sym = active_first_sym;
    assign entry_nsym      = active_nsym;
    assign entry_hop       = active_hop;
  end else begin : g_update_direct
    assign update_valid    = accept;
    assign update_marker   = accept && sampled_marker;
    assign update_slot     = slot_marker;
    assign update_forward  = slot_marker ? slot_forward : slot_forwarded;
    assign entry_prb1      = slot_marker ? next_prb1 : active_prb1;
    assign entry_prb2      = slot_marker ? next_prb2 : active_prb2;
    assign entry_nprb      = slot_marker ? next_span : active_span;
    assign entry_first_sym = slot_marker ? next_first_sym : active_first_sym;
    assign entry_nsym      = slot_marker ? next_nsym : active_nsym;
    assign entry_hop       = slot_marker ? next_hop : active_hop;
  end

  // --------------------------------------------------------------------------
  // Symbol and RE counters
  // --------------------------------------------------------------------------
  // The position registers describe the next beat of the current symbol.
  // skip counts the PRBs left before the hop's start PRB and span the PRBs
  // left in the grant, so the grant follows from two zero tests.
  logic [3:0] symbol;
  logic [3:0] subcarrier;
  logic [8:0] skip;
  logic [2:0] span;

  logic [4:0] end_sym;
  logic [4:0] hop_sym;
  logic [4:0] symbol_step;
  logic [4:0] new_symbol;
  logic [4:0] after_symbol;
  logic       new_allocated;
  logic       after_allocated;
  logic [8:0] new_start;
  logic       after_start_zero;
  logic       prb_end;
  logic [3:0] subcarrier_step;
  logic [8:0] skip_step;
  logic [2:0] span_step;
  logic       region_step;
  logic       region_marker;

  // Allocation of the new symbol and the one after it
  assign end_sym     = {1'b0, entry_first_sym} + {1'b0, entry_nsym};
  assign hop_sym     = {1'b0, entry_first_sym} + {2'b0, entry_nsym[3:1]};
  assign symbol_step = (symbol == 4'd15) ? 5'd15 : {1'b0, symbol} + 5'd1;

  always_comb begin
    if (update_slot) begin
      new_symbol = '0;
    end else if (update_marker) begin
      new_symbol = symbol_step;
    end else begin
      new_symbol = {1'b0, symbol};
    end
  end

  assign after_symbol = new_symbol + 5'd1;

  assign new_allocated   = update_forward
                           && (new_symbol >= {1'b0, entry_first_sym})
                           && (new_symbol < end_sym);
  assign after_allocated = update_forward
                           && (after_symbol >= {1'b0, entry_first_sym})
                           && (after_symbol < end_sym);

  assign new_start = (entry_hop && new_symbol >= hop_sym) ? entry_prb2 : entry_prb1;

  always_comb begin
    if (entry_hop && after_symbol >= hop_sym) begin
      after_start_zero = (entry_prb2 == '0);
    end else begin
      after_start_zero = (entry_prb1 == '0);
    end
  end

  // Step to the next RE of the symbol
  assign prb_end = (subcarrier == LAST_SUBCARRIER);

  always_comb begin
    subcarrier_step = subcarrier + 4'd1;
    skip_step       = skip;
    span_step       = span;
    region_step     = (skip == '0) && (span != '0);
    if (prb_end) begin
      subcarrier_step = '0;
      if (skip != '0) begin
        skip_step   = skip - 9'd1;
        region_step = (skip[8:1] == '0) && (span != '0);
      end else begin
        span_step   = (span != '0) ? span - 3'd1 : span;
        region_step = (span[2:1] != '0);
      end
    end
  end

  assign region_marker = (new_start == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol         <= '0;
      subcarrier     <= '0;
      skip           <= '0;
      span           <= '0;
      grant_next_re  <= 1'b0;
      grant_next_sym <= 1'b0;
    end else if (update_valid) begin
      symbol         <= new_symbol[3:0];
      grant_next_sym <= after_allocated && after_start_zero;
      if (update_marker) begin
        subcarrier    <= 4'd1;
        skip          <= new_start;
        span          <= entry_nprb;
        grant_next_re <= new_allocated && region_marker;
      end else begin
        subcarrier    <= subcarrier_step;
        skip          <= skip_step;
        span          <= span_step;
        grant_next_re <= new_allocated && region_step;
      end
    end
  end

  // --------------------------------------------------------------------------
  // RE link
  // --------------------------------------------------------------------------
  // The link crosses up to 520 um of channel to column 3. Every link pin is
  // therefore driven straight from a register, and the half select sits in
  // front of link_word.
  logic [LINK_W-1:0] link_word;

  assign link_first = first_beat;
  assign link_sym   = first_sym;
  assign link_slot  = first_slot;
  assign link_swap  = first_swap;
  assign link_data  = link_word;

  if (LINK_BEATS == 2) begin : g_two_beats
    logic [63:0] upper_half;
    logic        second_beat;
    logic        sending;

    always_ff @(posedge clk) begin
      if (grant) begin
        link_word  <= re_word[63:0];
        upper_half <= re_word[127:64];
      end else if (first_beat) begin
        link_word <= upper_half;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_beat <= 1'b0;
        sending     <= 1'b0;
      end else begin
        second_beat <= first_beat;
        sending     <= grant || first_beat;
      end
    end

    assign link_valid = sending;

    // Link latency
    // A beat sampled at edge 1 leaves in the two cycles after edge 2, so the
    // partition holds its halves at edges 3 and 4 and writes it at edge 5,
    // within the six-cycle bound from the west pins.
    always_ff @(posedge clk) begin
      if (checks_armed && rst_n && $past(rst_n) && $past(grant)) begin
        assert (link_valid && link_first)
          else $error("re_extractor: first link beat late");
      end
      if (checks_armed && rst_n && $past(rst_n) && $past(rst_n, 2) && $past(grant, 2)) begin
        assert (link_valid && !link_first && second_beat)
          else $error("re_extractor: second link beat late");
      end
      if (checks_armed && rst_n && $past(rst_n) && link_valid && link_first) begin
        assert ($past(beat_valid) && link_data == $past(re_word[63:0]))
          else $error("re_extractor: first link beat not from the input register one edge back");
      end
      if (checks_armed && rst_n && $past(rst_n, 2) && link_valid && !link_first) begin
        assert ($past(beat_valid, 2) && link_data == $past(re_word[127:64], 2))
          else $error("re_extractor: second link beat not from the input register two edges back");
      end
    end
  end else begin : g_one_beat
    always_ff @(posedge clk) begin
      if (grant) begin
        link_word <= re_word;
      end
    end

    assign link_valid = first_beat;

    // Link latency
    // A beat sampled at edge 1 leaves after edge 2, and the partition holds
    // it at edge 3 and writes it at edge 5.
    always_ff @(posedge clk) begin
      if (checks_armed && rst_n && $past(rst_n) && $past(grant)) begin
        assert (link_valid && link_first)
          else $error("re_extractor: link beat late");
      end
      if (checks_armed && rst_n && $past(rst_n) && link_valid) begin
        assert ($past(beat_valid) && link_data == $past(re_word))
          else $error("re_extractor: link beat not from the input register one edge back");
      end
    end
  end

  // Spacing in force
  if (BEATS > 1) begin : g_spacing_check
    always_ff @(posedge clk) begin
      if (checks_armed && rst_n && $past(rst_n) && $past(grant)) begin
        assert (!grant)
          else $error("re_extractor: granted beats closer than the link allows");
      end
    end
  end

endmodule
