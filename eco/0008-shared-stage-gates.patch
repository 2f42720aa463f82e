Low-power derivative (hbu_compact_lp): banks of the force pipeline that load with one stage share that stage's clock gate

Reason: in sign-off's power run of the fourth attempt, the clock tree above
the gates, which toggles in every cycle, drew 0.72 mW and the 258 gates
0.30 mW, while 140 of the gates of the force pipeline (its delay chains, the
result registers of the multiplier banks and the seed registers of the
reciprocal square root) load with the valid bit of a single stage, and many
stages had several. hbu_force now makes one gate for each stage
(hbu_stage_clocks, enable the stage's valid bit or the internal reset, test
enable scan_en), and those banks take the clock of their stage
(hbu_stage_register); the registers keep their names. Banks whose enable
joins several stages keep their own gates. Applied for the level
hbu_compact_lp alone.

--- a/rtl/hbu_clock_gate.sv
+++ b/rtl/hbu_clock_gate.sv
@@ -40,3 +40,32 @@
   );
 
 endmodule
+
+// =============================================================================
+// hbu_stage_clocks : one gated clock for each stage of the force pipeline
+// =============================================================================
+
+// Every register bank of the pipeline that loads with one stage's valid bit
+// alone is clocked by that stage's gate, so banks with the same stage share
+// it. The gate's enable is the stage's valid bit or the internal reset, as for
+// every other gate. A gate whose clock no bank takes is left out by synthesis.
+module hbu_stage_clocks #(
+  parameter int DEPTH = 1
+) (
+  input  logic           clk,
+  input  logic           reset,
+  input  logic           scan_en,
+  input  logic [DEPTH:0] stage_valid,
+  output logic [DEPTH:0] stage_clk
+);
+
+  for (genvar stage = 0; stage <= DEPTH; stage++) begin : g_stage
+    ICGx1_ASAP7_75t_R u_shared (
+      .CLK  (clk),
+      .ENA  (stage_valid[stage] | reset),
+      .SE   (scan_en),
+      .GCLK (stage_clk[stage])
+    );
+  end
+
+endmodule
--- a/rtl/hbu_force.sv
+++ b/rtl/hbu_force.sv
@@ -87,9 +87,21 @@
   // Triplet timing
   // ---------------------------------------------------------------------------
   logic [DEPTH:0] stage_valid;
+  logic [DEPTH:0] stage_clk;
   logic [DEPTH:1] stage_valid_q;
 
   assign stage_valid = {stage_valid_q, in_valid};
+
+  // Banks that load with one stage's valid bit alone share its gate.
+  hbu_stage_clocks #(
+    .DEPTH (DEPTH)
+  ) u_stage_clocks (
+    .clk         (clk),
+    .reset       (reset),
+    .scan_en     (scan_en),
+    .stage_valid (stage_valid),
+    .stage_clk   (stage_clk)
+  );
   assign busy = |stage_valid_q;
 
   hbu_force_register #(
@@ -150,6 +162,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           ({second_displacement, first_displacement}),
     .b           ({second_displacement, first_displacement}),
     .addend      ('0),
@@ -186,6 +199,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           ({skip, out_of_range, class_index, beads}),
     .q           ({skip_late, out_of_range_late, class_late, beads_late})
   );
@@ -246,6 +260,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .square      (square),
     .inverse     (inverse),
     .pairs       (pairs)
@@ -278,6 +293,7 @@
       .reset       (reset),
       .scan_en     (scan_en),
       .stage_valid (stage_valid),
+      .stage_clk   (stage_clk),
       .d           (pairs[chain]),
       .q           (unit_pairs[chain])
     );
@@ -295,6 +311,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           (first_displacement),
     .q           (first_displacement_late)
   );
@@ -311,6 +328,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           (second_displacement),
     .q           (second_displacement_late)
   );
@@ -345,6 +363,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           (unit_inverse),
     .b           (unit_displacement),
     .addend      (unit_round),
@@ -378,6 +397,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           (unit[2:0]),
     .b           (unit[5:3]),
     .addend      ('0),
@@ -403,6 +423,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           (cosine),
     .b           (cosine),
     .addend      ('0),
@@ -422,6 +443,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           (cosine),
     .q           (cosine_late)
   );
@@ -444,6 +466,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           ({cosine_square, cosine_square}),
     .b           ({cosine_square, cosine_late}),
     .addend      ('0),
@@ -473,6 +496,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           (address_early),
     .q           (table_address)
   );
@@ -489,6 +513,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           (fraction_early),
     .q           (fraction)
   );
@@ -528,6 +553,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           ({fraction, fraction}),
     .b           (interp_slope),
     .addend      (interp_base),
@@ -547,6 +573,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           (interpolated[0]),
     .q           (radial_late)
   );
