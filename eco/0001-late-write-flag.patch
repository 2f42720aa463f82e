--- a/rtl/hbu.sv
+++ b/rtl/hbu.sv
@@ -60,6 +60,7 @@
   logic [9:0]                   zero_distance_count;
   logic [9:0]                   beyond_cutoff_count;
   logic [7:0]                   step_number;
+  logic                         late_write;
 
   logic                         topo0_enable;
   logic                         topo0_write;
@@ -236,7 +237,8 @@
     .out_of_range_count  (out_of_range_count),
     .zero_distance_count (zero_distance_count),
     .beyond_cutoff_count (beyond_cutoff_count),
-    .step_number         (step_number)
+    .step_number         (step_number),
+    .late_write          (late_write)
   );
 
   // ---------------------------------------------------------------------------
@@ -485,6 +487,7 @@
     .beyond_cutoff_count (beyond_cutoff_count),
     .overrun_count       (overrun_count),
     .step_number         (step_number),
+    .late_write          (late_write),
     .access_read         (access_read),
     .access_write        (access_write),
     .access_capture      (access_capture),
--- a/rtl/hbu_control.sv
+++ b/rtl/hbu_control.sv
@@ -50,7 +50,8 @@
   output logic [9:0]             out_of_range_count,
   output logic [9:0]             zero_distance_count,
   output logic [9:0]             beyond_cutoff_count,
-  output logic [7:0]             step_number
+  output logic [7:0]             step_number,
+  output logic                   late_write
 );
 
   typedef enum logic [1:0] {
@@ -81,6 +82,7 @@
   logic        write_done;
   logic        register_write;
   logic        start_write;
+  logic        memory_write;
 
   logic [9:0]  triplet_count;
   logic [8:0]  bead_count;
@@ -261,6 +263,24 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Late-write flag
+  // ---------------------------------------------------------------------------
+  // A write counts in the cycle that its memory's write enable is high, by
+  // the phase of that cycle.
+  assign memory_write = (pos_request && pos_free)
+                     || (topo0_request && topo0_free)
+                     || (topo1_request && topo1_free)
+                     || table_write;
+
+  always_ff @(posedge control_clk) begin
+    if (reset || begin_step) begin
+      late_write <= 1'b0;
+    end else if ((phase == PHASE_COMPUTE) && memory_write) begin
+      late_write <= 1'b1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Step registers
   // ---------------------------------------------------------------------------
--- a/rtl/hbu_drain.sv
+++ b/rtl/hbu_drain.sv
@@ -24,6 +24,7 @@
   input  logic [9:0]           beyond_cutoff_count,
   input  logic [7:0]           overrun_count,
   input  logic [7:0]           step_number,
+  input  logic                 late_write,
 
   output logic                 access_read,
   output logic                 access_write,
@@ -140,7 +141,7 @@
   end
 
   assign force_flit  = {KIND_FORCE, unit_id, total};
-  assign status_flit = {KIND_STATUS, unit_id, 14'd0, step_number, overrun_count,
+  assign status_flit = {KIND_STATUS, unit_id, 13'd0, late_write, step_number, overrun_count,
                         beyond_cutoff_count, zero_distance_count, out_of_range_count,
                         skipped_count, computed_count, energy_sum};
 
