// ============================================================================
// apb_bridge.sv : APB3 slave with four-phase handshake into clk
// ============================================================================

module apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        pclk_main_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // clk side
  input  logic        clk,
  input  logic        clk_apb_rst_n,
  input  logic        clk_rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  // ==========================================================================
  // pclk half
  // ==========================================================================
  typedef enum logic [1:0] {
    P_IDLE,
    P_WAIT,
    P_DONE,
    P_DRAIN
  } pclk_state_t;

  pclk_state_t pclk_state;
  logic        request;
  logic        hold_write;
  logic [15:2] hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge;
  logic        acknowledge_pclk;
  logic        answer_error;
  logic [31:0] answer_rdata;

  sync_2ff u_ack_sync (
    .clk (pclk),
    .rst (!pclk_rst_n),
    .d   (acknowledge),
    .q   (acknowledge_pclk)
  );

  // An access is started in whichever phase it is first seen, because the
  // setup phase of the next access can pass while the last handshake drains.
  // While the clk domain is seen in reset the access fails at once.
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      pclk_state  <= P_IDLE;
      request     <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (pclk_state)
        P_IDLE: begin
          if (apb_psel) begin
            if (!pclk_main_rst_n) begin
              pclk_state  <= P_DONE;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
            end else begin
              pclk_state <= P_WAIT;
              request    <= 1'b1;
            end
          end
        end
        P_WAIT: begin
          if (acknowledge_pclk) begin
            pclk_state  <= P_DONE;
            request     <= 1'b0;
            apb_pslverr <= answer_error;
            apb_prdata  <= answer_rdata;
          end
        end
        P_DONE: begin
          if (apb_psel && apb_penable) begin
            pclk_state  <= P_DRAIN;
            apb_pslverr <= 1'b0;
            apb_prdata  <= '0;
          end
        end
        default: begin
          if (!acknowledge_pclk) begin
            pclk_state <= P_IDLE;
          end
        end
      endcase
    end
  end

  // Request data, stable from before the request rises until it falls
  always_ff @(posedge pclk) begin
    if (pclk_state == P_IDLE && apb_psel) begin
      hold_write <= apb_pwrite;
      hold_addr  <= apb_paddr;
      hold_wdata <= apb_pwdata;
    end
  end

  assign apb_pready = (pclk_state == P_DONE);

  // ==========================================================================
  // clk half
  // ==========================================================================
  // The handshake registers here are reset by presetn only, so a reset of
  // the clk domain ends the access with an error instead of cutting it.
  typedef enum logic [1:0] {
    C_IDLE,
    C_ISSUE,
    C_WAIT,
    C_ACK
  } clk_state_t;

  clk_state_t clk_state;
  logic       request_clk;
  logic       partition_rst_n;
  logic       main_in_reset;

  sync_2ff u_req_sync (
    .clk (clk),
    .rst (!clk_apb_rst_n),
    .d   (request),
    .q   (request_clk)
  );

  // Partition reset
  // This copy follows the partitions' own reset register, so the bridge
  // counts the clk domain in reset until the partitions are out of it too.
  always_ff @(posedge clk) begin
    partition_rst_n <= clk_rst_n;
  end

  assign main_in_reset = !clk_rst_n || !partition_rst_n;

  always_ff @(posedge clk) begin
    if (!clk_apb_rst_n) begin
      clk_state    <= C_IDLE;
      acknowledge  <= 1'b0;
      answer_error <= 1'b0;
      answer_rdata <= '0;
    end else begin
      case (clk_state)
        C_IDLE: begin
          if (request_clk) begin
            clk_state <= C_ISSUE;
          end
        end
        C_ISSUE: begin
          if (main_in_reset) begin
            clk_state    <= C_ACK;
            acknowledge  <= 1'b1;
            answer_error <= 1'b1;
            answer_rdata <= '0;
          end else begin
            clk_state <= C_WAIT;
          end
        end
        C_WAIT: begin
          if (main_in_reset) begin
            clk_state    <= C_ACK;
            acknowledge  <= 1'b1;
            answer_error <= 1'b1;
            answer_rdata <= '0;
          end else if (resp_valid) begin
            clk_state    <= C_ACK;
            acknowledge  <= 1'b1;
            answer_error <= resp_error;
            answer_rdata <= resp_rdata;
          end
        end
        default: begin
          if (!request_clk) begin
            clk_state   <= C_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Request capture
  // The pclk registers have been stable for the two synchronizer cycles, so
  // they are taken once here and the fabric reads only clk registers.
  always_ff @(posedge clk) begin
    if (clk_state == C_IDLE && request_clk) begin
      req_write <= hold_write;
      req_addr  <= hold_addr;
      req_wdata <= hold_wdata;
    end
  end

  assign req_valid = (clk_state == C_ISSUE) && !main_in_reset;

  // Checks armed by the first reset
  // The flag only gates assertions, so synthesis drops it. It starts at 0
  // so that no check runs on a random start state before reset has acted.
  bit pclk_checks_armed = 1'b0;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      pclk_checks_armed <= 1'b1;
    end
  end

  // Checks armed by the first reset
  // The flag only gates assertions, so synthesis drops it. It starts at 0
  // so that no check runs on a random start state before reset has acted.
  bit clk_checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!clk_apb_rst_n) begin
      clk_checks_armed <= 1'b1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (clk_checks_armed && clk_apb_rst_n && $past(clk_apb_rst_n) && $past(clk_state == C_ACK)) begin
      assert (answer_rdata == $past(answer_rdata) && answer_error == $past(answer_error))
        else $error("apb_bridge: answer changed while acknowledged");
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_checks_armed && pclk_rst_n && $past(pclk_rst_n) && $past(request)) begin
      assert (hold_addr == $past(hold_addr) && hold_write == $past(hold_write) && (!hold_write || hold_wdata == $past(hold_wdata)))
        else $error("apb_bridge: request data changed while requested");
    end
  end

endmodule
