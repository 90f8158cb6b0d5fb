diff --git a/tb/pusch_tb.sv b/tb/pusch_tb.sv
index 2e482dc..6456f58 100644
--- a/tb/pusch_tb.sv
+++ b/tb/pusch_tb.sv
@@ -11,7 +11,7 @@ module pusch_tb;
   // --------------------------------------------------------------------------
   localparam int STREAMS   = 8;
   localparam int CMD_WORDS = 1 << 14;
-  localparam int RE_WORDS  = 1 << 16;
+  localparam int RE_WORDS  = 1 << 19;
   localparam int LLR_WORDS = 1 << 15;
   localparam int GROUPS    = 16;
 
@@ -22,6 +22,7 @@ module pusch_tb;
   localparam int REC_SLOT    = 129;
   localparam int REC_HOLD    = 130;
   localparam int REC_GRANTED = 131;
+  localparam int REC_PART    = 132;
 
   // commands
   localparam logic [7:0] OP_END         = 8'h00;
@@ -306,11 +307,13 @@ module pusch_tb;
   int unsigned issued        [STREAMS];
   int unsigned tokens        [STREAMS];
   logic        stream_done   [STREAMS];
+  logic        stream_parted [STREAMS];
   longint      granted_first [STREAMS];
   longint      granted_last  [STREAMS];
   realtime     granted_first_ns [STREAMS];
   realtime     granted_last_ns  [STREAMS];
   int unsigned granted_count [STREAMS];
+  longint      held_cycle    [STREAMS];
 
   task automatic release_later(input int stream, input int delay);
     repeat (delay)
@@ -339,9 +342,11 @@ module pusch_tb;
       issued[k]           = 0;
       tokens[k]           = 0;
       stream_done[k]      = 1'b0;
+      stream_parted[k]    = 1'b0;
       granted_first[k]    = -1;
       granted_last[k]     = -1;
       granted_count[k]    = 0;
+      held_cycle[k]       = -1;
 
       wait (cases_loaded);
       @(posedge clk);
@@ -349,6 +354,8 @@ module pusch_tb;
       for (int unsigned i = 0; i < stream_count[k]; i++) begin
         record = re_mem[stream_first[k] + i];
         gap    = int'(record[143:136]);
+        if (record[REC_PART])
+          stream_parted[k] = 1'b1;
 
         // spacing counts from the previous beat, a hold waits after that
         for (int g = 1; g < gap; g++) begin
@@ -361,6 +368,7 @@ module pusch_tb;
             @(posedge clk);
           end
           tokens[k]--;
+          held_cycle[k] = cycle;
         end
 
         re_valid[k] <= 1'b1;
@@ -377,6 +385,7 @@ module pusch_tb;
           granted_count[k]++;
         end
         issued[k] = i + 1;
+        stream_parted[k] = 1'b0;
         @(posedge clk);
       end
 
@@ -422,6 +431,10 @@ module pusch_tb;
   logic [63:0] diff_got [STREAMS];
   logic [63:0] diff_exp [STREAMS];
 
+  // per carrier, packet number to its first mask word
+  int  exp_mask   [STREAMS][int];
+  int  unchecked_diff [STREAMS];
+
   int  early_seen [GROUPS];
   int  late_seen  [GROUPS];
 
@@ -445,6 +458,7 @@ module pusch_tb;
       match_primary[k] = 1'b1;
       match_alt[k]     = 1'b1;
       first_diff[k]    = -1;
+      unchecked_diff[k] = 0;
     end
     for (int g = 0; g < GROUPS; g++) begin
       early_seen[g] = 0;
@@ -464,6 +478,13 @@ module pusch_tb;
     int group;
 
     group = exp_group[k][0];
+    if (exp_mask[k].exists(packets_rx[k]))
+      $display("note at %s: carrier %0d packet %0d differs from the model at %0d unchecked positions", now_ns(),
+               k, packets_rx[k], unchecked_diff[k]);
+    unchecked_diff[k] = 0;
+    if (group != 0 && (match_primary[k] || match_alt[k]))
+      $display("note at %s: carrier %0d packet %0d of group %0d takes the %0s value", now_ns(), k,
+               packets_rx[k], group, match_primary[k] ? "late" : "early");
     if (match_primary[k]) begin
       if (group != 0)
         late_seen[group]++;