@@ -576,6 +603,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           (interpolated[0]),
     .b           (power[0]),
     .addend      ('0),
@@ -601,6 +629,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           ({power[1], power[1]}),
     .b           ({radial_late, interpolated[1]}),
     .addend      ('0),
@@ -621,6 +650,7 @@
       .reset       (reset),
       .scan_en     (scan_en),
       .stage_valid (stage_valid),
+      .stage_clk   (stage_clk),
       .d           (inverse[chain]),
       .q           (inverse_late[chain])
     );
@@ -644,6 +674,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           ({angle, angle}),
     .b           (inverse_late),
     .addend      ('0),
@@ -674,6 +705,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           (unit),
     .q           (unit_at_scale)
   );
@@ -695,6 +727,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           ({6{cosine}}),
     .b           (unit_at_scale),
     .addend      ('0),
@@ -716,6 +749,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           (unit_at_scale),
     .q           (unit_at_difference)
   );
@@ -761,6 +795,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           (unit_at_difference[5:3]),
     .q           (unit_at_radial)
   );
@@ -783,6 +818,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           ({3{radial_factor[0]}}),
     .b           (unit_at_radial),
     .addend      ('0),
@@ -803,6 +839,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           (radial_gradient),
     .q           (radial_gradient_late)
   );
@@ -835,6 +872,7 @@
       .reset       (reset),
       .scan_en     (scan_en),
       .stage_valid (stage_valid),
+      .stage_clk   (stage_clk),
       .d           (unit_pairs[chain]),
       .q           (angular_pairs[chain])
     );
@@ -852,6 +890,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           (difference_q[2:0]),
     .q           (first_difference)
   );
@@ -868,6 +907,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           (difference_q[5:3]),
     .q           (second_difference)
   );
@@ -901,6 +941,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           (angular_scale),
     .b           (angular_difference),
     .addend      (angular_round),
@@ -933,6 +974,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           (radial_factor[1]),
     .q           (energy_late)
   );
@@ -949,6 +991,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .d           (tag_early),
     .q           (tag_late)
   );
--- a/rtl/hbu_force_delay.sv
+++ b/rtl/hbu_force_delay.sv
@@ -7,6 +7,7 @@
 // LAST, and LAST - FIRST must be less than INTERVAL. Each register holds for
 // INTERVAL cycles. The first one loads in the last cycle of the value, the
 // next ones INTERVAL apart, and the last one no later than cycle FIRST - 1.
+// Each register takes the shared clock of the stage in which it loads.
 
 module hbu_force_delay #(
   parameter int WIDTH    = 1,
@@ -21,6 +22,7 @@
   input  logic             reset,
   input  logic             scan_en,
   input  logic [DEPTH:0]   stage_valid,
+  input  logic [DEPTH:0]   stage_clk,
   input  logic [WIDTH-1:0] d,
   output logic [WIDTH-1:0] q
 );
@@ -40,15 +42,13 @@
     for (genvar index = 0; index < COUNT; index++) begin : g_stage
       localparam int LOAD = (START + index * INTERVAL < FIRST - 1) ? START + index * INTERVAL : FIRST - 1;
 
-      hbu_force_register #(
+      hbu_stage_register #(
         .WIDTH (WIDTH)
       ) u_stage (
-        .clk     (clk),
-        .reset   (reset),
-        .scan_en (scan_en),
-        .enable  (stage_valid[LOAD]),
-        .d       (stage[index]),
-        .q       (stage[index+1])
+        .stage_clk (stage_clk[LOAD]),
+        .reset     (reset),
+        .d         (stage[index]),
+        .q         (stage[index+1])
       );
     end
 
--- a/rtl/hbu_force_register.sv
+++ b/rtl/hbu_force_register.sv
@@ -33,3 +33,29 @@
   end
 
 endmodule
