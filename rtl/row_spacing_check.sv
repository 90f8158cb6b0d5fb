// ============================================================================
// row_spacing_check.sv : interleaver row spacing of the shadow set
// ============================================================================

module row_spacing_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [2:0]  nprb,
  input  logic        qam16,
  input  logic [3:0]  first_sym,
  input  logic [3:0]  nsym,
  input  logic [13:0] dmrs_mask,
  input  logic [8:0]  zc,
  input  logic [12:0] filler_count,
  output logic        done,
  output logic        ok
);

  localparam logic [15:0] MIN_GAP = 16'd12;

  typedef enum logic [2:0] {
    STEP_SIZE,
    STEP_NV,
    STEP_ADD,
    STEP_REDUCE,
    STEP_DONE
  } step_t;

  step_t       step;
  logic [1:0]  offset;
  logic [14:0] ncb;
  logic [3:0]  data_symbols;
  logic [15:0] nv;
  logic [9:0]  data_res;
  logic [15:0] distance;

  // Data symbols and sizes
  logic [2:0]  rows_nprb;
  logic [13:0] allocated;
  logic [3:0]  symbol_count;
  logic [15:0] nv_raw;

  assign rows_nprb = (nprb == 3'd0) ? 3'd1 : ((nprb == 3'd7) ? 3'd6 : nprb);
  assign nv_raw    = 16'(ncb) - 16'(filler_count);

  always_comb begin
    for (int l = 0; l < 14; l++) begin
      allocated[l] = (4'(l) >= first_sym)
                  && (5'(l) < 5'(first_sym) + 5'(nsym))
                  && !dmrs_mask[l];
    end
    symbol_count = '0;
    for (int l = 0; l < 14; l++) begin
      symbol_count = symbol_count + 4'(allocated[l]);
    end
  end

  // Row distance test
  logic too_close;

  assign too_close = (distance < MIN_GAP) || (nv - distance < MIN_GAP);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      step   <= STEP_SIZE;
      done   <= 1'b0;
      ok     <= 1'b0;
      offset <= 2'd1;
    end else begin
      case (step)
        STEP_SIZE: begin
          ncb          <= (15'(zc) << 5) + (15'(zc) << 4) + (15'(zc) << 1);
          data_symbols <= symbol_count;
          offset       <= 2'd1;
          step         <= STEP_NV;
        end
        STEP_NV: begin
          nv       <= (nv_raw[15] || nv_raw == 16'd0) ? 16'd1 : nv_raw;
          data_res <= 10'(rows_nprb * data_symbols) * 10'd12;
          distance <= '0;
          step     <= STEP_ADD;
        end
        STEP_ADD: begin
          if (data_res == '0) begin
            ok   <= 1'b1;
            step <= STEP_DONE;
          end else if (nv < 2 * MIN_GAP) begin
            step <= STEP_DONE;
          end else begin
            distance <= distance + 16'(data_res);
            step     <= STEP_REDUCE;
          end
        end
        STEP_REDUCE: begin
          if (distance >= nv) begin
            distance <= distance - nv;
          end else if (too_close) begin
            step <= STEP_DONE;
          end else if (offset == (qam16 ? 2'd3 : 2'd1)) begin
            ok   <= 1'b1;
            step <= STEP_DONE;
          end else begin
            offset <= offset + 2'd1;
            step   <= STEP_ADD;
          end
        end
        default: begin
          done <= 1'b1;
        end
      endcase
    end
  end

endmodule
