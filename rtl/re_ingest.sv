// ============================================================================
// re_ingest.sv : RE link register, word assembly and RE-buffer write
// ============================================================================

module re_ingest
  import pusch_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,

  // RE link
  input  logic              re_valid,
  input  logic [LINK_W-1:0] re_data,
  input  logic              re_first,
  input  logic              re_sym,
  input  logic              re_slot,
  input  logic              re_swap,

  // Head of an RE
  output logic              head_valid,
  output logic              head_slot,
  output logic              head_swap,

  // Slot decision, in the head cycle
  input  logic              slot_accept,
  input  logic [3:0]        slot_first_sym,
  input  logic [3:0]        slot_nsym,
  input  logic [2:0]        slot_nprb,
  input  logic              discard,

  // RE-buffer write
  output logic              wr_en,
  output logic [9:0]        wr_addr,
  output logic [127:0]      wr_data
);

  localparam int LINK_BEATS = (LINK_W == 128) ? 1 : 2;
  localparam logic [9:0] SYMBOL_WORDS = 10'd72;

  // --------------------------------------------------------------------------
  // Link register
  // --------------------------------------------------------------------------
  logic              link_valid;
  logic [LINK_W-1:0] link_data;
  logic              link_first;
  logic              link_sym;
  logic              link_slot;
  logic              link_swap;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      link_valid <= 1'b0;
      link_first <= 1'b0;
      link_sym   <= 1'b0;
      link_slot  <= 1'b0;
      link_swap  <= 1'b0;
    end else begin
      link_valid <= re_valid;
      link_first <= re_valid && re_first;
      link_sym   <= re_valid && re_sym;
      link_slot  <= re_valid && re_slot;
      link_swap  <= re_valid && re_swap;
    end
  end

  always_ff @(posedge clk) begin
    if (re_valid) begin
      link_data <= re_data;
    end
  end

  if (LINK_BEATS == 2) begin : g_head_two
    assign head_valid = link_valid && link_first;
  end else begin : g_head_one
    assign head_valid = link_valid;
  end

  assign head_slot = link_slot;
  assign head_swap = link_swap;

  // --------------------------------------------------------------------------
  // Slot geometry
  // --------------------------------------------------------------------------
  logic [6:0] slot_last_re;
  logic [2:0] nprb_clamped;
  logic [3:0] symbol_room;
  logic [3:0] slot_symbols;

  always_comb begin
    if (slot_nprb == 3'd0) begin
      nprb_clamped = 3'd1;
    end else if (slot_nprb > 3'd6) begin
      nprb_clamped = 3'd6;
    end else begin
      nprb_clamped = slot_nprb;
    end
  end

  assign slot_last_re = 7'(nprb_clamped) * 7'd12 - 7'd1;

  // An allocation that runs past symbol 13 is cut at the slot's end
  assign symbol_room  = (slot_first_sym < 4'd14) ? 4'd14 - slot_first_sym : 4'd0;
  assign slot_symbols = (slot_nsym < symbol_room) ? slot_nsym : symbol_room;

  // --------------------------------------------------------------------------
  // Position in the slot
  // --------------------------------------------------------------------------
  // re_left and symbols_left count down what the allocation still holds, so
  // an RE beyond the symbol or a symbol beyond the slot is never written.
  logic       slot_active;
  logic [6:0] last_re;
  logic [6:0] re_left;
  logic [3:0] symbols_left;
  logic [9:0] addr;
  logic [9:0] symbol_base;
  logic [9:0] next_symbol_base;

  logic       head_keep;
  logic [9:0] head_addr;
  logic       new_symbol_ok;

  assign new_symbol_ok = slot_active && (symbols_left != 4'd0) && !discard;

  always_comb begin
    if (head_slot) begin
      head_keep = slot_accept && (slot_symbols != 4'd0);
      head_addr = 10'(slot_first_sym) * SYMBOL_WORDS;
    end else if (link_sym) begin
      head_keep = new_symbol_ok;
      head_addr = next_symbol_base;
    end else begin
      head_keep = slot_active && (re_left != 7'd0) && !discard;
      head_addr = addr + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active  <= 1'b0;
      last_re      <= '0;
      re_left      <= '0;
      symbols_left <= '0;
      addr         <= '0;
      symbol_base  <= '0;
    end else if (head_valid && head_slot) begin
      slot_active  <= head_keep && !discard;
      last_re      <= slot_last_re;
      re_left      <= slot_last_re;
      symbols_left <= slot_symbols - 4'd1;
      addr         <= head_addr;
      symbol_base  <= head_addr;
    end else if (discard) begin
      slot_active  <= 1'b0;
    end else if (head_valid && link_sym) begin
      if (new_symbol_ok) begin
        re_left      <= last_re;
        symbols_left <= symbols_left - 4'd1;
        addr         <= head_addr;
        symbol_base  <= head_addr;
      end else begin
        re_left      <= '0;
      end
    end else if (head_valid && head_keep) begin
      re_left <= re_left - 7'd1;
      addr    <= head_addr;
    end
  end

  // One cycle behind symbol_base, at least twelve REs before its use
  always_ff @(posedge clk) begin
    next_symbol_base <= symbol_base + SYMBOL_WORDS;
  end

  // --------------------------------------------------------------------------
  // Word assembly and write
  // --------------------------------------------------------------------------
  logic              write_due;
  logic [9:0]        write_addr;
  logic [LINK_W-1:0] first_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_due <= 1'b0;
    end else begin
      write_due <= head_valid && head_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      write_addr <= head_addr;
      first_half <= link_data;
    end
  end

  if (LINK_BEATS == 2) begin : g_write_two
    logic second_beat;

    assign second_beat = link_valid && !link_first;
    assign wr_en       = write_due && second_beat;
    assign wr_data     = {link_data, first_half};
  end else begin : g_write_one
    assign wr_en   = write_due;
    assign wr_data = first_half;
  end

  assign wr_addr = write_addr;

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
  // Second beat in the link register at edge 3, write at edge 4
  if (LINK_BEATS == 2) begin : g_latency_two
    a_write_latency : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      (head_valid && head_keep) |=> (wr_en || !(link_valid && !link_first)))
      else $error("re_ingest: RE-buffer write not at edge 4");
  end else begin : g_latency_one
    a_write_latency : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      (head_valid && head_keep) |=> wr_en)
      else $error("re_ingest: RE-buffer write not at edge 4");
  end

  a_address_range : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    wr_en |-> (wr_addr < 10'd1008))
    else $error("re_ingest: RE-buffer address beyond the slot");

endmodule
