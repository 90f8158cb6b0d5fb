--- a/tb/pusch_tb.sv	2026-12-24 22:29:22.623052614 +0000
+++ b/tb/pusch_tb.sv	2026-12-24 22:29:38.080228950 +0000
@@ -53,7 +53,7 @@
   localparam int RESP_ANY   = 2;
 
   localparam logic [31:0] TOP_ID       = 32'h5055_0001;
-  localparam logic [31:0] PARTITION_ID = 32'h5043_0001;
+  localparam logic [31:0] PARTITION_ID = 32'h5043_0002;
 
   localparam int APB_TIMEOUT_PCLK = 400;
 
@@ -65,6 +65,7 @@
   logic [63:0]  llr_mem [LLR_WORDS];
 
   string  test_name;
+  string  cases_dir;
   bit     trace;
   int     cmd_count;
   longint watchdog_cycles;
@@ -275,12 +276,14 @@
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
