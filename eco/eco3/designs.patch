diff --git a/designs/pusch_carrier.json b/designs/pusch_carrier.json
index 275eeb7..6cd3b05 100644
--- a/designs/pusch_carrier.json
+++ b/designs/pusch_carrier.json
@@ -78,7 +78,12 @@
       "+test=resets +verilator+rand+reset+2 +seed=7",
       "+test=apb_reset",
       "+test=refused",
-      "+test=store_limit"
+      "+test=store_limit",
+      "+test=last_hop",
+      "+test=no_data",
+      "+test=row_starts",
+      "+test=slot_wrap",
+      "+test=shadow_halves"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/designs/pusch_top.json b/designs/pusch_top.json
index 28e9ca1..94db299 100644
--- a/designs/pusch_top.json
+++ b/designs/pusch_top.json
@@ -89,7 +89,12 @@
       "+test=resets +verilator+rand+reset+2 +seed=7",
       "+test=apb_reset",
       "+test=refused",
-      "+test=store_limit"
+      "+test=store_limit",
+      "+test=last_hop",
+      "+test=no_data",
+      "+test=row_starts",
+      "+test=slot_wrap",
+      "+test=shadow_halves"
     ]
   },
   "spec": "doc/plan.rst",
