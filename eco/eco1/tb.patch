--- a/tb/pusch_tb.sv	2026-12-24 23:31:16.793739285 +0000
+++ b/tb/pusch_tb.sv	2026-12-24 23:31:20.335525171 +0000
@@ -46,6 +46,7 @@
   localparam logic [7:0] OP_WAIT_DONE   = 8'h13;
   localparam logic [7:0] OP_ORDER       = 8'h14;
   localparam logic [7:0] OP_DROP_CHECK  = 8'h15;
+  localparam logic [7:0] OP_COUNT       = 8'h16;
 
   // APB response policy
   localparam int RESP_OKAY  = 0;
@@ -53,7 +54,7 @@
   localparam int RESP_ANY   = 2;
 
   localparam logic [31:0] TOP_ID       = 32'h5055_0001;
-  localparam logic [31:0] PARTITION_ID = 32'h5043_0001;
+  localparam logic [31:0] PARTITION_ID = 32'h5043_0002;
 
   localparam int APB_TIMEOUT_PCLK = 400;
 
@@ -65,6 +66,7 @@
   logic [63:0]  llr_mem [LLR_WORDS];
 
   string  test_name;
+  string  cases_dir;
   bit     trace;
   int     cmd_count;
   longint watchdog_cycles;
@@ -275,12 +277,14 @@
     end
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("cases=%s", cases_dir))
+      cases_dir = "tests/cases";
     trace = $test$plusargs("trace");
     void'($urandom(seed));
 
-    load_file({"tests/cases/", test_name, "_cmd.hex"}, 0);
-    load_file({"tests/cases/", test_name, "_re.hex"}, 1);
-    load_file({"tests/cases/", test_name, "_llr.hex"}, 2);
+    load_file({cases_dir, "/", test_name, "_cmd.hex"}, 0);
+    load_file({cases_dir, "/", test_name, "_re.hex"}, 1);
+    load_file({cases_dir, "/", test_name, "_llr.hex"}, 2);
 
     if (cmd_mem[0][95:64] !== CMD_MAGIC) begin
       fail($sformatf("command file of %s has no header", test_name));
@@ -1081,6 +1085,14 @@
         OP_READ:
           apb_check(a[15:0], b, c, int'(a[17:16]));
 
+        // Discarded-slot count as a figure of the run
+        OP_COUNT: begin
+          apb_read(a[15:0], RESP_OKAY, data, error);
+          if (((data ^ b) & c) != 0)
+            fail($sformatf("APB read of %04h gave %08h, expected %08h under mask %08h", a[15:0], data, b, c));
+          $display("FIGURE discarded_slots %0d", data & c);
+        end
+
         OP_POLL: begin
           int tries;
 
