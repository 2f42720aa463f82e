--- a/design.json
+++ b/design.json
@@ -1,28 +1,28 @@
 {
   "top": "hbu",
   "files": [
-    "rtl/hbu_pkg.sv",
-    "rtl/hbu.sv",
-    "rtl/hbu_accumulator.sv",
-    "rtl/hbu_adder40.sv",
-    "rtl/hbu_clock_gate.sv",
-    "rtl/hbu_control.sv",
-    "rtl/hbu_drain.sv",
-    "rtl/hbu_fifo.sv",
-    "rtl/hbu_force.sv",
-    "rtl/hbu_force_delay.sv",
-    "rtl/hbu_force_register.sv",
-    "rtl/hbu_link_in.sv",
-    "rtl/hbu_link_out.sv",
-    "rtl/hbu_mul_bank.sv",
-    "rtl/hbu_mul_tree.sv",
-    "rtl/hbu_rsqrt.sv",
-    "rtl/hbu_rsqrt_normalize.sv",
-    "rtl/hbu_rsqrt_seed.sv",
-    "rtl/hbu_sequencer.sv",
-    "rtl/hbu_sram_256x128.sv",
-    "rtl/hbu_sram_256x32.sv",
-    "rtl/hbu_sram_256x64.sv"
+    "build/eco1/src/rtl/hbu_pkg.sv",
+    "build/eco1/src/rtl/hbu.sv",
+    "build/eco1/src/rtl/hbu_accumulator.sv",
+    "build/eco1/src/rtl/hbu_adder40.sv",
+    "build/eco1/src/rtl/hbu_clock_gate.sv",
+    "build/eco1/src/rtl/hbu_control.sv",
+    "build/eco1/src/rtl/hbu_drain.sv",
+    "build/eco1/src/rtl/hbu_fifo.sv",
+    "build/eco1/src/rtl/hbu_force.sv",
+    "build/eco1/src/rtl/hbu_force_delay.sv",
+    "build/eco1/src/rtl/hbu_force_register.sv",
+    "build/eco1/src/rtl/hbu_link_in.sv",
+    "build/eco1/src/rtl/hbu_link_out.sv",
+    "build/eco1/src/rtl/hbu_mul_bank.sv",
+    "build/eco1/src/rtl/hbu_mul_tree.sv",
+    "build/eco1/src/rtl/hbu_rsqrt.sv",
+    "build/eco1/src/rtl/hbu_rsqrt_normalize.sv",
+    "build/eco1/src/rtl/hbu_rsqrt_seed.sv",
+    "build/eco1/src/rtl/hbu_sequencer.sv",
+    "build/eco1/src/rtl/hbu_sram_256x128.sv",
+    "build/eco1/src/rtl/hbu_sram_256x32.sv",
+    "build/eco1/src/rtl/hbu_sram_256x64.sv"
   ],
   "inc": [],
   "clocks": [
@@ -40,12 +40,12 @@
   "bench": {
     "top": "hbu_tb",
     "files": [
-      "tb/hbu_sram_access.sv",
-      "tb/hbu_tb.sv"
+      "build/eco1/src/tb/hbu_sram_access.sv",
+      "build/eco1/src/tb/hbu_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -66,7 +66,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/hbu_model.py",
+  "model": "build/eco1/src/model/hbu_model.py",
   "macros": [
     "fakeram7_256x32",
     "fakeram_256x64",
