// ============================================================================
// circular_step.sv : next circular-buffer position of an interleaver row
// ============================================================================

module circular_step (
  input  logic [14:0] v,
  input  logic [14:0] p,
  input  logic [14:0] v_last,
  input  logic        filler_on,
  input  logic [14:0] v_before_filler,
  input  logic [14:0] p_after_filler,
  input  logic [14:0] p_wrap,
  output logic [14:0] v_next,
  output logic [14:0] p_next
);

  // The wrap test uses >= so that a start beyond Nv still returns to zero.
  always_comb begin
    if (v >= v_last) begin
      v_next = '0;
      p_next = p_wrap;
    end else if (filler_on && v == v_before_filler) begin
      v_next = v + 15'd1;
      p_next = p_after_filler;
    end else begin
      v_next = v + 15'd1;
      p_next = p + 15'd1;
    end
  end

endmodule
