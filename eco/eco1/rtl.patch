diff -ru a/rtl/carrier_regs.sv b/rtl/carrier_regs.sv
--- a/rtl/carrier_regs.sv	2026-12-24 22:22:34.617494167 +0000
+++ b/rtl/carrier_regs.sv	2026-12-24 22:22:34.756623382 +0000
@@ -40,13 +40,14 @@
   // Events
   input  logic            swap_refused,
   input  logic            set_refused,
+  input  logic            slot_discarded,
   input  logic            bundle_dropped,
   input  logic            bundle_finished,
   input  logic            bundle_started,
   input  logic            restart
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5043_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5043_0002;
 
   localparam logic [7:0] REG_ID           = 8'd0;
   localparam logic [7:0] REG_GRANT        = 8'd1;
@@ -64,6 +65,7 @@
   localparam logic [7:0] REG_TRACKER      = 8'd18;
   localparam logic [7:0] REG_COUNTS       = 8'd19;
   localparam logic [7:0] REG_REFUSED_SETS = 8'd20;
+  localparam logic [7:0] REG_DISCARDED    = 8'd21;
 
   // --------------------------------------------------------------------------
   // Request register
@@ -237,6 +239,9 @@
   logic       bundle_dropped_flag;
   logic       set_refused_flag;
   logic [7:0] set_refused_count;
+  logic       slot_discarded_flag;
+  logic [7:0] discarded_count;
+  logic       clear_discarded;
   logic [7:0] restart_count;
   logic [7:0] refused_count;
   logic [7:0] dropped_count;
@@ -248,6 +253,20 @@
   assign clear_refused     = write_low && (request_index == REG_STATUS) && request_data[0];
   assign clear_dropped     = write_low && (request_index == REG_STATUS) && request_data[1];
   assign clear_set_refused = write_low && (request_index == REG_STATUS) && request_data[2];
+  assign clear_discarded   = write_low && (request_index == REG_STATUS) && request_data[3];
+
+  // Slots discarded after a bundle's last repetition or after a drop
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slot_discarded_flag <= 1'b0;
+      discarded_count     <= '0;
+    end else begin
+      slot_discarded_flag <= slot_discarded || (slot_discarded_flag && !clear_discarded);
+      if (slot_discarded) begin
+        discarded_count <= discarded_count + 8'd1;
+      end
+    end
+  end
 
   // A new event wins over a clear in the same cycle
   always_ff @(posedge clk) begin
@@ -347,6 +366,7 @@
         read_word[0]  = swap_refused_flag;
         read_word[1]  = bundle_dropped_flag;
         read_word[2]  = set_refused_flag;
+        read_word[3]  = slot_discarded_flag;
         read_word[8]  = settled;
         read_word[9]  = set_busy[0];
         read_word[10] = set_busy[1];
@@ -368,6 +388,9 @@
       REG_REFUSED_SETS: begin
         read_word[7:0] = set_refused_count;
       end
+      REG_DISCARDED: begin
+        read_word[7:0] = discarded_count;
+      end
       default: begin
       end
     endcase
diff -ru a/rtl/carrier_sequencer.sv b/rtl/carrier_sequencer.sv
--- a/rtl/carrier_sequencer.sv	2026-12-24 22:22:34.617527395 +0000
+++ b/rtl/carrier_sequencer.sv	2026-12-24 22:22:34.756391969 +0000
@@ -88,6 +88,7 @@
   // Events
   output logic            swap_refused,
   output logic            set_refused,
+  output logic            slot_discarded,
   output logic            bundle_dropped,
   output logic            bundle_finished,
   output logic            bundle_started
@@ -365,6 +366,10 @@
   end
 
   assign swap_refused    = marker && head_swap && !swap_room;
+  // A repetition's marker that finds no bundle to continue: the grant
+  // table announced more repetitions than the set holds, or the bundle was
+  // dropped or its set refused at the swap. Its slot is discarded.
+  assign slot_discarded  = marker && !head_swap && !repeat_wanted;
   assign set_refused     = swap_room && !shadow_ok;
   assign bundle_finished = set_release && !set_was_dropped[set_release_idx];
 
diff -ru a/rtl/pusch_carrier.sv b/rtl/pusch_carrier.sv
--- a/rtl/pusch_carrier.sv	2026-12-24 22:22:34.618437657 +0000
+++ b/rtl/pusch_carrier.sv	2026-12-24 22:22:34.756745145 +0000
@@ -83,6 +83,7 @@
   logic [15:0]     llr_dropped;
   logic            swap_refused;
   logic            set_refused;
+  logic            slot_discarded;
   logic            bundle_dropped;
   logic            bundle_finished;
   logic            bundle_started;
@@ -115,6 +116,7 @@
     .phase            (est_phase),
     .swap_refused     (swap_refused),
     .set_refused      (set_refused),
+    .slot_discarded   (slot_discarded),
     .bundle_dropped   (bundle_dropped),
     .bundle_finished  (bundle_finished),
     .bundle_started   (bundle_started),
@@ -290,6 +292,7 @@
     .set_release_idx  (set_release_idx),
     .swap_refused     (swap_refused),
     .set_refused      (set_refused),
+    .slot_discarded   (slot_discarded),
     .bundle_dropped   (bundle_dropped),
     .bundle_finished  (bundle_finished),
     .bundle_started   (bundle_started)
