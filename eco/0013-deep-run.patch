Deep-list derivative (hbu_deep): the deep-list run in the design description

Reason: the derivative's bench has twelve runs, the eleven of release 1.1 and
+test=deep with seed 11. Applied for the level hbu_deep alone, after the
design description of the derivative.

--- a/design.json
+++ b/design.json
@@ -60,7 +60,8 @@
       "+test=arbitration +seed=7",
       "+test=surplus +seed=8",
       "+test=reset_sweep +seed=9",
-      "+test=late_write +seed=10"
+      "+test=late_write +seed=10",
+      "+test=deep +seed=11"
     ],
     "defines": [
       "HBU_SRAM_ACCESS"
