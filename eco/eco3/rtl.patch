diff --git a/rtl/carrier_regs.sv b/rtl/carrier_regs.sv
index e9246d1..ca46a59 100644
--- a/rtl/carrier_regs.sv
+++ b/rtl/carrier_regs.sv
@@ -109,79 +109,68 @@ module carrier_regs
   assign shadow_reps      = shadow.reps;
   assign shadow_slot0     = shadow.slot0;
 
+  // The low half of a write waits for its high half, which the fabric sends
+  // two cycles later, and both land together. A copy between the halves
+  // then takes the old register whole.
+  logic        write_high;
+  logic [15:0] low_held;
+  logic [31:0] write_word;
+
+  assign write_high = request_write && request_high;
+  assign write_word = {request_data, low_held};
+
+  always_ff @(posedge clk) begin
+    if (write_low) begin
+      low_held <= request_data;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       shadow <= '0;
-    end else if (request_write) begin
+    end else if (write_high) begin
       case (request_index)
         REG_GRANT: begin
-          if (write_low) begin
-            shadow.nprb      <= request_data[2:0];
-            shadow.qam16     <= request_data[4];
-            shadow.first_sym <= request_data[11:8];
-            shadow.nsym      <= request_data[15:12];
-          end else begin
-            shadow.reps      <= request_data[4:0];
-            shadow.hop       <= request_data[8];
-          end
+          shadow.nprb      <= write_word[2:0];
+          shadow.qam16     <= write_word[4];
+          shadow.first_sym <= write_word[11:8];
+          shadow.nsym      <= write_word[15:12];
+          shadow.reps      <= write_word[20:16];
+          shadow.hop       <= write_word[24];
         end
         REG_PRB: begin
-          if (write_low) begin
-            shadow.prb1 <= request_data[8:0];
-          end else begin
-            shadow.prb2 <= request_data[8:0];
-          end
+          shadow.prb1 <= write_word[8:0];
+          shadow.prb2 <= write_word[24:16];
         end
         REG_DMRS: begin
-          if (write_low) begin
-            shadow.dmrs_mask <= request_data[13:0];
-          end
+          shadow.dmrs_mask <= write_word[13:0];
         end
         REG_DMRS_ID: begin
-          if (write_low) begin
-            shadow.dmrs_id <= request_data;
-          end
+          shadow.dmrs_id <= write_word[15:0];
         end
         REG_SLOT: begin
-          if (write_low) begin
-            shadow.slot0     <= request_data[6:0];
-            shadow.slot_step <= request_data[14:8];
-          end else begin
-            shadow.slots_per_frame <= request_data[6:0];
-          end
+          shadow.slot0           <= write_word[6:0];
+          shadow.slot_step       <= write_word[14:8];
+          shadow.slots_per_frame <= write_word[22:16];
         end
         REG_SCRAMBLE: begin
-          if (write_low) begin
-            shadow.rnti <= request_data;
-          end else begin
-            shadow.data_id <= request_data[9:0];
-          end
+          shadow.rnti    <= write_word[15:0];
+          shadow.data_id <= write_word[25:16];
         end
         REG_LDPC: begin
-          if (write_low) begin
-            shadow.zc <= request_data[8:0];
-          end
+          shadow.zc <= write_word[8:0];
         end
         REG_FILLER: begin
-          if (write_low) begin
-            shadow.filler_start <= request_data[12:0];
-          end else begin
-            shadow.filler_count <= request_data[12:0];
-          end
+          shadow.filler_start <= write_word[12:0];
+          shadow.filler_count <= write_word[28:16];
         end
         REG_EQ: begin
-          if (write_low) begin
-            shadow.sigma2 <= request_data;
-          end else begin
-            shadow.llr_gain <= request_data[7:0];
-          end
+          shadow.sigma2   <= write_word[15:0];
+          shadow.llr_gain <= write_word[23:16];
         end
         REG_TRACK: begin
-          if (write_low) begin
-            shadow.thr_phase <= request_data;
-          end else begin
-            shadow.thr_settle <= request_data;
-          end
+          shadow.thr_phase  <= write_word[15:0];
+          shadow.thr_settle <= write_word[31:16];
         end
         default: begin
         end
