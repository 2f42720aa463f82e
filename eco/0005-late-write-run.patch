--- a/design.json
+++ b/design.json
@@ -59,7 +59,8 @@
       "+test=edge +seed=6",
       "+test=arbitration +seed=7",
       "+test=surplus +seed=8",
-      "+test=reset_sweep +seed=9"
+      "+test=reset_sweep +seed=9",
+      "+test=late_write +seed=10"
     ],
     "defines": [
       "HBU_SRAM_ACCESS"