@@ -498,6 +519,13 @@ module pusch_tb;
     beats = exp_beats[k][0];
     pos   = beats_rx[k];
     want  = llr_mem[exp_first[k][0] + pos];
+    if (exp_mask[k].exists(packets_rx[k])) begin
+      for (int m = 0; m < 8; m++)
+        if (data[8*m +: 8] !== want[8*m +: 8] && llr_mem[exp_mask[k][packets_rx[k]] + pos][8*m +: 8] == 8'h00)
+          unchecked_diff[k]++;
+      want = (want & llr_mem[exp_mask[k][packets_rx[k]] + pos])
+           | (data & ~llr_mem[exp_mask[k][packets_rx[k]] + pos]);
+    end
     if (exp_group[k][0] != 0) begin
       want_alt = llr_mem[exp_alt[k][0] + pos];
       if (data !== want_alt)
@@ -1008,6 +1036,53 @@ module pusch_tb;
     time_release(mask, bound);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Shadow writes ahead of a swap RE
+  // --------------------------------------------------------------------------
+  localparam logic [7:0] OP_WRITE_AHEAD = 8'h22;
+  localparam logic [7:0] OP_EXPECT_MASK = 8'h23;
+
+  // Starts an APB write on a pclk edge and lets the held record of a stream
+  // go so that the top samples it lead clk edges later. The token is given
+  // on a falling edge, so that the stream sees it on the next rising edge
+  // whatever the order of the processes there. Where a pclk edge meets a clk
+  // edge, the count can come out one higher, so the note gives the count
+  // that was met.
+  task automatic write_ahead(input int stream, input logic [15:0] addr, input logic [31:0] data,
+                             input int lead);
+    logic [31:0] rdata;
+    bit          error;
+    bit          aborted;
+    int          cycles;
+    longint      setup;
+
+    if (lead < 2) begin
+      fail($sformatf("write ahead by %0d cycles, at least 2 needed", lead));
+      return;
+    end
+    if (issued[stream] >= stream_count[stream] || !re_mem[stream_first[stream] + issued[stream]][REC_HOLD]) begin
+      fail($sformatf("stream %0d does not wait at a held record", stream));
+      return;
+    end
+    @(posedge pclk);
+    setup = cycle;
+    fork
+      begin
+        repeat (lead - 2)
+          @(posedge clk);
+        @(negedge clk);
+        tokens[stream]++;
+      end
+    join_none
+    apb_transfer(1'b1, addr, data, 1'b1, rdata, error, aborted, cycles);
+    if (error || aborted)
+      fail($sformatf("write of %04h ahead of the swap failed", addr));
+    while (held_cycle[stream] < setup)
+      @(posedge clk);
+    $display("note at %s: write of %04h = %08h set up %0d clk cycles before stream %0d's held RE at the pins",
+             now_ns(), addr, data, held_cycle[stream] + 2 - setup, stream);
+  endtask
+
   // --------------------------------------------------------------------------
   // Command interpreter
   // --------------------------------------------------------------------------
@@ -1019,9 +1094,10 @@ module pusch_tb;
       @(posedge clk);
   endtask
 
+  // a stream held at the first record of a later part has sent the records before it
   function automatic bit all_done();
     for (int k = 0; k < STREAMS; k++)
-      if (!stream_done[k] || exp_first[k].size() != 0)
+      if (!(stream_done[k] || stream_parted[k]) || exp_first[k].size() != 0)
         return 1'b0;
     return 1'b1;
   endfunction
@@ -1226,6 +1302,13 @@ module pusch_tb;
         OP_DROP_CHECK:
           drop_check(int'(a[3:0]), int'(a[6:4]), a[23:8], int'(b));
 
+        OP_WRITE_AHEAD:
+          write_ahead(int'(a[2:0]), a[23:8], b, int'(c));
+
+        // LLRs outside the mask are left unchecked in the last expected packet
+        OP_EXPECT_MASK:
+          exp_mask[a[2:0]][packets_rx[a[2:0]] + exp_first[a[2:0]].size() - 1] = int'(b);
+
         default: begin
           fail($sformatf("unknown command %02h at %0d", op, pc));
           finish_run();
