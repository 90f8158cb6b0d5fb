// ============================================================================
// dmrs_estimator.sv : DMRS pilot signs, LS estimate and PRB smoothing
// ============================================================================

module dmrs_estimator (
  input  logic               clk,
  input  logic               rst_n,

  // Hop start
  input  logic               start,
  input  logic [3:0]         first_symbol,
  input  logic [3:0]         symbol_length,
  input  logic [13:0]        dmrs_mask,
  input  logic [15:0]        dmrs_id,
  input  logic               hopping,
  input  logic [8:0]         prb1,
  input  logic [8:0]         prb2,
  input  logic               hop,
  input  logic [6:0]         slot,
  input  logic [2:0]         prb_count,

  // RE-buffer read
  output logic               rb_req,
  output logic [9:0]         rb_addr,
  input  logic               rb_gnt,
  input  logic [127:0]       rb_rdata,

  // PRB estimates, one component a cycle
  output logic               estimate_valid,
  output logic [2:0]         estimate_index,
  output logic signed [11:0] estimate_value,
  input  logic               estimate_ready
);

  localparam int STEP         = 64;
  localparam int NIBBLES      = STEP / 4;
  localparam int OFFSET_WIDTH = $clog2(NIBBLES);

  typedef enum logic [3:0] {
    IDLE,
    RANGE,
    SCAN,
    CINIT,
    LOAD,
    WARMUP,
    SKIP,
    WINDOW,
    PRB_START,
    READ,
    CONVERT_WAIT,
    CONVERT
  } state_t;

  state_t state;

  // ==========================================================================
  // DMRS symbols of the hop
  // ==========================================================================
  logic        hop_q;
  logic [10:0] slot_term;
  logic [4:0]  symbol;
  logic [4:0]  symbol_end;
  logic [1:0]  symbol_count;
  logic        two_symbols;
  logic [9:0]  base_a;
  logic [9:0]  base_b;
  logic [10:0] cinit_factor_a;
  logic [10:0] cinit_factor_b;
  logic [2:0]  half_length;
  logic        symbol_in_range;
  logic        symbol_is_dmrs;
  logic [15:0] mask_wide;
  logic [10:0] symbol_factor;
  logic [9:0]  symbol_base;

  // Symbols 14 and 15 read as data, so the index never leaves the mask
  assign mask_wide       = {2'b00, dmrs_mask};
  assign half_length     = symbol_length[3:1];
  assign symbol_in_range = (symbol < symbol_end) && (symbol <= 5'd13);
  assign symbol_is_dmrs  = symbol_in_range && mask_wide[symbol[3:0]];
  assign symbol_factor   = slot_term + 11'(symbol) + 11'd1;
  assign symbol_base     = {symbol[3:0], 6'b0} + {3'b0, symbol[3:0], 3'b0};

  always_ff @(posedge clk) begin
    if (start) begin
      hop_q     <= hop;
      slot_term <= {slot, 4'b0} - {3'b0, slot, 1'b0};
    end

    if (state == RANGE) begin
      symbol_count <= '0;
      if (hop_q) begin
        symbol     <= {1'b0, first_symbol} + {2'b0, half_length};
        symbol_end <= {1'b0, first_symbol} + {1'b0, symbol_length};
      end else begin
        symbol     <= {1'b0, first_symbol};
        symbol_end <= {1'b0, first_symbol} + {2'b0, half_length};
      end
    end

    if (state == SCAN) begin
      symbol <= symbol + 1'b1;
      if (symbol_is_dmrs) begin
        symbol_count <= symbol_count + 1'b1;
        if (symbol_count == 0) begin
          base_a <= symbol_base;
        end else begin
          base_b <= symbol_base;
        end
      end
    end
  end

  assign two_symbols = symbol_count[1];

  // ==========================================================================
  // Gold sequence initialization
  // ==========================================================================
  // c_init keeps only the low 14 bits of (14 n_s + l + 1)(2 N_ID + 1), so the
  // product is formed modulo 2^14 by shift and add over the 11-bit factor.
  logic [13:0] cinit_product_a;
  logic [13:0] cinit_product_b;
  logic [13:0] cinit_addend;
  logic [3:0]  cinit_step;
  logic [30:0] cinit_a;
  logic [30:0] cinit_b;

  always_ff @(posedge clk) begin
    if (state == RANGE) begin
      cinit_factor_a <= '0;
      cinit_factor_b <= '0;
    end else if ((state == SCAN) && symbol_is_dmrs) begin
      if (symbol_count == 0) begin
        cinit_factor_a <= symbol_factor;
      end else begin
        cinit_factor_b <= symbol_factor;
      end
    end else if (state == CINIT) begin
      cinit_factor_a <= cinit_factor_a >> 1;
      cinit_factor_b <= cinit_factor_b >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN) begin
      cinit_product_a <= '0;
      cinit_product_b <= '0;
      cinit_addend    <= {dmrs_id[12:0], 1'b1};
      cinit_step      <= '0;
    end else if (state == CINIT) begin
      if (cinit_factor_a[0]) begin
        cinit_product_a <= cinit_product_a + cinit_addend;
      end
      if (cinit_factor_b[0]) begin
        cinit_product_b <= cinit_product_b + cinit_addend;
      end
      cinit_addend <= cinit_addend << 1;
      cinit_step   <= cinit_step + 1'b1;
    end
  end

  assign cinit_a = {cinit_product_a, dmrs_id, 1'b0};
  assign cinit_b = {cinit_product_b, dmrs_id, 1'b0};

  // ==========================================================================
  // Gold generators
  // ==========================================================================
  // One generator per DMRS symbol, so that a PRB takes its pilots from both
  // symbols and the PRB sums never wait for the other symbol.
  logic            gold_load;
  logic            gold_advance;
  logic            gold_ready_a;
  logic            gold_ready_b;
  logic [STEP-1:0] gold_bits_a;
  logic [STEP-1:0] gold_bits_b;

  assign gold_load = (state == LOAD);

  gold_sequence #(.STEP(STEP)) u_gold_a (
    .clk     (clk),
    .rst     (!rst_n),
    .load    (gold_load),
    .c_init  (cinit_a),
    .advance (gold_advance),
    .ready   (gold_ready_a),
    .bits    (gold_bits_a)
  );

  gold_sequence #(.STEP(STEP)) u_gold_b (
    .clk     (clk),
    .rst     (!rst_n),
    .load    (gold_load),
    .c_init  (cinit_b),
    .advance (gold_advance),
    .ready   (gold_ready_b),
    .bits    (gold_bits_b)
  );

  // ==========================================================================
  // Pilot bit window
  // ==========================================================================
  // The hop starts at bit 12 P_h, counted here in nibbles (3 P_h). The
  // window holds the previous word so that twelve bits at any nibble offset
  // can be taken.
  logic [8:0]                start_prb;
  logic [10:0]               start_nibble;
  logic [7:0]                skip_left;
  logic [OFFSET_WIDTH-1:0]   bit_offset;
  logic [OFFSET_WIDTH:0]     next_offset;
  logic [STEP-1:0]           window_a;
  logic [STEP-1:0]           window_b;
  logic [2*STEP-1:0]         view_a;
  logic [2*STEP-1:0]         view_b;
  logic [11:0]               chunk_a;
  logic [11:0]               chunk_b;
  logic [23:0]               pilot_signs;

  assign start_prb    = (hop_q && hopping) ? prb2 : prb1;
  assign start_nibble = {start_prb, 1'b0} + {2'b0, start_prb};
  assign view_a       = {gold_bits_a, window_a};
  assign view_b       = {gold_bits_b, window_b};
  assign chunk_a      = view_a[4*bit_offset +: 12];
  assign chunk_b      = view_b[4*bit_offset +: 12];
  assign next_offset  = {1'b0, bit_offset} + 3;

  assign gold_advance = ((state == SKIP) && (skip_left != 0))
                     || (state == WINDOW)
                     || ((state == PRB_START) && next_offset[OFFSET_WIDTH]);

  always_ff @(posedge clk) begin
    if (state == WARMUP) begin
      skip_left <= 8'(start_nibble >> OFFSET_WIDTH);
    end else if (gold_advance && (state == SKIP)) begin
      skip_left <= skip_left - 1'b1;
    end

    if ((state == WINDOW) || ((state == PRB_START) && next_offset[OFFSET_WIDTH])) begin
      window_a <= gold_bits_a;
      window_b <= gold_bits_b;
    end

    if (state == WINDOW) begin
      bit_offset <= start_nibble[OFFSET_WIDTH-1:0];
    end else if (state == PRB_START) begin
      bit_offset <= next_offset[OFFSET_WIDTH-1:0];
    end
  end

  // ==========================================================================
  // RE reads
  // ==========================================================================
  logic [2:0] prb;
  logic [6:0] prb_offset;
  logic [3:0] reads_left;
  logic [3:0] reads_total;
  logic [2:0] pilot;
  logic       grant_q;
  logic       first_half;
  logic       second_half;
  logic [3:0] processed;

  assign reads_total = symbol_count[1] ? 4'd12 : (symbol_count[0] ? 4'd6 : 4'd0);
  assign rb_req      = (state == READ) && (reads_left != 0) && !grant_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_addr     <= '0;
      reads_left  <= '0;
      grant_q     <= 1'b0;
      first_half  <= 1'b0;
      second_half <= 1'b0;
    end else begin
      grant_q     <= rb_req && rb_gnt;
      first_half  <= grant_q;
      second_half <= first_half;
      if (state == PRB_START) begin
        rb_addr    <= base_a + 10'(prb_offset);
        reads_left <= reads_total;
      end else if (rb_req && rb_gnt) begin
        reads_left <= reads_left - 1'b1;
        if (pilot == 3'd5) begin
          rb_addr <= base_b + 10'(prb_offset);
        end else begin
          rb_addr <= rb_addr + 10'd2;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PRB_START) begin
      pilot <= '0;
    end else if (rb_req && rb_gnt) begin
      pilot <= (pilot == 3'd5) ? 3'd0 : pilot + 1'b1;
    end
  end

  // ==========================================================================
  // LS estimate
  // ==========================================================================
  // Two branches a cycle, straight from the captured RE:
  // hI = a yI + b yQ and hQ = a yQ - b yI, each a sum of three rows with the
  // signs as inversions and carries.
  logic [127:0]       re_word;
  logic [63:0]        re_half;
  logic               sign_a;
  logic               sign_b;
  logic               pair_high;
  logic signed [20:0] pilot_sum_i [4];
  logic signed [20:0] pilot_sum_q [4];
  logic signed [20:0] real_part [2];
  logic signed [20:0] imag_part [2];
  logic signed [20:0] real_term_i [2];
  logic signed [20:0] real_term_q [2];
  logic signed [20:0] imag_term_q [2];
  logic signed [20:0] imag_term_i [2];

  always_ff @(posedge clk) begin
    if (grant_q) begin
      re_word <= rb_rdata;
    end
  end

  assign pair_high = second_half;
  assign re_half   = second_half ? re_word[127:64] : re_word[63:0];
  assign sign_a    = pilot_signs[0];
  assign sign_b    = pilot_signs[1];

  always_ff @(posedge clk) begin
    if (state == PRB_START) begin
      pilot_signs <= {chunk_b, chunk_a};
    end else if (second_half) begin
      pilot_signs <= pilot_signs >> 2;
    end
  end

  // Pilot terms
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      real_part[j]   = 21'(signed'(re_half[32*j +: 16]));
      imag_part[j]   = 21'(signed'(re_half[32*j+16 +: 16]));
      real_term_i[j] = real_part[j] ^ {21{sign_a}};
      real_term_q[j] = imag_part[j] ^ {21{sign_b}};
      imag_term_q[j] = imag_part[j] ^ {21{sign_a}};
      imag_term_i[j] = real_part[j] ^ {21{!sign_b}};
    end
  end

  // PRB sums
  always_ff @(posedge clk) begin
    if (state == PRB_START) begin
      for (int b = 0; b < 4; b++) begin
        pilot_sum_i[b] <= '0;
        pilot_sum_q[b] <= '0;
      end
    end else if (first_half || second_half) begin
      for (int j = 0; j < 2; j++) begin
        pilot_sum_i[2*pair_high+j] <= pilot_sum_i[2*pair_high+j] + real_term_i[j] + real_term_q[j]
                                    + 21'(sign_a) + 21'(sign_b);
        pilot_sum_q[2*pair_high+j] <= pilot_sum_q[2*pair_high+j] + imag_term_q[j] + imag_term_i[j]
                                    + 21'(sign_a) + 21'(!sign_b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PRB_START) begin
      processed <= '0;
    end else if (second_half) begin
      processed <= processed + 1'b1;
    end
  end

  // ==========================================================================
  // Smoothing
  // ==========================================================================
  // E = sat12((P * 683) >> (17 + d)), one component a cycle. The gain is
  // formed as 5P * 136 + 3P: both small products in the select stage, the
  // three-row sum in the next, shift and saturation in the last.
  logic [2:0]         convert_index;
  logic signed [20:0] convert_sum;
  logic               product_valid;
  logic [2:0]         product_index;
  logic signed [23:0] times_five;
  logic signed [22:0] times_three;
  logic               scaled_valid;
  logic [2:0]         scaled_index;
  logic signed [30:0] scaled;
  logic signed [13:0] shifted;
  logic               convert_busy;

  assign convert_busy = product_valid || scaled_valid || estimate_valid;
  assign convert_sum  = convert_index[0] ? pilot_sum_q[convert_index[2:1]]
                                         : pilot_sum_i[convert_index[2:1]];
  assign shifted      = two_symbols ? 14'(scaled >>> 18) : 14'(scaled >>> 17);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      scaled_valid   <= 1'b0;
      estimate_valid <= 1'b0;
    end else begin
      product_valid  <= (state == CONVERT);
      scaled_valid   <= product_valid;
      estimate_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_index <= convert_index;
    times_five    <= (24'(convert_sum) <<< 2) + 24'(convert_sum);
    times_three   <= (23'(convert_sum) <<< 1) + 23'(convert_sum);

    scaled_index <= product_index;
    scaled       <= (31'(times_five) <<< 7) + (31'(times_five) <<< 3) + 31'(times_three);

    estimate_index <= scaled_index;
    if (shifted > 14'sd2047) begin
      estimate_value <= 12'sd2047;
    end else if (shifted < -14'sd2048) begin
      estimate_value <= -12'sd2048;
    end else begin
      estimate_value <= 12'(shifted);
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RANGE;
          end
        end

        RANGE: begin
          state <= SCAN;
        end

        SCAN: begin
          if (!symbol_in_range || (symbol_is_dmrs && symbol_count == 2'd1)) begin
            state <= CINIT;
          end
        end

        CINIT: begin
          if (cinit_step == 4'd10) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          state <= WARMUP;
        end

        WARMUP: begin
          if (gold_ready_a && gold_ready_b) begin
            state <= SKIP;
          end
        end

        SKIP: begin
          if (skip_left == 0) begin
            state <= WINDOW;
          end
        end

        WINDOW: begin
          state <= PRB_START;
        end

        PRB_START: begin
          state <= READ;
        end

        READ: begin
          if (processed == reads_total) begin
            state <= CONVERT_WAIT;
          end
        end

        CONVERT_WAIT: begin
          if (estimate_ready && !convert_busy) begin
            state <= CONVERT;
          end
        end

        CONVERT: begin
          if (convert_index == 3'd7) begin
            state <= (prb == prb_count - 1'b1) ? IDLE : PRB_START;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WINDOW) begin
      prb        <= '0;
      prb_offset <= '0;
    end else if ((state == CONVERT) && (convert_index == 3'd7)) begin
      prb        <= prb + 1'b1;
      prb_offset <= prb_offset + 7'd12;
    end

    if (state == CONVERT) begin
      convert_index <= convert_index + 1'b1;
    end else begin
      convert_index <= '0;
    end
  end

endmodule
