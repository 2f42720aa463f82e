Low-power derivative (hbu_compact_lp): a clock gate in front of each memory macro

Reason: in sign-off's power run of hbu_compact at TT on the workload, each of
the nine macros draws about 2.99 mW from its Liberty view, 2.86 mW of it on its
clock pin, which was clocked in every cycle, while its chip enable is high in
58% (accumulator banks), 27% (position copies and table), 20% and 17%
(topology banks) of the cycles. Each wrapper now clocks its macro through a
gate whose enable is the chip enable or the internal reset and whose test
enable is scan_en. The gate is ICGx8DC, which drives the macro clock pin
(about 28 fF with its wire) within the clock slew limit, where an ICGx1 would
not. Applied for the level hbu_compact_lp alone, after the patches of ECO 1.

--- a/rtl/hbu.sv
+++ b/rtl/hbu.sv
@@ -246,6 +246,8 @@
   // ---------------------------------------------------------------------------
   hbu_sram_256x32 u_topo0 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (topo0_enable),
     .write      (topo0_write),
     .address    (topo0_address),
@@ -255,6 +257,8 @@
 
   hbu_sram_256x32 u_topo1 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (topo1_enable),
     .write      (topo1_write),
     .address    (topo1_address),
@@ -264,6 +268,8 @@
 
   hbu_sram_256x64 u_pos0 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (pos_enable),
     .write      (pos_write),
     .address    (pos0_address),
@@ -273,6 +279,8 @@
 
   hbu_sram_256x64 u_pos1 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (pos_enable),
     .write      (pos_write),
     .address    (pos1_address),
@@ -282,6 +290,8 @@
 
   hbu_sram_256x64 u_pos2 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (pos_enable),
     .write      (pos_write),
     .address    (pos2_address),
@@ -339,6 +349,8 @@
   // ---------------------------------------------------------------------------
   hbu_sram_256x64 u_table (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (table_enable),
     .write      (table_write),
     .address    (table_address),
@@ -441,6 +453,8 @@
 
   hbu_sram_256x128 u_acc0 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (acc0_enable),
     .write      (acc0_write),
     .address    (acc0_address),
@@ -450,6 +464,8 @@
 
   hbu_sram_256x128 u_acc1 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (acc1_enable),
     .write      (acc1_write),
     .address    (acc1_address),
@@ -459,6 +475,8 @@
 
   hbu_sram_256x128 u_acc2 (
     .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
     .enable     (acc2_enable),
     .write      (acc2_write),
     .address    (acc2_address),
--- a/rtl/hbu_clock_gate.sv
+++ b/rtl/hbu_clock_gate.sv
@@ -17,3 +17,26 @@
   );
 
 endmodule
+
+// =============================================================================
+// hbu_macro_clock_gate : clock gate in front of one memory macro
+// =============================================================================
+
+// A macro clock pin is about 28 fF with its wire, beyond what an ICGx1 drives
+// within the clock slew limit, so the gate in front of a macro is the largest
+// gate cell of the kit, which drives the pin alone.
+module hbu_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  ICGx8DC_ASAP7_75t_R u_cell (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
--- a/rtl/hbu_sram_256x128.sv
+++ b/rtl/hbu_sram_256x128.sv
@@ -2,17 +2,32 @@
 // hbu_sram_256x128.sv : single-port 256 by 128 memory
 // =============================================================================
 
+// The macro is clocked only in the cycles of an access. Its gate is open
+// while the chip enable is high, and through the reset, so that every macro
+// sees clock edges with its chip enable low before the first access. In
+// shift, the test enable opens it as it does every other gate.
 module hbu_sram_256x128 (
   input  logic          clk,
+  input  logic          reset,
+  input  logic          scan_en,
   input  logic          enable,
   input  logic          write,
   input  logic [7:0]    address,
-  input  logic [127:0]   write_data,
-  output logic [127:0]   read_data
+  input  logic [127:0]  write_data,
+  output logic [127:0]  read_data
 );
 
+  logic macro_clk;
+
+  hbu_macro_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable | reset),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/hbu_sram_256x32.sv
+++ b/rtl/hbu_sram_256x32.sv
@@ -2,8 +2,14 @@
 // hbu_sram_256x32.sv : single-port 256 by 32 memory
 // =============================================================================
 
+// The macro is clocked only in the cycles of an access. Its gate is open
+// while the chip enable is high, and through the reset, so that every macro
+// sees clock edges with its chip enable low before the first access. In
+// shift, the test enable opens it as it does every other gate.
 module hbu_sram_256x32 (
   input  logic          clk,
+  input  logic          reset,
+  input  logic          scan_en,
   input  logic          enable,
   input  logic          write,
   input  logic [7:0]    address,
@@ -11,8 +17,17 @@
   output logic [31:0]   read_data
 );
 
+  logic macro_clk;
+
+  hbu_macro_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable | reset),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/hbu_sram_256x64.sv
+++ b/rtl/hbu_sram_256x64.sv
@@ -2,8 +2,14 @@
 // hbu_sram_256x64.sv : single-port 256 by 64 memory
 // =============================================================================
 
+// The macro is clocked only in the cycles of an access. Its gate is open
+// while the chip enable is high, and through the reset, so that every macro
+// sees clock edges with its chip enable low before the first access. In
+// shift, the test enable opens it as it does every other gate.
 module hbu_sram_256x64 (
   input  logic          clk,
+  input  logic          reset,
+  input  logic          scan_en,
   input  logic          enable,
   input  logic          write,
   input  logic [7:0]    address,
@@ -11,8 +17,17 @@
   output logic [63:0]   read_data
 );
 
+  logic macro_clk;
+
+  hbu_macro_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable | reset),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
