// ============================================================================
// llr_next_word.sv : first word a row reaches after its current word
// ============================================================================

module llr_next_word (
  input  logic        clk,
  input  logic        start,
  input  logic [11:0] p_word,
  input  logic [14:0] filler_start,
  input  logic [14:0] p_after_filler,
  input  logic [14:0] nv,
  input  logic [14:0] ncb,
  input  logic [11:0] wrap_word,
  output logic        done,
  output logic [8:0]  word,
  output logic        stored
);

  // First stage
  logic        start_1;
  logic        dropped_1;
  logic        linear_1;
  logic [15:0] edge_1;
  logic [15:0] past_filler_1;

  logic [15:0] word_end;

  assign word_end = {13'(p_word) + 13'd1, 3'b000};

  always_ff @(posedge clk) begin
    start_1       <= start;
    dropped_1     <= p_word[11:9] != 3'd0;
    linear_1      <= word_end < 16'(filler_start);
    edge_1        <= word_end;
    past_filler_1 <= (word_end < 16'(p_after_filler)) ? 16'(p_after_filler) : word_end;
  end

  // Second stage
  // Past the filler the v of a position is p - F, so it wraps where p
  // reaches Ncb. A row beyond the store comes back at the wrap.
  logic [12:0] exit_word;
  logic        wraps;
  logic [12:0] next_word;

  assign exit_word = linear_1 ? edge_1[15:3] : past_filler_1[15:3];
  assign wraps     = linear_1 ? (edge_1 >= 16'(nv)) : (past_filler_1 >= 16'(ncb));
  assign next_word = (dropped_1 || wraps) ? 13'(wrap_word) : exit_word;

  always_ff @(posedge clk) begin
    done   <= start_1;
    word   <= next_word[8:0];
    stored <= next_word[12:9] == 4'd0;
  end

endmodule
