// ============================================================================
// cfg_fabric.sv : top registers and partition register bus
// ============================================================================

module cfg_fabric
  import pusch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Access from the APB bridge
  input  logic                       req_valid,
  input  logic                       req_write,
  input  logic [15:2]                req_addr,
  input  logic [31:0]                req_wdata,
  output logic                       resp_valid,
  output logic                       resp_error,
  output logic [31:0]                resp_rdata,

  // Grant tables
  output logic                       grant_write_valid,
  output logic [2:0]                 grant_write_carrier,
  output logic                       grant_write_alc,
  output logic [24:0]                grant_write_data,
  output logic [CARRIERS-1:0]        commit_set,
  input  logic [CARRIERS-1:0]        pending,
  input  logic [CARRIERS-1:0]        active_left,
  input  logic [CARRIERS-1:0][31:0]  shadow_prb_word,
  input  logic [CARRIERS-1:0][31:0]  shadow_alc_word,
  input  logic [CARRIERS-1:0][31:0]  active_prb_word,
  input  logic [CARRIERS-1:0][31:0]  active_alc_word,

  // Beat spacing violations
  input  logic [CARRIERS-1:0]        overrun_set,

  // Partition register bus
  output logic                       cfg_valid,
  output logic                       cfg_write,
  output logic [CARRIERS-1:0]        cfg_sel,
  output logic [8:0]                 cfg_addr,
  output logic [15:0]                cfg_wdata,
  input  logic [CARRIERS-1:0]        cfg_rvalid,
  input  logic [CARRIERS-1:0][15:0]  cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5055_0001;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic       top_page;
  logic       grant_page;
  logic       window;
  logic       top_known;
  logic [2:0] grant_carrier;
  logic [1:0] grant_register;
  logic [2:0] window_carrier;
  logic [3:0] window_block;

  assign top_page       = (req_addr[15:4] == '0);
  assign grant_page     = (req_addr[15:8] == 8'h01) && !req_addr[7];
  assign window_block   = req_addr[13:10];
  assign window         = (req_addr[15:14] == 2'b00)
                          && (window_block >= 4'd4)
                          && (window_block <= 4'd11);
  assign top_known      = top_page || grant_page;
  assign grant_carrier  = req_addr[6:4];
  assign grant_register = req_addr[3:2];
  assign window_carrier = 3'(window_block - 4'd4);

  // --------------------------------------------------------------------------
  // Top register read
  // --------------------------------------------------------------------------
  logic [CARRIERS-1:0] overrun;
  logic [31:0]         top_rdata;

  always_comb begin
    top_rdata = '0;
    if (top_page) begin
      case (req_addr[3:2])
        2'd0:    top_rdata = ID_VALUE;
        2'd1:    top_rdata = 32'(pending);
        2'd2:    top_rdata = 32'(overrun);
        default: top_rdata = 32'(active_left);
      endcase
    end else begin
      case (grant_register)
        2'd0:    top_rdata = shadow_prb_word[grant_carrier];
        2'd1:    top_rdata = shadow_alc_word[grant_carrier];
        2'd2:    top_rdata = active_prb_word[grant_carrier];
        default: top_rdata = active_alc_word[grant_carrier];
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Access sequencer
  // --------------------------------------------------------------------------
  // A partition access is two bus beats two cycles apart. A read half comes
  // back four cycles after its beat leaves the fabric: one cycle to the
  // partition, two in the partition, one in the return register.
  typedef enum logic [1:0] {
    IDLE,
    TOP,
    WINDOW
  } state_t;

  state_t                    state;
  logic [2:0]                step;
  logic                      top_write;
  logic [CARRIERS-1:0]       return_valid;
  logic [CARRIERS-1:0][15:0] return_word;
  logic [15:0]               return_data;
  logic                      return_any;
  logic [15:0]               low_half;
  logic                      low_answered;

  assign top_write = (state == TOP) && req_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      step       <= '0;
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
      resp_rdata <= '0;
    end else begin
      resp_valid <= 1'b0;
      case (state)
        IDLE: begin
          step <= '0;
          if (req_valid) begin
            if (top_known) begin
              state <= TOP;
            end else if (window) begin
              state <= WINDOW;
            end else begin
              resp_valid <= 1'b1;
              resp_error <= 1'b1;
              resp_rdata <= '0;
            end
          end
        end
        TOP: begin
          state      <= IDLE;
          resp_valid <= 1'b1;
          resp_error <= 1'b0;
          resp_rdata <= req_write ? '0 : top_rdata;
        end
        default: begin
          step <= step + 3'd1;
          if (req_write ? (step == 3'd2) : (step == 3'd6)) begin
            state      <= IDLE;
            resp_valid <= 1'b1;
            resp_error <= !req_write && !(low_answered && return_any);
            resp_rdata <= req_write ? '0 : {return_data, low_half};
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Top register writes
  // --------------------------------------------------------------------------
  logic overrun_write;

  assign grant_write_valid   = top_write && grant_page && !grant_register[1];
  assign grant_write_carrier = grant_carrier;
  assign grant_write_alc     = grant_register[0];
  assign grant_write_data    = req_wdata[24:0];

  assign commit_set    = (top_write && top_page && req_addr[3:2] == 2'd1)
                         ? req_wdata[CARRIERS-1:0] : '0;
  assign overrun_write = top_write && top_page && (req_addr[3:2] == 2'd2);

  // A violation in the cycle of the clearing write stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= '0;
    end else if (overrun_write) begin
      overrun <= (overrun & ~req_wdata[CARRIERS-1:0]) | overrun_set;
    end else begin
      overrun <= overrun | overrun_set;
    end
  end

  // --------------------------------------------------------------------------
  // Register bus broadcast
  // --------------------------------------------------------------------------
  logic issue;

  assign issue = (state == WINDOW) && (step == 3'd0 || step == 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_sel   <= '0;
    end else begin
      cfg_valid <= issue;
      cfg_sel   <= issue ? CARRIERS'(1) << window_carrier : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cfg_write <= req_write;
      cfg_addr  <= {req_addr[9:2], step[1]};
      cfg_wdata <= step[1] ? req_wdata[31:16] : req_wdata[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------
  // Each partition's answer is registered beside it and the eight registers
  // are ORed on the way back, which is safe because an idle partition drives
  // zero. A half that comes back without cfg_rvalid fails the access.
  // The return registers load every cycle and are read only in the steps
  // after a request, so they need no reset.
  always_ff @(posedge clk) begin
    return_valid <= cfg_rvalid;
    return_word  <= cfg_rdata;
  end

  always_comb begin
    return_data = '0;
    for (int k = 0; k < CARRIERS; k++) begin
      return_data = return_data | return_word[k];
    end
  end

  assign return_any = |return_valid;

  always_ff @(posedge clk) begin
    if (state == WINDOW && step == 3'd4) begin
      low_half     <= return_data;
      low_answered <= return_any;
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

  // Partition answers on time
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && state == WINDOW && !req_write && (step == 3'd4 || step == 3'd6)) begin
      assert (return_valid != '0 && (return_valid & (return_valid - 1'b1)) == '0)
        else $error("cfg_fabric: partition read not answered two cycles after the request");
    end
  end

  // One access at a time
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && req_valid) begin
      assert (state == IDLE)
        else $error("cfg_fabric: request while an access is in progress");
    end
  end

  // Request rate
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && $past(rst_n) && $past(cfg_valid)) begin
      assert (!cfg_valid)
        else $error("cfg_fabric: register bus beats closer than two cycles");
    end
  end

endmodule
