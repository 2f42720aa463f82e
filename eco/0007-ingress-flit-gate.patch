Low-power derivative (hbu_compact_lp): the west flit register loads with a valid flit alone

Reason: in sign-off's power run of hbu_compact at TT on the workload, the
always-open gate of the ingress control bank clocks 148 flops and 9 tree
buffers in every cycle (0.31 mW), 128 of them the west flit register, while
west_valid is high in 42% of the cycles. The flit register now has a gate of
its own, enabled by west_valid or the internal reset; it feeds only the decode
and the queues, which use it with the valid register alone. Applied for the
level hbu_compact_lp alone.

--- a/rtl/hbu_link_in.sv
+++ b/rtl/hbu_link_in.sv
@@ -26,6 +26,7 @@
 );
 
   logic                 control_clk;
+  logic                 flit_clk;
   logic                 west_valid_q;
   logic [FLIT_BITS-1:0] west_flit_q;
   logic                 is_local;
@@ -47,11 +48,21 @@
     .gated_clk   (control_clk)
   );
 
+  // The flit register loads only with a valid flit, whose decode and queues
+  // it alone feeds. The gate's enable comes from the west_valid pin, which
+  // has the input budget of the link, within the gate's setup.
+  hbu_clock_gate u_gate_flit (
+    .clk         (clk),
+    .enable      (west_valid | reset),
+    .test_enable (scan_en),
+    .gated_clk   (flit_clk)
+  );
+
   // ---------------------------------------------------------------------------
   // West port register
   // ---------------------------------------------------------------------------
-  // The flit register loads in every cycle, so no input pin drives a clock
-  // gate enable.
+  // The valid register loads in every cycle, the flit register with a valid
+  // flit alone.
   always_ff @(posedge control_clk) begin
     if (reset) begin
       west_valid_q <= 1'b0;
@@ -60,7 +71,7 @@
     end
   end
 
-  always_ff @(posedge control_clk) begin
+  always_ff @(posedge flit_clk) begin
     west_flit_q <= west_flit;
   end
 