@@ -196,7 +185,7 @@ module carrier_regs
   logic check_done;
   logic check_ok;
 
-  assign check_restart = request_write
+  assign check_restart = write_high
                          && ((request_index == REG_GRANT) || (request_index == REG_DMRS)
                           || (request_index == REG_LDPC) || (request_index == REG_FILLER));
 
diff --git a/rtl/carrier_sequencer.sv b/rtl/carrier_sequencer.sv
index d68aa9b..373c87d 100644
--- a/rtl/carrier_sequencer.sv
+++ b/rtl/carrier_sequencer.sv
@@ -73,7 +73,7 @@ module carrier_sequencer
   output logic            issue_set,
   output logic [4:0]      issue_r,
   output logic            issue_first,
-  output logic            issue_last,
+  output logic            repetition_end,
   output logic [3:0]      issue_rep,
   output logic            issue_last_rep,
   output logic [127:0]    issue_bundle,
@@ -146,7 +146,6 @@ module carrier_sequencer
   logic [13:0] set_data_mask     [2][2];
   logic [3:0]  set_first_data    [2][2];
   logic        set_has_data      [2][2];
-  logic [3:0]  set_last_data     [2];
 
   for (genvar k = 0; k < 2; k++) begin : g_geometry
     logic [2:0]  nprb;
@@ -197,7 +196,6 @@ module carrier_sequencer
     end
 
     always_ff @(posedge clk) begin
