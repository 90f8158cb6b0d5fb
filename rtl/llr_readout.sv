// ============================================================================
// llr_readout.sv : circular-buffer readout onto the LLR link
// ============================================================================

module llr_readout
  import pusch_pkg::carrier_params_t;
(
  input  logic            clk,
  input  logic            rst_n,
  input  carrier_params_t params [2],

  // Requests
  input  logic            push,
  input  logic            push_set,
  input  logic            push_silent,

  // State seen by the LLR unit
  output logic            busy,
  output logic            clearing,
  output logic [1:0]      queued,
  output logic [9:0]      passed,

  // Bank access through the LLR unit
  output logic            request,
  output logic            request_write,
  output logic [8:0]      request_word,
  input  logic            grant,
  input  logic            land,
  input  logic [63:0]     land_data,

  // End of a readout
  output logic            done,
  output logic            done_set,
  output logic            done_silent,
  output logic            readout_active,

  // LLR link
  output logic            llr_valid,
  input  logic            llr_ready,
  output logic [15:0]     llr_data,
  output logic            llr_last
);

  // ==========================================================================
  // Queue
  // ==========================================================================
  // Each set is queued at most once. A drop turns a queued readout into a
  // silent one unless its packet has started.
  logic head_valid;
  logic head_set;
  logic head_silent;
  logic head_started;
  logic tail_valid;
  logic tail_set;
  logic tail_silent;
  logic pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_valid  <= tail_valid;
        head_set    <= tail_set;
        head_silent <= tail_silent;
        tail_valid  <= 1'b0;
      end
      if (push) begin
        if (head_valid && !pop && head_set == push_set) begin
          if (!head_started) begin
            head_silent <= head_silent || push_silent;
          end
        end else if (tail_valid && tail_set == push_set) begin
          if (pop) begin
            head_silent <= tail_silent || push_silent;
          end else begin
            tail_silent <= tail_silent || push_silent;
          end
        end else if (!head_valid || (pop && !tail_valid)) begin
          head_valid  <= 1'b1;
          head_set    <= push_set;
          head_silent <= push_silent;
        end else begin
          tail_valid  <= 1'b1;
          tail_set    <= push_set;
          tail_silent <= push_silent;
        end
      end
    end
  end

  assign queued[0] = (head_valid && !head_set) || (tail_valid && !tail_set);
  assign queued[1] = (head_valid && head_set) || (tail_valid && tail_set);

  // ==========================================================================
  // Engine
  // ==========================================================================
  // After reset every word is cleared once. A readout then reads each word,
  // clears it behind the read, and sends its LLRs. A silent readout only
  // clears.
  typedef enum logic [1:0] {
    ENGINE_CLEAR_ALL,
    ENGINE_IDLE,
    ENGINE_RUN
  } engine_t;

  engine_t     engine;
  logic        silent;
  logic [9:0]  words;
  logic [9:0]  read_pointer;
  logic [9:0]  clear_pointer;
  logic [1:0]  last_beat;
  logic [12:0] filler_start;
  logic [13:0] filler_end;
  logic        start;
  logic        finish;
  logic        packet_sent;
  logic [14:0] ncb;
  logic [12:0] count;

  assign ncb   = 15'(params[head_set].zc) * 15'd50;
  assign count = (ncb > 15'd4096) ? 13'd4096 : ncb[12:0];
  assign start = engine == ENGINE_IDLE && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine        <= ENGINE_CLEAR_ALL;
      head_started  <= 1'b0;
      read_pointer  <= '0;
      clear_pointer <= '0;
      words         <= 10'd512;
      silent        <= 1'b1;
    end else begin
      if (start) begin
        engine        <= ENGINE_RUN;
        head_started  <= 1'b1;
        silent        <= head_silent || count == '0;
        words         <= 10'((count + 13'd7) >> 3);
        read_pointer  <= '0;
        clear_pointer <= '0;
      end
      if (grant) begin
        if (request_write) begin
          clear_pointer <= clear_pointer + 10'd1;
        end else begin
          read_pointer <= read_pointer + 10'd1;
        end
      end
      if (finish) begin
        engine       <= ENGINE_IDLE;
        head_started <= 1'b0;
      end
    end
  end

  // Packet figures of the set, taken at the start
  always_ff @(posedge clk) begin
    if (start) begin
      last_beat    <= 2'((count[12:1] - 12'd1) & 12'd3);
      filler_start <= params[head_set].filler_start;
      filler_end   <= 14'(params[head_set].filler_start) + 14'(params[head_set].filler_count);
    end
  end

  assign finish = (engine == ENGINE_CLEAR_ALL || engine == ENGINE_RUN)
               && clear_pointer == words && (silent || packet_sent);
  assign pop = finish && engine == ENGINE_RUN;

  assign done           = pop;
  assign done_set       = head_set;
  assign done_silent    = silent;
  assign readout_active = engine != ENGINE_IDLE;
  assign clearing       = engine == ENGINE_CLEAR_ALL;
  assign busy           = engine != ENGINE_IDLE || head_valid;
  assign passed         = (engine == ENGINE_IDLE) ? 10'd0 : clear_pointer;

  // ==========================================================================
  // Bank requests
  // ==========================================================================
  // A word is read, then cleared, before the next word is read. A read waits
  // for room in the two-word buffer.
  logic [1:0] buffer_used;
  logic       read_room;

  assign read_room = buffer_used != 2'd2;

  always_comb begin
    request       = 1'b0;
    request_write = 1'b0;
    request_word  = clear_pointer[8:0];
    if (engine == ENGINE_CLEAR_ALL || (engine == ENGINE_RUN && silent)) begin
      request       = clear_pointer != words;
      request_write = 1'b1;
    end else if (engine == ENGINE_RUN) begin
      if (clear_pointer != read_pointer) begin
        request       = 1'b1;
        request_write = 1'b1;
      end else if (read_pointer != words && read_room) begin
        request       = 1'b1;
        request_word  = read_pointer[8:0];
      end
    end
  end

  // ==========================================================================
  // Word buffer
  // ==========================================================================
  logic [63:0] buffer_data   [2];
  logic [7:0]  buffer_filler [2];
  logic        buffer_last   [2];
  logic [1:0]  buffer_full;
  logic        fill_slot;
  logic        send_slot;
  logic [1:0]  beat;
  logic [7:0]  read_filler;
  logic        read_last;
  logic [7:0]  flight_filler;
  logic        flight_last;
  logic        read_grant;
  logic        read_grant_d;
  logic        beat_take;
  logic        word_sent;
  logic [9:0]  word_index;

  assign read_grant = grant && !request_write;
  assign word_index = read_pointer;

  // Filler positions of the word being read
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [12:0] position;
      position       = {word_index[9:0], 3'(m)};
      read_filler[m] = position >= filler_start && 14'(position) < filler_end;
    end
    read_last = read_pointer == words - 10'd1;
  end

  // The filler mask travels with the read for the two cycles until the
  // data land.
  always_ff @(posedge clk) begin
    read_grant_d <= read_grant;
    if (read_grant) begin
      flight_filler <= read_filler;
      flight_last   <= read_last;
    end
    if (land) begin
      buffer_data[fill_slot]   <= land_data;
      buffer_filler[fill_slot] <= flight_filler;
      buffer_last[fill_slot]   <= flight_last;
    end
  end

  assign word_sent = beat_take && (beat == 2'd3 || (buffer_last[send_slot] && beat == last_beat));

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      buffer_used <= '0;
      buffer_full <= '0;
      fill_slot   <= 1'b0;
      send_slot   <= 1'b0;
      beat        <= '0;
    end else begin
      buffer_used <= buffer_used + 2'(read_grant) - 2'(word_sent);
      if (land) begin
        buffer_full[fill_slot] <= 1'b1;
        fill_slot              <= !fill_slot;
      end
      if (beat_take) begin
        beat <= beat + 2'd1;
      end
      if (word_sent) begin
        buffer_full[send_slot] <= 1'b0;
        send_slot              <= !send_slot;
        beat                   <= '0;
      end
    end
  end

  // ==========================================================================
  // LLR link
  // ==========================================================================
  logic        out_free;
  logic [15:0] beat_data;
  logic        beat_last;

  assign out_free  = !llr_valid || llr_ready;
  assign beat_take = out_free && buffer_full[send_slot] && engine == ENGINE_RUN;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [2:0] m;
      m = {beat, 1'(half)};
      beat_data[8*half +: 8] = buffer_filler[send_slot][m] ? 8'd127 : buffer_data[send_slot][8*m +: 8];
    end
    beat_last = buffer_last[send_slot] && beat == last_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid   <= 1'b0;
      llr_data    <= '0;
      llr_last    <= 1'b0;
      packet_sent <= 1'b0;
    end else begin
      if (start) begin
        packet_sent <= 1'b0;
      end
      if (beat_take) begin
        llr_valid <= 1'b1;
        llr_data  <= beat_data;
        llr_last  <= beat_last;
      end else if (llr_ready) begin
        llr_valid <= 1'b0;
      end
      if (llr_valid && llr_ready && llr_last) begin
        packet_sent <= 1'b1;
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
  a_land_expected : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    land |-> $past(read_grant_d))
    else $error("llr_readout: read data without a read");

  a_buffer_room : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    land |-> !buffer_full[fill_slot])
    else $error("llr_readout: word buffer overrun");

endmodule
