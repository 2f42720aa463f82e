Deep-list derivative (hbu_deep): design description of the eight 256x34 topology banks

The wrapper hbu_sram_256x34 replaces hbu_sram_256x32 in the file list, and
fakeram7_256x34 replaces fakeram7_256x32 among the macros. Applied for the
level hbu_deep alone, after the patches of release 1.4.

--- a/design.json
+++ b/design.json
@@ -21,7 +21,7 @@
     "build/eco1/src/rtl/hbu_rsqrt_seed.sv",
     "build/eco1/src/rtl/hbu_sequencer.sv",
     "build/eco1/src/rtl/hbu_sram_256x128.sv",
-    "build/eco1/src/rtl/hbu_sram_256x32.sv",
+    "build/eco1/src/rtl/hbu_sram_256x34.sv",
     "build/eco1/src/rtl/hbu_sram_256x64.sv"
   ],
   "inc": [],
@@ -69,7 +69,7 @@
   "spec": "doc/specification.rst",
   "model": "build/eco1/src/model/hbu_model.py",
   "macros": [
-    "fakeram7_256x32",
+    "fakeram7_256x34",
     "fakeram_256x64",
     "fakeram_256x128"
   ],
