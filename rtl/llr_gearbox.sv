// ============================================================================
// llr_gearbox.sv : 16-to-64-bit LLR packing with a two-word FIFO
// ============================================================================

module llr_gearbox (
  input  logic        clk,
  input  logic        rst_n,

  // LLR link from the partition
  input  logic        link_valid,
  input  logic [15:0] link_data,
  input  logic        link_last,
  output logic        link_ready,

  // FIFO head
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,
  input  logic        word_pop
);

  localparam int DEPTH = 2;

  // --------------------------------------------------------------------------
  // Word FIFO
  // --------------------------------------------------------------------------
  // Beats are written straight into the entry at the write pointer, which
  // is free whenever a beat is accepted. The last beat of a packet zeroes the
  // quarters above it, which pads the final word.
  logic                        beat;
  logic                        push;
  logic [1:0]                  fill;
  logic [DEPTH-1:0][3:0][15:0] entry_data;
  logic [DEPTH-1:0]            entry_last;
  logic                        write_pointer;
  logic                        read_pointer;
  logic [1:0]                  count;
  logic [1:0]                  count_next;

  assign beat = link_valid && link_ready;
  assign push = beat && (fill == 2'd3 || link_last);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic write_here;

    assign write_here = beat && (write_pointer == 1'(e));

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      always_ff @(posedge clk) begin
        if (write_here) begin
          if (fill == 2'(q)) begin
            entry_data[e][q] <= link_data;
          end else if (push && fill < 2'(q)) begin
            entry_data[e][q] <= '0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        entry_last[e] <= link_last;
      end
    end
  end

  always_comb begin
    count_next = count;
    if (push && !word_pop) begin
      count_next = count + 2'd1;
    end else if (word_pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill          <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      link_ready    <= 1'b0;
    end else begin
      count      <= count_next;
      link_ready <= (count_next != 2'(DEPTH));
      if (push) begin
        fill          <= '0;
        write_pointer <= !write_pointer;
      end else if (beat) begin
        fill <= fill + 2'd1;
      end
      if (word_pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  assign word_valid = (count != '0);
  assign word_data  = entry_data[read_pointer];
  assign word_last  = entry_last[read_pointer];

  // Checks armed by the first reset
  // The flag only gates assertions, so synthesis drops it. It starts at 0
  // so that no check runs on a random start state before reset has acted.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // FIFO bounds
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!push || count != 2'(DEPTH) || word_pop)
        else $error("llr_gearbox: push into a full FIFO");
      assert (!word_pop || word_valid)
        else $error("llr_gearbox: pop from an empty FIFO");
    end
  end

endmodule