-      set_last_data[k] <= highest_symbol(data_in_hop[0] | data_in_hop[1]);
       for (int h = 0; h < 2; h++) begin
         trigger_symbol[h]       <= highest_symbol(dmrs_in_hop[h]);
         set_hop_estimated[k][h] <= (dmrs_in_hop[h] != '0);
@@ -256,7 +254,6 @@ module carrier_sequencer
   logic [3:0] current_rep;
   logic       current_last;
   logic [6:0] current_slot;
-  logic [6:0] next_slot;
 
   logic       marker;
   logic       free_set;
@@ -270,7 +267,6 @@ module carrier_sequencer
   logic       new_set;
   logic [3:0] new_rep;
   logic       new_last_rep;
-  logic [6:0] new_slot;
   logic [3:0] shadow_reps_last;
   logic [1:0] drop_request;
 
@@ -308,7 +304,6 @@ module carrier_sequencer
   assign new_rep      = swap_accept ? 4'd0 : current_rep + 4'd1;
   assign new_last_rep = swap_accept ? (shadow_reps_last == 4'd0)
                                     : (current_rep + 4'd1 == set_reps_last[current_set]);
-  assign new_slot     = swap_accept ? shadow_slot0 : next_slot;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -316,46 +311,47 @@ module carrier_sequencer
       current_set   <= 1'b0;
       current_rep   <= '0;
       current_last  <= 1'b0;
-      current_slot  <= '0;
     end else if (slot_accept) begin
       bundle_active <= !drop_request[new_set];
       current_set   <= new_set;
       current_rep   <= new_rep;
       current_last  <= new_last_rep;
-      current_slot  <= new_slot;
     end else if (marker || drop_request[current_set]) begin
       bundle_active <= 1'b0;
     end
   end
 
-  // Slot number of the next repetition, ready long before its marker
-  logic [7:0] slot_sum;
-  logic [6:0] frame_slots;
-
-  assign frame_slots = active[current_set].slots_per_frame;
-  assign slot_sum    = {1'b0, current_slot} + {1'b0, active[current_set].slot_step};
+  // Set ownership
+  // A set whose readout has ended stays busy while a live record still
+  // refers to it. A dropped record can still be in the estimator, which
+  // reads the set's fields, and a copy into the set would change them.
+  logic [1:0] set_in_use;
+  logic [1:0] readout_ended;
+  logic [1:0] release_now;
 
-  always_ff @(posedge clk) begin
-    if (slot_sum >= {1'b0, frame_slots}) begin
-      next_slot <= 7'(slot_sum - {1'b0, frame_slots});
-    end else begin
-      next_slot <= slot_sum[6:0];
+  always_comb begin
+    for (int k = 0; k < 2; k++) begin
+      release_now[k] = (readout_ended[k] || (set_release && (set_release_idx == 1'(k)))) && !set_in_use[k];
     end
   end
 
-  // Set ownership
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       busy            <= '0;
       set_was_dropped <= '0;
+      readout_ended   <= '0;
     end else begin
       for (int k = 0; k < 2; k++) begin
         if (swap_accept && (free_set == 1'(k))) begin
           busy[k]            <= 1'b1;
           set_was_dropped[k] <= 1'b0;
+          readout_ended[k]   <= 1'b0;
         end else begin
-          if (set_release && (set_release_idx == 1'(k))) begin
-            busy[k] <= 1'b0;
+          if (release_now[k]) begin
+            busy[k]          <= 1'b0;
+            readout_ended[k] <= 1'b0;
+          end else if (set_release && (set_release_idx == 1'(k))) begin
+            readout_ended[k] <= 1'b1;
           end
           if (drop_request[k]) begin
             set_was_dropped[k] <= 1'b1;
@@ -417,6 +413,64 @@ module carrier_sequencer
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Slot numbers
+  // --------------------------------------------------------------------------
+  // Each accepted marker reduces its slot number modulo slots a frame, one
+  // dividend bit a cycle after a cycle that loads the modulus, and writes
+  // it into its record. The dividend is slot0 at a swap and the previous
+  // slot plus the step otherwise. Slots a frame of 0 is taken as 128, so the
+  // number wraps at 7 bits. The estimator does not start while a reduction
+  // runs.
+  logic       reduce_busy;
+  logic [3:0] reduce_count;
+  logic [1:0] reduce_record;
+  logic [7:0] reduce_dividend;
+  logic [7:0] reduce_modulus;
+  logic [6:0] reduce_remainder;
+  logic [7:0] reduce_shifted;
+  logic [6:0] reduce_next;
+  logic       reduce_finish;
+  logic [7:0] slot_sum;
+  logic [6:0] frame_slots;
+
+  assign frame_slots = active[current_set].slots_per_frame;
+
+  always_ff @(posedge clk) begin
+    slot_sum <= {1'b0, current_slot} + {1'b0, active[current_set].slot_step};
+  end
+
+  assign reduce_shifted = {reduce_remainder, reduce_dividend[7]};
+  assign reduce_next    = (reduce_shifted >= reduce_modulus) ? 7'(reduce_shifted - reduce_modulus)
+                                                             : reduce_shifted[6:0];
+  assign reduce_finish  = reduce_busy && (reduce_count == 4'd8);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reduce_busy  <= 1'b0;
+      reduce_count <= '0;
+      current_slot <= '0;
+    end else if (slot_accept) begin
+      reduce_busy      <= 1'b1;
+      reduce_count     <= '0;
+      reduce_record    <= alloc_index;
+      reduce_dividend  <= swap_accept ? {1'b0, shadow_slot0} : slot_sum;
+      reduce_remainder <= '0;
+    end else if (reduce_busy) begin
+      reduce_count <= reduce_count + 4'd1;
+      if (reduce_count == 4'd0) begin
+        reduce_modulus <= (frame_slots == 7'd0) ? 8'd128 : {1'b0, frame_slots};
+      end else begin
+        reduce_remainder <= reduce_next;
+        reduce_dividend  <= {reduce_dividend[6:0], 1'b0};
+      end
+      if (reduce_finish) begin
+        reduce_busy  <= 1'b0;
+        current_slot <= reduce_next;
+      end
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Drop rule
   // --------------------------------------------------------------------------
@@ -514,7 +568,6 @@ module carrier_sequencer
           rec_rep[i]       <= new_rep;
           rec_last_rep[i]  <= new_last_rep;
           rec_new[i]       <= swap_accept;
-          rec_slot[i]      <= new_slot;
           rec_dropped[i]   <= drop_request[new_set];
           rec_hop_ready[i] <= '0;
         end else begin
@@ -527,11 +580,34 @@ module carrier_sequencer
           if (est_mark && (est_index == 2'(i))) begin
             rec_hop_ready[i][est_hop_q] <= 1'b1;
           end
+          if (reduce_finish && (reduce_record == 2'(i))) begin
+            rec_slot[i] <= reduce_next;
+          end
         end
       end
     end
   end
 
+  // Sets of the live records
+  logic [1:0] records_of_set;
+
+  always_comb begin
+    records_of_set = '0;
+    for (int i = 0; i < 4; i++) begin
+      if ({1'b0, 2'(2'(i) - comb_seq[1:0])} < records_alive) begin
+        records_of_set[rec_set[i]] = 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      set_in_use <= '0;
+    end else begin
+      set_in_use <= records_of_set;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Estimator scheduling
   // --------------------------------------------------------------------------
@@ -570,7 +646,7 @@ module carrier_sequencer
       end else if (!set_hop_estimated[rec_set[est_index]][est_hop_q]) begin
         est_mark    = 1'b1;
         est_advance = 1'b1;
-      end else if (est_triggered) begin
+      end else if (est_triggered && !reduce_busy) begin
         est_started = 1'b1;
       end
     end else if (est_busy && est_done) begin
@@ -643,8 +719,11 @@ module carrier_sequencer
   // Combiner walk
   // --------------------------------------------------------------------------
   // The walk visits the data symbols of each hop in address order. A record
-  // is released once its last RE is issued, or at once when dropped and the
-  // estimator has left it.
+  // ends when its last hop is passed, at the last RE of that hop or, for a
+  // hop without data, once the hop is estimated. The end is the end of the
+  // repetition for the LLR unit too. A record that issued no RE ends only
+  // when the LLR unit could take a first RE, so that the end finds it idle.
+  // A dropped record is released once the estimator has left it.
   logic        comb_active;
   logic        comb_hop;
   logic        comb_first;
@@ -661,6 +740,7 @@ module carrier_sequencer
   logic        comb_waiting;
   logic        comb_skip;
   logic        comb_enter;
+  logic        comb_hop_pass;
   logic        comb_hop_empty;
   logic        comb_hop_done;
   logic        symbol_end;
@@ -679,9 +759,10 @@ module carrier_sequencer
   assign comb_enter     = comb_waiting && !rec_dropped[comb_index]
                           && rec_hop_ready[comb_index][comb_hop]
                           && set_has_data[comb_set][comb_hop];
-  assign comb_hop_empty = comb_waiting && !rec_dropped[comb_index]
+  assign comb_hop_pass  = comb_waiting && !rec_dropped[comb_index]
                           && rec_hop_ready[comb_index][comb_hop]
                           && !set_has_data[comb_set][comb_hop];
+  assign comb_hop_empty = comb_hop_pass && (!comb_hop || !comb_first || re_ready);
 
   assign symbol_end    = (comb_re == set_last_re[comb_set]);
   assign comb_hop_done = comb_hop_empty || (issue && symbol_end && !next_symbol_valid);
@@ -839,7 +920,7 @@ module carrier_sequencer
   assign issue_set      = comb_set;
   assign issue_r        = hop_r[comb_hop];
   assign issue_first    = comb_first;
-  assign issue_last     = symbol_end && (comb_symbol == set_last_data[comb_set]);
+  assign repetition_end = comb_hop_done && comb_hop;
   assign issue_rep      = rec_rep[comb_index];
   assign issue_last_rep = rec_last_rep[comb_index];
 
@@ -911,6 +992,10 @@ module carrier_sequencer
     (alloc_seq - est_seq) <= records_alive)
     else $error("carrier_sequencer: estimator behind the combiner");
 
+  a_slot_reduced : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+    slot_accept |-> !reduce_busy)
+    else $error("carrier_sequencer: marker while the slot number is reduced");
+
   a_release_busy : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
     set_release |-> busy[set_release_idx])
     else $error("carrier_sequencer: release of a free set");
diff --git a/rtl/circular_step.sv b/rtl/circular_step.sv
index 8e6170b..abf8806 100644
--- a/rtl/circular_step.sv
+++ b/rtl/circular_step.sv
@@ -14,9 +14,8 @@ module circular_step (
   output logic [14:0] p_next
 );
 
-  // The wrap test uses >= so that a start beyond Nv still returns to zero.
   always_comb begin
-    if (v >= v_last) begin
+    if (v == v_last) begin
       v_next = '0;
       p_next = p_wrap;
     end else if (filler_on && v == v_before_filler) begin
diff --git a/rtl/llr_path.sv b/rtl/llr_path.sv
index 3788d82..574ade6 100644
--- a/rtl/llr_path.sv
+++ b/rtl/llr_path.sv
@@ -15,7 +15,7 @@ module llr_path
   input  logic            issue_set,
   input  logic [4:0]      issue_r,
   input  logic            issue_first,
-  input  logic            issue_last,
+  input  logic            repetition_end,
   input  logic [3:0]      issue_rep,
   input  logic            issue_last_rep,
   input  logic [127:0]    re_rdata,
@@ -102,7 +102,7 @@ module llr_path
     .issue               (issue),
     .issue_set           (issue_set),
     .issue_first         (issue_first),
-    .issue_last          (issue_last),
+    .repetition_end      (repetition_end),
     .issue_rep           (issue_rep[1:0]),
     .issue_last_rep      (issue_last_rep),
     .re_ready            (re_ready),
diff --git a/rtl/llr_unit.sv b/rtl/llr_unit.sv
index 531953c..7812071 100644
--- a/rtl/llr_unit.sv
+++ b/rtl/llr_unit.sv
@@ -16,7 +16,7 @@ module llr_unit
   input  logic               issue,
   input  logic               issue_set,
   input  logic               issue_first,
-  input  logic               issue_last,
+  input  logic               repetition_end,
   input  logic [1:0]         issue_rep,
   input  logic               issue_last_rep,
   output logic               re_ready,
@@ -78,7 +78,8 @@ module llr_unit
   // ==========================================================================
   // IDLE waits for the first RE of a repetition with the pipeline drained.
   // START spends two cycles on the row start positions, RUN issues under the
-  // hold rules, and END drains after the last RE or a drop.
+  // hold rules until the sequencer ends the repetition, and END drains after
+  // that end or a drop. A repetition without data REs ends in IDLE.
   typedef enum logic [1:0] {
     PHASE_IDLE,
     PHASE_START,
@@ -96,7 +97,9 @@ module llr_unit
   logic       drained;
   logic       drop_current;
   logic [1:0] push_pending;
+  logic       empty_end;
 
+  assign empty_end    = repetition_end && phase == PHASE_IDLE;
   assign drop_current = drop && drop_set == current_set && phase != PHASE_IDLE;
   assign drained      = phase == PHASE_END && issue_age > 4'(ADD_EDGE) && !rows_busy;
 
@@ -132,7 +135,7 @@ module llr_unit
           end
         end
         PHASE_RUN: begin
-          if (issue && issue_last) begin
+          if (repetition_end) begin
             phase <= PHASE_END;
           end
         end
@@ -165,7 +168,7 @@ module llr_unit
       refresh       <= '0;
     end else begin
       refresh <= '0;
-      if (issue && issue_last) begin
+      if (repetition_end) begin
         next_class[issue_set] <= issue_last_rep ? 2'd0 : issue_rep + 2'd1;
         refresh[issue_set]    <= 1'b1;
       end
@@ -750,8 +753,9 @@ module llr_unit
   // Readout requests
   // ==========================================================================
   // A bundle's store is read out once its last repetition has drained, or
-  // cleared without output once it is dropped. A drop of a set that is not
-  // combining is passed on at once.
+  // at once when that repetition had no data RE, and cleared without output
+  // once it is dropped. A drop of a set that is not combining is passed on
+  // at once.
   logic [1:0] push_silent;
   logic       push_pick;
 
@@ -772,6 +776,10 @@ module llr_unit
         push_pending[current_set] <= 1'b1;
         push_silent[current_set]  <= current_dropped;
       end
+      if (empty_end && issue_last_rep) begin
+        push_pending[issue_set] <= 1'b1;
+        push_silent[issue_set]  <= 1'b0;
+      end
       if (drop && !drop_current) begin
         push_pending[drop_set] <= 1'b1;
         push_silent[drop_set]  <= 1'b1;
@@ -807,6 +815,9 @@ module llr_unit
           dropped_count[demap_tag[TAG_SET]] <= dropped_count[demap_tag[TAG_SET]] + 16'(dropped_now);
         end
       end
+      if (empty_end) begin
+        dropped_count[issue_set] <= '0;
+      end
       if (readout_done && !readout_done_silent) begin
         llr_dropped <= dropped_count[readout_done_set];
       end
@@ -874,6 +885,11 @@ module llr_unit
     issue && phase == PHASE_IDLE |-> issue_first && issue_rep == next_class[issue_set])
     else $error("llr_unit: repetition does not start where expected");
 
+  a_end_phase : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+    repetition_end |-> phase == PHASE_RUN
+                       || (phase == PHASE_IDLE && !issue && issue_rep == next_class[issue_set]))
+    else $error("llr_unit: repetition ends outside its run");
+
   a_issue_order : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
     issue && phase != PHASE_IDLE |-> !issue_first)
     else $error("llr_unit: first RE inside a repetition");
diff --git a/rtl/pusch_carrier.sv b/rtl/pusch_carrier.sv
index c25a307..805ec4d 100644
--- a/rtl/pusch_carrier.sv
+++ b/rtl/pusch_carrier.sv
@@ -214,7 +214,7 @@ module pusch_carrier
   logic            issue_set;
   logic [4:0]      issue_r;
   logic            issue_first;
-  logic            issue_last;
+  logic            repetition_end;
   logic [3:0]      issue_rep;
   logic            issue_last_rep;
   logic [127:0]    issue_bundle;
@@ -281,7 +281,7 @@ module pusch_carrier
     .issue_set        (issue_set),
     .issue_r          (issue_r),
     .issue_first      (issue_first),
-    .issue_last       (issue_last),
+    .repetition_end   (repetition_end),
     .issue_rep        (issue_rep),
     .issue_last_rep   (issue_last_rep),
     .issue_bundle     (issue_bundle),
@@ -374,7 +374,7 @@ module pusch_carrier
     .issue_set       (issue_set),
     .issue_r         (issue_r),
     .issue_first     (issue_first),
-    .issue_last      (issue_last),
+    .repetition_end  (repetition_end),
     .issue_rep       (issue_rep),
     .issue_last_rep  (issue_last_rep),
     .re_rdata        (rd_data),
diff --git a/rtl/repetition_start.sv b/rtl/repetition_start.sv
index 62b827d..9a3a10d 100644
--- a/rtl/repetition_start.sv
+++ b/rtl/repetition_start.sv
@@ -18,8 +18,9 @@ module repetition_start
   typedef enum logic [2:0] {
     STEP_SIZE,
     STEP_NV,
-    STEP_K0,
-    STEP_V0,
+    STEP_LOAD,
+    STEP_REDUCE,
+    STEP_ROW0,
     STEP_ROW1,
     STEP_ROW2,
     STEP_ROW3
@@ -96,17 +97,60 @@ module repetition_start
   logic [14:0] ncb;
   logic [3:0]  data_held;
   logic [14:0] nv_work;
+  logic [15:0] nv_raw;
   logic [9:0]  data_res;
-  logic [14:0] data_res_mod;
+  logic        k0_past_filler;
+  logic        offset_negative;
+  logic [14:0] offset_rest;
+  logic [9:0]  size_rest;
+  logic [14:0] divisor;
+  logic [15:0] offset_less;
+  logic [15:0] size_less;
+  logic [3:0]  shift_left;
+  logic [14:0] rest_bits;
+  logic [3:0]  nv_length;
+  logic [3:0]  rest_length;
+  logic [3:0]  nv_shift;
+  logic [14:0] first_position;
   logic [14:0] position;
-  logic [15:0] nv_raw;
-  logic [14:0] next_position;
   logic [15:0] position_sum;
+  logic [14:0] next_position;
 
   // A filler count above Ncb would make Nv zero or negative. Such a set has
   // no meaning, so it gets Nv = 1, which keeps every row at position 0.
-  assign nv_raw        = 16'(ncb) - 16'(filler_count);
-  assign position_sum  = 16'(position) + 16'(data_res_mod);
+  assign nv_raw         = 16'(ncb) - 16'(filler_count);
+  assign data_res       = 10'(nprb * data_held) * 10'd12;
+  assign k0_past_filler = k0 >= filler_start;
+
+  // Divisor start
+  // Nv is shifted up to the bit length of the larger remainder and comes
+  // down one bit a step, so that both are reduced after nv_shift + 1 steps.
+  assign rest_bits = offset_rest | 15'(size_rest);
+
+  always_comb begin
+    nv_length   = '0;
+    rest_length = '0;
+    for (int b = 0; b < 15; b++) begin
+      if (nv_work[b]) begin
+        nv_length = 4'(b + 1);
+      end
+      if (rest_bits[b]) begin
+        rest_length = 4'(b + 1);
+      end
+    end
+    nv_shift = (rest_length > nv_length) ? rest_length - nv_length : '0;
+  end
+
+  // Reduction step
+  assign offset_less = 16'(offset_rest) - 16'(divisor);
+  assign size_less   = 16'(size_rest) - 16'(divisor);
+
+  // v0 = k0 - F is below zero where the filler starts at or before k0 but F
+  // exceeds k0 (FS = 0, say). Its magnitude is reduced and then taken from Nv.
+  assign first_position = (offset_negative && offset_rest != '0) ? nv_work - offset_rest : offset_rest;
+
+  // Both terms are below Nv here, so one subtraction reduces the sum
+  assign position_sum  = 16'(position) + 16'(size_rest);
   assign next_position = (position_sum >= 16'(nv_work)) ? 15'(position_sum - 16'(nv_work))
                                                         : position_sum[14:0];
 
@@ -115,18 +159,37 @@ module repetition_start
       STEP_SIZE: begin
         ncb       <= (zc << 5) + (zc << 4) + (zc << 1);
         data_held <= data_symbols;
+        k0        <= k0_terms[0] + k0_terms[1] + k0_terms[2] + k0_terms[3];
       end
       STEP_NV: begin
-        nv_work  <= (nv_raw[15] || nv_raw == 16'd0) ? 15'd1 : nv_raw[14:0];
-        data_res <= 10'(nprb * data_held) * 10'd12;
+        nv_work         <= (nv_raw[15] || nv_raw == 16'd0) ? 15'd1 : nv_raw[14:0];
+        size_rest       <= data_res;
+        offset_negative <= k0_past_filler && (filler_count > k0);
+        if (!k0_past_filler) begin
+          offset_rest <= k0;
+        end else if (filler_count > k0) begin
+          offset_rest <= filler_count - k0;
+        end else begin
+          offset_rest <= k0 - filler_count;
+        end
       end
-      STEP_K0: begin
-        data_res_mod <= (15'(data_res) >= nv_work) ? 15'(data_res) - nv_work : 15'(data_res);
-        k0           <= k0_terms[0] + k0_terms[1] + k0_terms[2] + k0_terms[3];
+      STEP_LOAD: begin
+        divisor    <= nv_work << nv_shift;
+        shift_left <= nv_shift;
       end
-      STEP_V0: begin
-        position        <= (k0 >= filler_start) ? k0 - filler_count : k0;
-        start_v[set][0] <= (k0 >= filler_start) ? k0 - filler_count : k0;
+      STEP_REDUCE: begin
+        if (!offset_less[15]) begin
+          offset_rest <= offset_less[14:0];
+        end
+        if (!size_less[15]) begin
+          size_rest <= size_less[9:0];
+        end
+        divisor    <= divisor >> 1;
+        shift_left <= shift_left - 4'd1;
+      end
+      STEP_ROW0: begin
+        position        <= first_position;
+        start_v[set][0] <= first_position;
       end
       STEP_ROW1: begin
         position        <= next_position;
@@ -147,9 +210,11 @@ module repetition_start
   // A run that saw a class change is repeated at once, unless the other set
   // is waiting too.
   logic run_end;
+  logic step_hold;
   logic repeat_set;
 
   assign run_end    = step == STEP_ROW3;
+  assign step_hold  = step == STEP_REDUCE && shift_left != '0;
   assign repeat_set = fresh[!set] && (stale[set] || refresh[set]);
 
   always_ff @(posedge clk) begin
@@ -159,7 +224,11 @@ module repetition_start
       fresh <= 2'b00;
       stale <= 2'b11;
     end else begin
-      step <= run_end ? STEP_SIZE : step_t'(step + 3'd1);
+      if (run_end) begin
+        step <= STEP_SIZE;
+      end else if (!step_hold) begin
+        step <= step_t'(step + 3'd1);
+      end
       if (step == STEP_SIZE) begin
         stale[set] <= 1'b0;
       end
