// ============================================================================
// llr_unit.sv : LLR demapping, descrambling and soft combining
// ============================================================================

module llr_unit
  import pusch_pkg::carrier_params_t;
#(
  parameter int X_EDGE = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  carrier_params_t    params [2],

  // Issue
  input  logic               issue,
  input  logic               issue_set,
  input  logic               issue_first,
  input  logic               issue_last,
  input  logic [1:0]         issue_rep,
  input  logic               issue_last_rep,
  output logic               re_ready,
  input  logic               drop,
  input  logic               drop_set,
  input  logic               copy,
  input  logic               copy_set,

  // Combiner results
  input  logic               x_valid,
  input  logic [2:0]         x_tag,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  input  logic [19:0]        x_thr_gain,

  // Readout
  output logic               readout_push,
  output logic               readout_push_set,
  output logic               readout_push_silent,
  input  logic               readout_busy,
  input  logic               readout_clearing,
  input  logic [1:0]         readout_queued,
  input  logic [9:0]         readout_passed,
  input  logic               readout_request,
  input  logic               readout_write,
  input  logic [8:0]         readout_word,
  output logic               readout_grant,
  output logic               readout_land,
  output logic [63:0]        readout_data,
  input  logic               readout_done,
  input  logic               readout_done_set,
  input  logic               readout_done_silent,
  output logic [15:0]        llr_dropped
);

  localparam int ADD_EDGE = X_EDGE + 2;
  localparam int ROWS     = 4;

  // Tag fields
  localparam int TAG_SET          = 0;
  localparam int TAG_FIRST        = 1;
  localparam int TAG_BUNDLE_FIRST = 2;

  // ==========================================================================
  // Write-back frame
  // ==========================================================================
  logic [1:0] frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= '0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  // ==========================================================================
  // Repetition phase
  // ==========================================================================
  // IDLE waits for the first RE of a repetition with the pipeline drained.
  // START spends two cycles on the row start positions, RUN issues under the
  // hold rules, and END drains after the last RE or a drop.
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_RUN,
    PHASE_END
  } phase_t;

  phase_t     phase;
  logic       start_second;
  logic       current_set;
  logic       current_last_rep;
  logic       current_dropped;
  logic [3:0] issue_age;
  logic       rows_busy;
  logic       drained;
  logic       drop_current;
  logic [1:0] push_pending;

  assign drop_current = drop && drop_set == current_set && phase != PHASE_IDLE;
  assign drained      = phase == PHASE_END && issue_age > 4'(ADD_EDGE) && !rows_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase            <= PHASE_IDLE;
      start_second     <= 1'b0;
      current_set      <= 1'b0;
      current_last_rep <= 1'b0;
      current_dropped  <= 1'b0;
      issue_age        <= '1;
    end else begin
      if (issue) begin
        issue_age <= '0;
      end else if (issue_age != '1) begin
        issue_age <= issue_age + 4'd1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (issue) begin
            phase            <= PHASE_START;
            start_second     <= 1'b0;
            current_set      <= issue_set;
            current_last_rep <= issue_last_rep;
            current_dropped  <= 1'b0;
          end
        end
        PHASE_START: begin
          start_second <= 1'b1;
          if (start_second) begin
            phase <= PHASE_RUN;
          end
        end
        PHASE_RUN: begin
          if (issue && issue_last) begin
            phase <= PHASE_END;
          end
        end
        default: begin
          if (drained) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase

      if (drop_current) begin
        current_dropped <= 1'b1;
        if (phase != PHASE_END) begin
          phase <= PHASE_END;
        end
      end
    end
  end

  // ==========================================================================
  // Next repetition of each set
  // ==========================================================================
  logic [1:0] next_class [2];
  logic [1:0] refresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_class[0] <= '0;
      next_class[1] <= '0;
      refresh       <= '0;
    end else begin
      refresh <= '0;
      if (issue && issue_last) begin
        next_class[issue_set] <= issue_last_rep ? 2'd0 : issue_rep + 2'd1;
        refresh[issue_set]    <= 1'b1;
      end
      if (drop) begin
        next_class[drop_set] <= 2'd0;
        refresh[drop_set]    <= 1'b1;
      end
      if (copy) begin
        refresh[copy_set] <= 1'b1;
      end
    end
  end

  logic [14:0] start_v [2][ROWS];
  logic [14:0] set_nv  [2];
  logic [1:0]  fresh;

  repetition_start u_repetition_start (
    .clk        (clk),
    .rst_n      (rst_n),
    .params     (params),
    .next_class (next_class),
    .refresh    (refresh),
    .start_v    (start_v),
    .nv         (set_nv),
    .fresh      (fresh)
  );

  // ==========================================================================
  // Start positions
  // ==========================================================================
  // Between repetitions the positions are those of the candidate set, the
  // one that no readout holds, for the readout check. From the first RE on
  // they are those of the current set.
  logic        candidate_set;
  logic        start_set;
  logic        start_qam16;
  logic [14:0] start_filler_start;
  logic [14:0] start_filler_count;
  logic [14:0] start_p [ROWS];
  logic [14:0] start_set_v [ROWS];

  assign candidate_set      = readout_queued[0];
  assign start_set          = (phase == PHASE_IDLE) ? candidate_set : current_set;
  assign start_qam16        = params[start_set].qam16;
  assign start_filler_start = 15'(params[start_set].filler_start);
  assign start_filler_count = 15'(params[start_set].filler_count);

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      start_set_v[r] = start_v[start_set][r];
      start_p[r]     = (start_set_v[r] >= start_filler_start) ? start_set_v[r] + start_filler_count
                                                          : start_set_v[r];
    end
  end

  // ==========================================================================
  // Repetition constants
  // ==========================================================================
  logic        start_first;
  logic        rep_qam16;
  logic [3:0]  rows_on;
  logic [14:0] rep_filler_start;
  logic [14:0] rep_after_filler;
  logic [14:0] rep_before_filler;
  logic        rep_filler_on;
  logic [14:0] rep_p_wrap;
  logic [14:0] rep_nv;
  logic [14:0] rep_v_last;
  logic [14:0] rep_ncb;

  assign start_first = phase == PHASE_START && !start_second;

  always_ff @(posedge clk) begin
    if (start_first) begin
      rep_qam16         <= start_qam16;
      rows_on           <= start_qam16 ? 4'b1111 : 4'b0011;
      rep_filler_start  <= start_filler_start;
      rep_after_filler  <= start_filler_start + start_filler_count;
      rep_before_filler <= start_filler_start - 15'd1;
      rep_filler_on     <= start_filler_start != '0;
      rep_p_wrap        <= (start_filler_start != '0) ? 15'd0 : start_filler_count;
      rep_nv            <= set_nv[start_set];
      rep_v_last        <= set_nv[start_set] - 15'd1;
      rep_ncb           <= set_nv[start_set] + start_filler_count;
    end
  end

  // ==========================================================================
  // Issue tracker
  // ==========================================================================
  // Holds the positions of the next RE to be issued, and the word of the
  // previous one, for the hold rules.
  logic [14:0] track_v [ROWS];
  logic [14:0] track_p [ROWS];
  logic [8:0]  previous_word [ROWS];
  logic        previous_stored [ROWS];
  logic [14:0] step_v [ROWS];
  logic [14:0] step_p [ROWS];
  logic        advance;
  logic        advanced;

  assign advance = (phase == PHASE_START && start_second) || (phase == PHASE_RUN && issue);

  for (genvar r = 0; r < ROWS; r++) begin : g_track
    circular_step u_step (
      .v               (track_v[r]),
      .p               (track_p[r]),
      .v_last          (rep_v_last),
      .filler_on       (rep_filler_on),
      .v_before_filler (rep_before_filler),
      .p_after_filler  (rep_after_filler),
      .p_wrap          (rep_p_wrap),
      .v_next          (step_v[r]),
      .p_next          (step_p[r])
    );

    always_ff @(posedge clk) begin
      if (start_first) begin
        track_v[r]         <= start_set_v[r];
        track_p[r]         <= start_p[r];
        previous_stored[r] <= 1'b0;
      end else if (advance) begin
        track_v[r]         <= step_v[r];
        track_p[r]         <= step_p[r];
        previous_word[r]   <= track_p[r][11:3];
        previous_stored[r] <= track_p[r][14:12] == 3'd0;
      end
    end
  end

  // Flags of the next RE, one cycle behind the tracker
  logic [ROWS-1:0] need_prefetch;
  logic [ROWS-1:0] row_switch;
  logic [ROWS-1:0] hold_write;
  logic [ROWS-1:0] switch_last;
  logic [ROWS-1:0] changed;
  logic [ROWS-1:0] leaving;
  logic [ROWS-1:0] same_bank;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      changed[r]   = track_p[r][14:12] == 3'd0
                  && (!previous_stored[r] || track_p[r][11:3] != previous_word[r]);
      leaving[r]   = track_p[r][14:12] != 3'd0 && previous_stored[r];
      same_bank[r] = changed[r] && previous_stored[r] && track_p[r][3] == previous_word[r][0];
    end
  end

  always_ff @(posedge clk) begin
    need_prefetch <= changed;
    row_switch    <= changed | leaving;
    hold_write    <= (changed | leaving) & (same_bank | switch_last);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced    <= 1'b1;
      switch_last <= '0;
    end else begin
      advanced <= advance || start_first;
      if (start_first) begin
        switch_last <= '0;
      end else if (phase == PHASE_RUN && issue) begin
        switch_last <= row_switch;
      end
    end
  end

  // ==========================================================================
  // Hold rules
  // ==========================================================================
  // A word change needs its word already read. A change into the same bank,
  // or right after another change, needs the row's slot to have passed since
  // the previous issue, so that the old word is written before it is
  // replaced.
  logic [ROWS-1:0] prefetch_ready;
  logic [ROWS-1:0] slot_seen;
  logic            run_ready;
  logic            idle_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_seen <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (issue) begin
          slot_seen[r] <= 1'b0;
        end else if (frame == 2'(r)) begin
          slot_seen[r] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    run_ready = phase == PHASE_RUN && !advanced;
    for (int r = 0; r < ROWS; r++) begin
      if (rows_on[r]) begin
        if (need_prefetch[r] && !prefetch_ready[r]) begin
          run_ready = 1'b0;
        end
        if (hold_write[r] && !slot_seen[r] && frame != 2'(r)) begin
          run_ready = 1'b0;
        end
      end
    end
  end

  // Readout check of the candidate's start words
  logic candidate_ok;
  logic candidate_ok_set;
  logic candidate_fresh;

  always_ff @(posedge clk) begin
    candidate_ok     <= 1'b1;
    candidate_ok_set <= start_set;
    for (int r = 0; r < ROWS; r++) begin
      if ((r < 2 || start_qam16) && start_p[r][14:12] == 3'd0
          && 10'(start_p[r][11:3]) >= readout_passed) begin
        candidate_ok <= 1'b0;
      end
    end
  end

  assign candidate_fresh = (readout_queued[0] || fresh[0]) && (readout_queued[1] || fresh[1]);

  assign idle_ready = phase == PHASE_IDLE && !readout_clearing && readout_queued != 2'b11
                   && push_pending == '0 && candidate_fresh
                   && (!readout_busy || (candidate_ok && candidate_ok_set == candidate_set));

  assign re_ready = run_ready || idle_ready;

  // ==========================================================================
  // Next word of each row
  // ==========================================================================
  logic [ROWS-1:0] exit_start;
  logic [ROWS-1:0] exit_done;
  logic [8:0]      exit_word [ROWS];
  logic [ROWS-1:0] exit_stored;

  for (genvar r = 0; r < ROWS; r++) begin : g_exit
    assign exit_start[r] = rows_on[r]
                        && ((phase == PHASE_START && start_second)
                         || (phase == PHASE_RUN && issue && row_switch[r]));

    llr_next_word u_next_word (
      .clk            (clk),
      .start          (exit_start[r]),
      .p_word         (track_p[r][14:3]),
      .filler_start   (rep_filler_start),
      .p_after_filler (rep_after_filler),
      .nv             (rep_nv),
      .ncb            (rep_ncb),
      .wrap_word      (rep_p_wrap[14:3]),
      .done           (exit_done[r]),
      .word           (exit_word[r]),
      .stored         (exit_stored[r])
    );
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (phase != PHASE_IDLE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Demapping
  // ==========================================================================
  logic              demap_valid;
  logic [2:0]        demap_tag;
  logic signed [7:0] demap_llr [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demap_valid <= 1'b0;
    end else begin
      demap_valid <= x_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    demap_tag <= x_tag;
  end

  llr_demap u_demap (
    .clk      (gated_clk),
    .x_i      (x_i),
    .x_q      (x_q),
    .thr_gain (x_thr_gain),
    .gain     (params[x_tag[TAG_SET]].llr_gain),
    .llr      (demap_llr)
  );

  // ==========================================================================
  // Add tracker
  // ==========================================================================
  // Replays the issue tracker for the RE at the add stage. It starts from the
  // same positions when the first RE of the repetition leaves the combiner.
  logic [14:0] add_v [ROWS];
  logic [14:0] add_p [ROWS];
  logic [14:0] add_step_v [ROWS];
  logic [14:0] add_step_p [ROWS];
  logic        add_switch [ROWS];
  logic        add_load;

  assign add_load = x_valid && x_tag[TAG_FIRST];

  for (genvar r = 0; r < ROWS; r++) begin : g_add_track
    circular_step u_step (
      .v               (add_v[r]),
      .p               (add_p[r]),
      .v_last          (rep_v_last),
      .filler_on       (rep_filler_on),
      .v_before_filler (rep_before_filler),
      .p_after_filler  (rep_after_filler),
      .p_wrap          (rep_p_wrap),
      .v_next          (add_step_v[r]),
      .p_next          (add_step_p[r])
    );

    always_ff @(posedge gated_clk) begin
      if (add_load) begin
        add_v[r]      <= start_set_v[r];
        add_p[r]      <= start_p[r];
        add_switch[r] <= start_p[r][14:12] == 3'd0;
      end else if (demap_valid) begin
        add_v[r]      <= add_step_v[r];
        add_p[r]      <= add_step_p[r];
        add_switch[r] <= add_step_p[r][14:12] == 3'd0
                      && (add_p[r][14:12] != 3'd0 || add_step_p[r][11:3] != add_p[r][11:3]);
      end
    end
  end

  // ==========================================================================
  // Descrambling
  // ==========================================================================
  logic [3:0]  scramble_bits;
  logic [30:0] c_init;

  assign c_init = {params[start_set].rnti, 5'b00000, params[start_set].data_id};

  llr_descrambler u_descrambler (
    .clk       (gated_clk),
    .restart   (start_first),
    .c_init    (c_init),
    .advance   (demap_valid),
    .four_bits (rep_qam16),
    .bits      (scramble_bits)
  );

  // ==========================================================================
  // Rows
  // ==========================================================================
  logic            row_restart;
  logic [ROWS-1:0] row_read_want;
  logic [8:0]      row_read_word [ROWS];
  logic [ROWS-1:0] row_read_grant;
  logic [ROWS-1:0] row_read_land;
  logic [63:0]     row_read_data [ROWS];
  logic [ROWS-1:0] row_current_write;
  logic [8:0]      row_current_word [ROWS];
  logic [63:0]     row_current_data [ROWS];
  logic [ROWS-1:0] row_finished_write;
  logic [8:0]      row_finished_word [ROWS];
  logic [63:0]     row_finished_data [ROWS];
  logic [ROWS-1:0] row_busy;
  logic [ROWS-1:0] row_current_in;
  logic [ROWS-1:0] row_current_held;
  logic [ROWS-1:0] row_finished_held;
  logic [ROWS-1:0] row_prefetch_held;
  logic [ROWS-1:0] row_update;
  logic [63:0]     bank_word [2];
  logic [2:0]      land_owner [2];
  logic [1:0]      land_valid;

  assign row_restart = drained;
  assign rows_busy   = |row_busy;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic target_now;
    logic target_valid;
    logic claim;

    assign target_now   = start_first && (r < 2 || start_qam16);
    assign target_valid = target_now || exit_done[r];
    assign claim        = phase == PHASE_RUN && issue && rows_on[r] && need_prefetch[r];

    assign row_read_land[r] = (land_valid[0] && land_owner[0] == 3'(r))
                           || (land_valid[1] && land_owner[1] == 3'(r));
    assign row_read_data[r] = (land_valid[1] && land_owner[1] == 3'(r)) ? bank_word[1]
                                                                         : bank_word[0];
    assign row_update[r] = demap_valid && rows_on[r] && add_p[r][14:12] == 3'd0;

    llr_row u_row (
      .clk            (gated_clk),
      .rst_n          (rst_n),
      .restart        (row_restart),
      .target_valid   (target_valid),
      .target_now     (target_now),
      .target_word    (target_now ? start_p[r][11:3] : exit_word[r]),
      .target_stored  (target_now ? start_p[r][14:12] == 3'd0 : exit_stored[r]),
      .claim          (claim),
      .read_grant     (row_read_grant[r]),
      .read_land      (row_read_land[r]),
      .read_data      (row_read_data[r]),
      .read_want      (row_read_want[r]),
      .read_word      (row_read_word[r]),
      .prefetch_ready (prefetch_ready[r]),
      .add_valid      (demap_valid && rows_on[r]),
      .add_stored     (add_p[r][14:12] == 3'd0),
      .add_switch     (add_switch[r]),
      .add_word       (add_p[r][11:3]),
      .add_byte       (add_p[r][2:0]),
      .add_llr        (demap_llr[r]),
      .add_negate     (scramble_bits[r]),
      .slot           (frame == 2'(r)),
      .current_write  (row_current_write[r]),
      .current_word   (row_current_word[r]),
      .current_data   (row_current_data[r]),
      .finished_write (row_finished_write[r]),
      .finished_word  (row_finished_word[r]),
      .finished_data  (row_finished_data[r]),
      .current_in     (row_current_in[r]),
      .current_held   (row_current_held[r]),
      .finished_held  (row_finished_held[r]),
      .prefetch_held  (row_prefetch_held[r]),
      .busy           (row_busy[r])
    );
  end

  // ==========================================================================
  // Bank access
  // ==========================================================================
  // Each bank serves the slot row's current or finished word first, then a
  // prefetch read (lowest row first), then the readout. A prefetch waits
  // for the readout of the other set to pass its word.
  logic            bank_ce        [2];
  logic            bank_we        [2];
  logic [7:0]      bank_addr      [2];
  logic [63:0]     bank_wdata     [2];
  logic [63:0]     bank_rdata     [2];
  logic [2:0]      read_owner     [2];
  logic            bank_read      [2];
  logic            grant_current  [2];
  logic            grant_finished [2];
  logic [ROWS-1:0] grant_row      [2];
  logic            grant_out      [2];
  logic            prefetch_on;
  logic [ROWS-1:0] read_allowed;
  logic [8:0]      slot_current_word;
  logic [8:0]      slot_finished_word;
  logic            slot_current_write;
  logic            slot_finished_write;

  assign prefetch_on         = phase != PHASE_IDLE;
  assign slot_current_write  = row_current_write[frame];
  assign slot_finished_write = row_finished_write[frame];
  assign slot_current_word   = row_current_word[frame];
  assign slot_finished_word  = row_finished_word[frame];

  // A row also waits while another row holds the word, as its current or
  // finished word or as the prefetch that an issued RE will take.
  // Neighbouring rows share the word at their boundary when C is not a
  // multiple of 8. A prefetch that no RE has claimed yet does not hold the
  // word, because rows beyond the store all aim at the word after the wrap
  // and most of them never get there.
  logic [ROWS-1:0] word_held;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      word_held[r] = row_finished_held[r] && row_finished_word[r] == row_read_word[r];
      for (int other = 0; other < ROWS; other++) begin
        if (other != r) begin
          if ((row_current_in[other] && row_current_word[other] == row_read_word[r])
              || (row_finished_held[other] && row_finished_word[other] == row_read_word[r])
              || (row_prefetch_held[other] && row_read_word[other] == row_read_word[r])) begin
            word_held[r] = 1'b1;
          end
        end
      end
      read_allowed[r] = prefetch_on && row_read_want[r] && !word_held[r]
                     && (!readout_busy || 10'(row_read_word[r]) < readout_passed);
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      grant_current[b] = slot_current_write && slot_current_word[0] == 1'(b);
      grant_finished[b] = !grant_current[b] && slot_finished_write && slot_finished_word[0] == 1'(b);
      grant_row[b] = '0;
      for (int r = ROWS - 1; r >= 0; r--) begin
        if (!grant_current[b] && !grant_finished[b] && read_allowed[r] && row_read_word[r][0] == 1'(b)) begin
          grant_row[b]    = '0;
          grant_row[b][r] = 1'b1;
        end
      end
      grant_out[b] = !grant_current[b] && !grant_finished[b] && grant_row[b] == '0
                  && readout_request && readout_word[0] == 1'(b);
    end
  end

  always_comb begin
    row_read_grant = grant_row[0] | grant_row[1];
    readout_grant  = grant_out[0] || grant_out[1];
    for (int b = 0; b < 2; b++) begin
      bank_ce[b]    = grant_current[b] || grant_finished[b] || grant_row[b] != '0 || grant_out[b];
      bank_we[b]    = grant_current[b] || grant_finished[b] || (grant_out[b] && readout_write);
      bank_read[b]  = grant_row[b] != '0 || (grant_out[b] && !readout_write);
      bank_addr[b]  = readout_word[8:1];
      bank_wdata[b] = '0;
      read_owner[b] = 3'd4;
      if (grant_current[b]) begin
        bank_addr[b]  = slot_current_word[8:1];
        bank_wdata[b] = row_current_data[frame];
      end else if (grant_finished[b]) begin
        bank_addr[b]  = slot_finished_word[8:1];
        bank_wdata[b] = row_finished_data[frame];
      end else begin
        for (int r = 0; r < ROWS; r++) begin
          if (grant_row[b][r]) begin
            bank_addr[b]  = row_read_word[r][8:1];
            read_owner[b] = 3'(r);
          end
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // Read data land in a register per bank the cycle after the read, and
  // reach their owner one cycle later.
  logic       read_done  [2];
  logic [2:0] read_done_owner [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done[0] <= 1'b0;
      read_done[1] <= 1'b0;
      land_valid   <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        read_done[b]  <= bank_read[b];
        land_valid[b] <= read_done[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      read_done_owner[b] <= read_owner[b];
      if (read_done[b]) begin
        bank_word[b]  <= bank_rdata[b];
        land_owner[b] <= read_done_owner[b];
      end
    end
  end

  assign readout_land = (land_valid[0] && land_owner[0] == 3'd4)
                     || (land_valid[1] && land_owner[1] == 3'd4);
  assign readout_data = (land_valid[1] && land_owner[1] == 3'd4) ? bank_word[1] : bank_word[0];

  // ==========================================================================
  // Readout requests
  // ==========================================================================
  // A bundle's store is read out once its last repetition has drained, or
  // cleared without output once it is dropped. A drop of a set that is not
  // combining is passed on at once.
  logic [1:0] push_silent;
  logic       push_pick;

  assign push_pick           = !push_pending[0];
  assign readout_push        = |push_pending;
  assign readout_push_set    = push_pick;
  assign readout_push_silent = push_silent[push_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pending <= '0;
      push_silent  <= '0;
    end else begin
      if (readout_push) begin
        push_pending[push_pick] <= 1'b0;
      end
      if (drained && (current_last_rep || current_dropped)) begin
        push_pending[current_set] <= 1'b1;
        push_silent[current_set]  <= current_dropped;
      end
      if (drop && !drop_current) begin
        push_pending[drop_set] <= 1'b1;
        push_silent[drop_set]  <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // LLRs beyond the store
  // ==========================================================================
  logic [15:0] dropped_count [2];
  logic [2:0]  dropped_now;

  always_comb begin
    dropped_now = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (rows_on[r] && add_p[r][14:12] != 3'd0) begin
        dropped_now = dropped_now + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count[0] <= '0;
      dropped_count[1] <= '0;
      llr_dropped      <= '0;
    end else begin
      if (demap_valid) begin
        if (demap_tag[TAG_BUNDLE_FIRST]) begin
          dropped_count[demap_tag[TAG_SET]] <= 16'(dropped_now);
        end else begin
          dropped_count[demap_tag[TAG_SET]] <= dropped_count[demap_tag[TAG_SET]] + 16'(dropped_now);
        end
      end
      if (readout_done && !readout_done_silent) begin
        llr_dropped <= dropped_count[readout_done_set];
      end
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

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Every LLR is in a bank within 12 cycles of its RE-buffer read. The add
  // stage is ADD_EDGE cycles after the issue, and the row's next slot, at
  // most four cycles later, must write the word that took the LLR, as the
  // current or the finished word.
  a_latency_budget : assert property (@(posedge clk) ADD_EDGE + 4 <= 12)
    else $error("llr_unit: combiner latency leaves no room for the write-back frame");

  // Checks that look back in time rest during the clear pass, which follows
  // every reset and outlasts them.
  logic look_back_off;

  assign look_back_off = !rst_n || !checks_armed || readout_clearing;

  a_add_latency : assert property (@(posedge clk) disable iff (look_back_off)
    $past(issue, ADD_EDGE) |-> demap_valid)
    else $error("llr_unit: RE not at the add stage %0d cycles after its issue", ADD_EDGE);

  for (genvar r = 0; r < ROWS; r++) begin : g_bound
    for (genvar k = 1; k <= 4; k++) begin : g_age
      a_written : assert property (@(posedge clk) disable iff (look_back_off)
        frame == 2'(r) && $past(row_update[r], k)
        |-> (row_current_write[r] && row_current_word[r] == $past(add_p[r][11:3], k))
         || (row_finished_write[r] && row_finished_word[r] == $past(add_p[r][11:3], k)))
        else $error("llr_unit: row %0d LLR not written within 12 cycles", r);
    end
  end

  // The slot's two writes always go to different banks and every other
  // access is granted alone, so no bank is asked for two accesses at once.
  for (genvar b = 0; b < 2; b++) begin : g_bank_check
    a_slot_banks : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(slot_current_write && slot_finished_write && slot_current_word[0] == 1'(b) && slot_finished_word[0] == 1'(b)))
      else $error("llr_unit: both slot writes on bank %0d", b);

    a_one_access : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      $countones({grant_current[b], grant_finished[b], grant_row[b], grant_out[b]}) <= 1)
      else $error("llr_unit: bank %0d given two accesses", b);
  end

  a_issue_ready : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    issue |-> re_ready)
    else $error("llr_unit: RE issued without re_ready");

  a_issue_first : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    issue && phase == PHASE_IDLE |-> issue_first && issue_rep == next_class[issue_set])
    else $error("llr_unit: repetition does not start where expected");

  a_issue_order : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    issue && phase != PHASE_IDLE |-> !issue_first)
    else $error("llr_unit: first RE inside a repetition");

  // The start positions of a set are current again once its fresh flag
  // rises after a copy into it. These bits only gate an assertion, so
  // synthesis drops them.
  bit [1:0] positions_stale = '0;
  bit [1:0] fresh_before    = '0;

  always_ff @(posedge clk) begin
    fresh_before <= fresh;
    for (int s = 0; s < 2; s++) begin
      if (copy && copy_set == 1'(s)) begin
        positions_stale[s] <= 1'b1;
      end else if (fresh[s] && !fresh_before[s]) begin
        positions_stale[s] <= 1'b0;
      end
    end
  end

  a_positions_current : assert property (@(posedge clk) disable iff (look_back_off)
    issue && phase == PHASE_IDLE
    |-> !positions_stale[issue_set] || (fresh[issue_set] && !fresh_before[issue_set]))
    else $error("llr_unit: repetition started on start positions of replaced parameters");

  a_issue_candidate : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    issue && phase == PHASE_IDLE && readout_busy |-> issue_set == candidate_set)
    else $error("llr_unit: repetition of a set that a readout holds");

  // A prefetch must not read a word that a row holds unwritten.
  for (genvar r = 0; r < ROWS; r++) begin : g_stale_check
    logic held;

    always_comb begin
      held = 1'b0;
      for (int other = 0; other < ROWS; other++) begin
        if ((row_current_held[other] && row_current_word[other] == row_read_word[r])
            || (row_finished_held[other] && row_finished_word[other] == row_read_word[r])) begin
          held = 1'b1;
        end
      end
    end

    a_fresh_read : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      row_read_grant[r] |-> !held)
      else $error("llr_unit: row %0d reads a word that is still held", r);
  end

endmodule
