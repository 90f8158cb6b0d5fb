// ============================================================================
// llr_row.sv : word registers and soft combining of one interleaver row
// ============================================================================

module llr_row (
  input  logic              clk,
  input  logic              rst_n,

  // Repetition start
  input  logic              restart,

  // Prefetch target
  input  logic              target_valid,
  input  logic              target_now,
  input  logic [8:0]        target_word,
  input  logic              target_stored,
  input  logic              claim,
  input  logic              read_grant,
  input  logic              read_land,
  input  logic [63:0]       read_data,
  output logic              read_want,
  output logic [8:0]        read_word,
  output logic              prefetch_ready,

  // Soft combining
  input  logic              add_valid,
  input  logic              add_stored,
  input  logic              add_switch,
  input  logic [8:0]        add_word,
  input  logic [2:0]        add_byte,
  input  logic signed [7:0] add_llr,
  input  logic              add_negate,

  // Write-back
  input  logic              slot,
  output logic              current_write,
  output logic [8:0]        current_word,
  output logic [63:0]       current_data,
  output logic              finished_write,
  output logic [8:0]        finished_word,
  output logic [63:0]       finished_data,
  output logic              current_in,
  output logic              current_held,
  output logic              finished_held,
  output logic              prefetch_held,
  output logic              busy
);

  // ==========================================================================
  // Prefetch register
  // ==========================================================================
  typedef enum logic [1:0] {
    PREFETCH_EMPTY,
    PREFETCH_WANT,
    PREFETCH_READ,
    PREFETCH_FULL
  } prefetch_state_t;

  prefetch_state_t prefetch_state;
  logic            claimed;
  logic [8:0]      prefetch_word;
  logic [63:0]     prefetch_data;
  logic            queued;
  logic [8:0]      queued_word;
  logic            queued_stored;
  logic            consume;

  assign consume = add_valid && add_stored && add_switch;

  // A target that arrives while the register still serves an issued switch
  // waits in the queue until that switch has taken the word.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      prefetch_state <= PREFETCH_EMPTY;
      claimed        <= 1'b0;
      queued         <= 1'b0;
    end else begin
      if (target_valid && target_now) begin
        prefetch_word  <= target_word;
        prefetch_state <= target_stored ? PREFETCH_WANT : PREFETCH_EMPTY;
        claimed        <= target_stored;
      end else begin
        if (claim) begin
          claimed <= 1'b1;
        end
        if (read_grant) begin
          prefetch_state <= PREFETCH_READ;
        end
        if (read_land) begin
          prefetch_state <= PREFETCH_FULL;
        end
        if (consume) begin
          claimed <= 1'b0;
          if (queued || target_valid) begin
            prefetch_word  <= target_valid ? target_word : queued_word;
            prefetch_state <= (target_valid ? target_stored : queued_stored) ? PREFETCH_WANT : PREFETCH_EMPTY;
            queued         <= 1'b0;
          end else begin
            prefetch_state <= PREFETCH_EMPTY;
          end
        end else if (target_valid) begin
          if (prefetch_state == PREFETCH_EMPTY && !claimed) begin
            prefetch_word  <= target_word;
            prefetch_state <= target_stored ? PREFETCH_WANT : PREFETCH_EMPTY;
          end else begin
            queued        <= 1'b1;
            queued_word   <= target_word;
            queued_stored <= target_stored;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_land) begin
      prefetch_data <= read_data;
    end
  end

  assign read_want      = prefetch_state == PREFETCH_WANT;
  assign read_word      = prefetch_word;
  assign prefetch_ready = (prefetch_state == PREFETCH_READ || prefetch_state == PREFETCH_FULL) && !claimed;

  // ==========================================================================
  // Saturating add
  // ==========================================================================
  logic [63:0]       base;
  logic signed [7:0] stored_llr;
  logic signed [8:0] sum;
  logic signed [7:0] sum_clamped;
  logic [63:0]       merged;

  assign base       = add_switch ? prefetch_data : current_data;
  assign stored_llr = base[8*add_byte +: 8];
  assign sum        = 9'(stored_llr) + (add_negate ? -9'(add_llr) : 9'(add_llr));

  always_comb begin
    if (sum > 9'sd127) begin
      sum_clamped = 8'sd127;
    end else if (sum < -9'sd127) begin
      sum_clamped = -8'sd127;
    end else begin
      sum_clamped = sum[7:0];
    end
    for (int m = 0; m < 8; m++) begin
      merged[8*m +: 8] = (add_byte == 3'(m)) ? sum_clamped : base[8*m +: 8];
    end
  end

  // ==========================================================================
  // Current and finished words
  // ==========================================================================
  // The slot writes the current word and any finished word, one per bank.
  // A word that leaves the current register unwritten becomes the finished
  // word, unless the slot writes it in this very cycle.
  logic current_valid;
  logic current_dirty;
  logic finished_valid;
  logic update;
  logic leave;
  logic to_finished;

  assign update         = add_valid && add_stored;
  assign leave          = add_valid && (add_switch || !add_stored) && current_valid;
  assign current_write  = slot && current_valid && current_dirty;
  assign finished_write = slot && finished_valid;
  assign to_finished    = leave && current_dirty && !current_write;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      current_valid  <= 1'b0;
      current_dirty  <= 1'b0;
      finished_valid <= 1'b0;
    end else begin
      if (update) begin
        current_valid <= 1'b1;
        current_dirty <= 1'b1;
      end else if (leave) begin
        current_valid <= 1'b0;
        current_dirty <= 1'b0;
      end else if (current_write) begin
        current_dirty <= 1'b0;
      end
      if (to_finished) begin
        finished_valid <= 1'b1;
      end else if (finished_write) begin
        finished_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      current_data <= merged;
      current_word <= add_word;
    end
    if (to_finished) begin
      finished_data <= current_data;
      finished_word <= current_word;
    end
  end

  assign busy          = current_dirty || finished_valid || prefetch_state == PREFETCH_READ;
  assign current_in    = current_valid;
  assign current_held  = current_valid && current_dirty;
  assign finished_held = finished_valid;
  assign prefetch_held = claimed;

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
  // The issue rules of the LLR unit guarantee these. A failure means a word
  // would be lost or written late.
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && !restart) begin
      if (consume) begin
        assert (prefetch_state == PREFETCH_FULL && prefetch_word == add_word)
          else $error("llr_row: word change without its prefetched word");
      end
      if (to_finished) begin
        assert (!finished_valid || finished_write)
          else $error("llr_row: finished word still waiting");
        assert (!update || add_word[0] != current_word[0])
          else $error("llr_row: current and finished word in one bank");
      end
      if (current_write && finished_write) begin
        assert (current_word[0] != finished_word[0])
          else $error("llr_row: two writes to one bank in a slot");
      end
      if (read_land) begin
        assert (prefetch_state == PREFETCH_READ)
          else $error("llr_row: read data without a read");
      end
    end
  end

endmodule
