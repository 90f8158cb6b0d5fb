// ============================================================================
// carrier_regs.sv : partition parameter sets, status and register bus
// ============================================================================

module carrier_regs
  import pusch_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,

  // Register bus
  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic            cfg_sel,
  input  logic [8:0]      cfg_addr,
  input  logic [15:0]     cfg_wdata,
  output logic            cfg_rvalid,
  output logic [15:0]     cfg_rdata,

  // Parameter sets
  output logic [2:0]      shadow_nprb,
  output logic [3:0]      shadow_first_sym,
  output logic [3:0]      shadow_nsym,
  output logic [4:0]      shadow_reps,
  output logic [6:0]      shadow_slot0,
  output carrier_params_t active [2],
  output logic            shadow_ok,
  input  logic            copy,
  input  logic            copy_set,

  // Status
  input  logic            settled,
  input  logic [1:0]      set_busy,
  input  logic            readout_active,
  input  logic [15:0]     llr_dropped,
  input  logic [15:0]     slope,
  input  logic [15:0]     phase,

  // Events
  input  logic            swap_refused,
  input  logic            set_refused,
  input  logic            bundle_dropped,
  input  logic            bundle_finished,
  input  logic            bundle_started,
  input  logic            restart
);

  localparam logic [31:0] ID_VALUE = 32'h5043_0001;

  localparam logic [7:0] REG_ID           = 8'd0;
  localparam logic [7:0] REG_GRANT        = 8'd1;
  localparam logic [7:0] REG_PRB          = 8'd2;
  localparam logic [7:0] REG_DMRS         = 8'd3;
  localparam logic [7:0] REG_DMRS_ID      = 8'd4;
  localparam logic [7:0] REG_SLOT         = 8'd5;
  localparam logic [7:0] REG_SCRAMBLE     = 8'd6;
  localparam logic [7:0] REG_LDPC         = 8'd7;
  localparam logic [7:0] REG_FILLER       = 8'd8;
  localparam logic [7:0] REG_EQ           = 8'd9;
  localparam logic [7:0] REG_TRACK        = 8'd10;
  localparam logic [7:0] REG_STATUS       = 8'd16;
  localparam logic [7:0] REG_LLR_DROPPED  = 8'd17;
  localparam logic [7:0] REG_TRACKER      = 8'd18;
  localparam logic [7:0] REG_COUNTS       = 8'd19;
  localparam logic [7:0] REG_REFUSED_SETS = 8'd20;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  logic        request_write;
  logic        request_read;
  logic [7:0]  request_index;
  logic        request_high;
  logic [15:0] request_data;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      request_write <= 1'b0;
      request_read  <= 1'b0;
    end else begin
      request_write <= cfg_valid && cfg_sel && cfg_write;
      request_read  <= cfg_valid && cfg_sel && !cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && cfg_sel) begin
      request_index <= cfg_addr[8:1];
      request_high  <= cfg_addr[0];
      request_data  <= cfg_wdata;
    end
  end

  logic write_low;

  assign write_low = request_write && !request_high;

  // --------------------------------------------------------------------------
  // Shadow set
  // --------------------------------------------------------------------------
  carrier_params_t shadow;

  assign shadow_nprb      = shadow.nprb;
  assign shadow_first_sym = shadow.first_sym;
  assign shadow_nsym      = shadow.nsym;
  assign shadow_reps      = shadow.reps;
  assign shadow_slot0     = shadow.slot0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (request_write) begin
      case (request_index)
        REG_GRANT: begin
          if (write_low) begin
            shadow.nprb      <= request_data[2:0];
            shadow.qam16     <= request_data[4];
            shadow.first_sym <= request_data[11:8];
            shadow.nsym      <= request_data[15:12];
          end else begin
            shadow.reps      <= request_data[4:0];
            shadow.hop       <= request_data[8];
          end
        end
        REG_PRB: begin
          if (write_low) begin
            shadow.prb1 <= request_data[8:0];
          end else begin
            shadow.prb2 <= request_data[8:0];
          end
        end
        REG_DMRS: begin
          if (write_low) begin
            shadow.dmrs_mask <= request_data[13:0];
          end
        end
        REG_DMRS_ID: begin
          if (write_low) begin
            shadow.dmrs_id <= request_data;
          end
        end
        REG_SLOT: begin
          if (write_low) begin
            shadow.slot0     <= request_data[6:0];
            shadow.slot_step <= request_data[14:8];
          end else begin
            shadow.slots_per_frame <= request_data[6:0];
          end
        end
        REG_SCRAMBLE: begin
          if (write_low) begin
            shadow.rnti <= request_data;
          end else begin
            shadow.data_id <= request_data[9:0];
          end
        end
        REG_LDPC: begin
          if (write_low) begin
            shadow.zc <= request_data[8:0];
          end
        end
        REG_FILLER: begin
          if (write_low) begin
            shadow.filler_start <= request_data[12:0];
          end else begin
            shadow.filler_count <= request_data[12:0];
          end
        end
        REG_EQ: begin
          if (write_low) begin
            shadow.sigma2 <= request_data;
          end else begin
            shadow.llr_gain <= request_data[7:0];
          end
        end
        REG_TRACK: begin
          if (write_low) begin
            shadow.thr_phase <= request_data;
          end else begin
            shadow.thr_settle <= request_data;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Row spacing of the shadow set
  // --------------------------------------------------------------------------
  logic check_restart;
  logic check_done;
  logic check_ok;

  assign check_restart = request_write
                         && ((request_index == REG_GRANT) || (request_index == REG_DMRS)
                          || (request_index == REG_LDPC) || (request_index == REG_FILLER));

  row_spacing_check u_row_spacing (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (check_restart),
    .nprb         (shadow.nprb),
    .qam16        (shadow.qam16),
    .first_sym    (shadow.first_sym),
    .nsym         (shadow.nsym),
    .dmrs_mask    (shadow.dmrs_mask),
    .zc           (shadow.zc),
    .filler_count (shadow.filler_count),
    .done         (check_done),
    .ok           (check_ok)
  );

  assign shadow_ok = check_done && check_ok;

  // --------------------------------------------------------------------------
  // Active sets
  // --------------------------------------------------------------------------
  // The copy takes the shadow as it stands before this edge, so a register
  // write in the cycle of the copy lands in the shadow only.
  for (genvar k = 0; k < 2; k++) begin : g_active
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[k] <= '0;
      end else if (copy && (copy_set == 1'(k))) begin
        active[k] <= shadow;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status flags and counters
  // --------------------------------------------------------------------------
  logic       swap_refused_flag;
  logic       bundle_dropped_flag;
  logic       set_refused_flag;
  logic [7:0] set_refused_count;
  logic [7:0] restart_count;
  logic [7:0] refused_count;
  logic [7:0] dropped_count;
  logic [7:0] finished_count;
  logic       clear_refused;
  logic       clear_dropped;
  logic       clear_set_refused;

  assign clear_refused     = write_low && (request_index == REG_STATUS) && request_data[0];
  assign clear_dropped     = write_low && (request_index == REG_STATUS) && request_data[1];
  assign clear_set_refused = write_low && (request_index == REG_STATUS) && request_data[2];

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_refused_flag   <= 1'b0;
      bundle_dropped_flag <= 1'b0;
      set_refused_flag    <= 1'b0;
    end else begin
      swap_refused_flag   <= swap_refused || (swap_refused_flag && !clear_refused);
      bundle_dropped_flag <= bundle_dropped || (bundle_dropped_flag && !clear_dropped);
      set_refused_flag    <= set_refused || (set_refused_flag && !clear_set_refused);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_count     <= '0;
      refused_count     <= '0;
      dropped_count     <= '0;
      finished_count    <= '0;
      set_refused_count <= '0;
    end else begin
      if (bundle_started) begin
        restart_count <= '0;
      end else if (restart) begin
        restart_count <= restart_count + 8'd1;
      end
      if (swap_refused) begin
        refused_count <= refused_count + 8'd1;
      end
      if (bundle_dropped) begin
        dropped_count <= dropped_count + 8'd1;
      end
      if (bundle_finished) begin
        finished_count <= finished_count + 8'd1;
      end
      if (set_refused) begin
        set_refused_count <= set_refused_count + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (request_index)
      REG_ID: begin
        read_word = ID_VALUE;
      end
      REG_GRANT: begin
        read_word[2:0]   = shadow.nprb;
        read_word[4]     = shadow.qam16;
        read_word[11:8]  = shadow.first_sym;
        read_word[15:12] = shadow.nsym;
        read_word[20:16] = shadow.reps;
        read_word[24]    = shadow.hop;
      end
      REG_PRB: begin
        read_word[8:0]   = shadow.prb1;
        read_word[24:16] = shadow.prb2;
      end
      REG_DMRS: begin
        read_word[13:0] = shadow.dmrs_mask;
      end
      REG_DMRS_ID: begin
        read_word[15:0] = shadow.dmrs_id;
      end
      REG_SLOT: begin
        read_word[6:0]   = shadow.slot0;
        read_word[14:8]  = shadow.slot_step;
        read_word[22:16] = shadow.slots_per_frame;
      end
      REG_SCRAMBLE: begin
        read_word[15:0]  = shadow.rnti;
        read_word[25:16] = shadow.data_id;
      end
      REG_LDPC: begin
        read_word[8:0] = shadow.zc;
      end
      REG_FILLER: begin
        read_word[12:0]  = shadow.filler_start;
        read_word[28:16] = shadow.filler_count;
      end
      REG_EQ: begin
        read_word[15:0]  = shadow.sigma2;
        read_word[23:16] = shadow.llr_gain;
      end
      REG_TRACK: begin
        read_word[15:0]  = shadow.thr_phase;
        read_word[31:16] = shadow.thr_settle;
      end
      REG_STATUS: begin
        read_word[0]  = swap_refused_flag;
        read_word[1]  = bundle_dropped_flag;
        read_word[2]  = set_refused_flag;
        read_word[8]  = settled;
        read_word[9]  = set_busy[0];
        read_word[10] = set_busy[1];
        read_word[11] = readout_active;
      end
      REG_LLR_DROPPED: begin
        read_word[15:0] = llr_dropped;
      end
      REG_TRACKER: begin
        read_word[15:0]  = slope;
        read_word[31:16] = phase;
      end
      REG_COUNTS: begin
        read_word[7:0]   = restart_count;
        read_word[15:8]  = refused_count;
        read_word[23:16] = dropped_count;
        read_word[31:24] = finished_count;
      end
      REG_REFUSED_SETS: begin
        read_word[7:0] = set_refused_count;
      end
      default: begin
      end
    endcase
  end

  // Answer two cycles after the request, zero between answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= request_read;
      if (request_read) begin
        cfg_rdata <= request_high ? read_word[31:16] : read_word[15:0];
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