+
+// =============================================================================
+// hbu_stage_register : register bank on a shared stage clock
+// =============================================================================
+
+// As hbu_force_register, but clocked by the gated clock of its stage
+// (hbu_stage_clocks), which opens in the cycles that the bank loads.
+module hbu_stage_register #(
+  parameter int WIDTH = 1,
+  parameter bit RESET = 1'b0
+) (
+  input  logic             stage_clk,
+  input  logic             reset,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  always_ff @(posedge stage_clk) begin
+    if (RESET && reset) begin
+      q <= '0;
+    end else begin
+      q <= d;
+    end
+  end
+
+endmodule
--- a/rtl/hbu_mul_bank.sv
+++ b/rtl/hbu_mul_bank.sv
@@ -39,6 +39,7 @@
   input  logic                                     reset,
   input  logic                                     scan_en,
   input  logic [DEPTH:0]                           stage_valid,
+  input  logic [DEPTH:0]                           stage_clk,
   input  logic [COUNT-1:0][TERMS-1:0][A_WIDTH-1:0] a,
   input  logic [COUNT-1:0][TERMS-1:0][B_WIDTH-1:0] b,
   input  logic [COUNT-1:0][WIDTH-1:0]              addend,
@@ -243,15 +244,14 @@
     localparam int FIRST = phase * UNITS;
     localparam int SIZE  = (COUNT - FIRST < UNITS) ? COUNT - FIRST : UNITS;
 
-    hbu_force_register #(
+    // write_phase[phase] is the valid bit of this stage alone.
+    hbu_stage_register #(
       .WIDTH (SIZE * OUT_WIDTH)
     ) u_result (
-      .clk     (clk),
-      .reset   (reset),
-      .scan_en (scan_en),
-      .enable  (write_phase[phase]),
-      .d       (unit_result[SIZE-1:0]),
-      .q       (result[FIRST+:SIZE])
+      .stage_clk (stage_clk[START+phase+LATENCY-1]),
+      .reset     (reset),
+      .d         (unit_result[SIZE-1:0]),
+      .q         (result[FIRST+:SIZE])
     );
   end
 
--- a/rtl/hbu_rsqrt.sv
+++ b/rtl/hbu_rsqrt.sv
@@ -16,6 +16,7 @@
   input  logic             reset,
   input  logic             scan_en,
   input  logic [DEPTH:0]   stage_valid,
+  input  logic [DEPTH:0]   stage_clk,
   input  logic [1:0][31:0] square,
   output logic [1:0][16:0] inverse,
   output logic [1:0][3:0]  pairs
@@ -64,15 +65,13 @@
       .pairs      (coarse_pairs)
     );
 
-    hbu_force_register #(
+    hbu_stage_register #(
       .WIDTH (34)
     ) u_coarse_q (
-      .clk     (clk),
-      .reset   (reset),
-      .scan_en (scan_en),
-      .enable  (stage_valid[START+chain]),
-      .d       ({coarse, coarse_pairs}),
-      .q       ({coarse_q, coarse_pairs_q})
+      .stage_clk (stage_clk[START+chain]),
+      .reset     (reset),
+      .d         ({coarse, coarse_pairs}),
+      .q         ({coarse_q, coarse_pairs_q})
     );
 
     hbu_rsqrt_normalize #(
@@ -89,15 +88,13 @@
       .square (rom_square)
     );
 
-    hbu_force_register #(
+    hbu_stage_register #(
       .WIDTH (57)
     ) u_seed (
-      .clk     (clk),
-      .reset   (reset),
-      .scan_en (scan_en),
-      .enable  (stage_valid[T_FINE+chain]),
-      .d       ({normalized[31:14], coarse_pairs_q, fine_pairs, rom_seed, rom_square}),
-      .q       ({mantissa[chain], pairs[chain], seed[chain], seed_square[chain]})
+      .stage_clk (stage_clk[T_FINE+chain]),
+      .reset     (reset),
+      .d         ({normalized[31:14], coarse_pairs_q, fine_pairs, rom_seed, rom_square}),
+      .q         ({mantissa[chain], pairs[chain], seed[chain], seed_square[chain]})
     );
 
     // operands held for later steps
@@ -113,6 +110,7 @@
       .reset       (reset),
       .scan_en     (scan_en),
       .stage_valid (stage_valid),
+      .stage_clk   (stage_clk),
       .d           (seed[chain]),
       .q           (seed_late[chain])
     );
@@ -129,6 +127,7 @@
       .reset       (reset),
       .scan_en     (scan_en),
       .stage_valid (stage_valid),
+      .stage_clk   (stage_clk),
       .d           (mantissa[chain]),
       .q           (mantissa_late[chain])
     );
@@ -145,6 +144,7 @@
       .reset       (reset),
       .scan_en     (scan_en),
       .stage_valid (stage_valid),
+      .stage_clk   (stage_clk),
       .d           (first_inverse[chain]),
       .q           (first_inverse_late[chain])
     );
@@ -173,6 +173,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           (mantissa),
     .b           (seed_square),
     .addend      ('0),
@@ -199,6 +200,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           (first_factor),
     .b           (seed_late),
     .addend      ('0),
@@ -229,6 +231,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           (first_inverse),
     .b           (first_inverse),
     .addend      ('0),
@@ -256,6 +259,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           (mantissa_late),
     .b           (second_square),
     .addend      ('0),
@@ -282,6 +286,7 @@
     .reset       (reset),
     .scan_en     (scan_en),
     .stage_valid (stage_valid),
+    .stage_clk   (stage_clk),
     .a           (second_factor),
     .b           (first_inverse_late),
     .addend      ('0),
