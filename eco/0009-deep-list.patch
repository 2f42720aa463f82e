Deep-list derivative (hbu_deep): eight 256x34 topology banks with parity

Reason: denser hydrogen-bond networks need up to eight triplets per bead, and
the list stays resident for many steps, so a flipped bit in it must be caught.
The two 256x32 banks become eight 256x34 banks (u_topo0 to u_topo7), each in
the wrapper hbu_sram_256x34 with the macro clock gate of release 1.4. Triplet
t is held in bank t / 256 at word t mod 256, and bits 32 and 33 of each word
are the parity of its even and odd bits, written by the unit. The sequencer
reads only the bank of the triplet, registers the whole word and checks its
parity beside the position read. A word that fails is treated as a skipped
triplet and sets the step's parity flag (status bit 117). LIST_DEEP (0x0406)
turns on the range 0x1000 to 0x17FF, PARITY_INJECT (0x0405) and a count of up
to 2,048 triplets. While it is clear, every flit is decoded as in release
1.1. The triplet counter and the outcome counts grow to 12 bits, and the
counts' bits [11:10] go to status bits [116:107]. Applied for the level
hbu_deep alone, after the patches of release 1.4.

--- a/rtl/hbu.sv
+++ b/rtl/hbu.sv
@@ -34,13 +34,13 @@
   logic [FLIT_BITS-1:0]         own_flit;
   logic                         own_pop;
 
-  logic                         topo0_request;
-  logic                         topo1_request;
+  logic                         topo_request;
+  logic [2:0]                   write_bank;
   logic                         pos_request;
   logic [7:0]                   write_address;
   logic [63:0]                  write_data;
-  logic                         topo0_free;
-  logic                         topo1_free;
+  logic [1:0]                   write_parity;
+  logic                         topo_free;
   logic                         pos_free;
 
   logic                         clearing;
@@ -49,29 +49,25 @@
   logic                         compute_busy;
   logic                         drain_start;
   logic                         drain_done;
-  logic [9:0]                   step_triplet_count;
+  logic [11:0]                  step_triplet_count;
   logic [8:0]                   step_bead_count;
   logic [31:0]                  step_smin;
   logic [4:0]                   step_shift;
   logic [ACC_BITS-1:0]          energy_sum;
-  logic [9:0]                   computed_count;
-  logic [9:0]                   skipped_count;
-  logic [9:0]                   out_of_range_count;
-  logic [9:0]                   zero_distance_count;
-  logic [9:0]                   beyond_cutoff_count;
+  logic [11:0]                  computed_count;
+  logic [11:0]                  skipped_count;
+  logic [11:0]                  out_of_range_count;
+  logic [11:0]                  zero_distance_count;
+  logic [11:0]                  beyond_cutoff_count;
   logic [7:0]                   step_number;
   logic                         late_write;
+  logic                         parity_flag;
 
-  logic                         topo0_enable;
-  logic                         topo0_write;
-  logic [7:0]                   topo0_address;
-  logic [31:0]                  topo0_write_data;
-  logic [31:0]                  topo0_read_data;
-  logic                         topo1_enable;
-  logic                         topo1_write;
-  logic [7:0]                   topo1_address;
-  logic [31:0]                  topo1_write_data;
-  logic [31:0]                  topo1_read_data;
+  logic [7:0]                   topo_enable;
+  logic [7:0]                   topo_write;
+  logic [7:0][7:0]              topo_address;
+  logic [33:0]                  topo_write_data;
+  logic [7:0][33:0]             topo_read_data;
   logic                         pos_enable;
   logic                         pos_write;
   logic [7:0]                   pos0_address;
@@ -204,13 +200,13 @@
     .local_valid         (local_valid),
     .local_entry         (local_entry),
     .local_pop           (local_pop),
-    .topo0_request       (topo0_request),
-    .topo1_request       (topo1_request),
+    .topo_request        (topo_request),
+    .write_bank          (write_bank),
     .pos_request         (pos_request),
     .write_address       (write_address),
     .write_data          (write_data),
-    .topo0_free          (topo0_free),
-    .topo1_free          (topo1_free),
+    .write_parity        (write_parity),
+    .topo_free           (topo_free),
     .pos_free            (pos_free),
     .table_read          (table_read),
     .table_read_address  (table_read_address),
@@ -244,26 +240,92 @@
   // ---------------------------------------------------------------------------
   // Topology and position banks
   // ---------------------------------------------------------------------------
-  hbu_sram_256x32 u_topo0 (
+  hbu_sram_256x34 u_topo0 (
     .clk        (clk),
     .reset      (reset),
     .scan_en    (scan_en),
-    .enable     (topo0_enable),
-    .write      (topo0_write),
-    .address    (topo0_address),
-    .write_data (topo0_write_data),
-    .read_data  (topo0_read_data)
+    .enable     (topo_enable[0]),
+    .write      (topo_write[0]),
+    .address    (topo_address[0]),
+    .write_data (topo_write_data),
+    .read_data  (topo_read_data[0])
   );
 
-  hbu_sram_256x32 u_topo1 (
+  hbu_sram_256x34 u_topo1 (
     .clk        (clk),
     .reset      (reset),
     .scan_en    (scan_en),
-    .enable     (topo1_enable),
-    .write      (topo1_write),
-    .address    (topo1_address),
-    .write_data (topo1_write_data),
-    .read_data  (topo1_read_data)
+    .enable     (topo_enable[1]),
+    .write      (topo_write[1]),
+    .address    (topo_address[1]),
+    .write_data (topo_write_data),
+    .read_data  (topo_read_data[1])
+  );
+
+  hbu_sram_256x34 u_topo2 (
+    .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
+    .enable     (topo_enable[2]),
+    .write      (topo_write[2]),
+    .address    (topo_address[2]),
+    .write_data (topo_write_data),
+    .read_data  (topo_read_data[2])
+  );
+
+  hbu_sram_256x34 u_topo3 (
+    .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
+    .enable     (topo_enable[3]),
+    .write      (topo_write[3]),
+    .address    (topo_address[3]),
+    .write_data (topo_write_data),
+    .read_data  (topo_read_data[3])
+  );
+
+  hbu_sram_256x34 u_topo4 (
+    .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
+    .enable     (topo_enable[4]),
+    .write      (topo_write[4]),
+    .address    (topo_address[4]),
+    .write_data (topo_write_data),
+    .read_data  (topo_read_data[4])
+  );
+
+  hbu_sram_256x34 u_topo5 (
+    .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
+    .enable     (topo_enable[5]),
+    .write      (topo_write[5]),
+    .address    (topo_address[5]),
+    .write_data (topo_write_data),
+    .read_data  (topo_read_data[5])
+  );
+
+  hbu_sram_256x34 u_topo6 (
+    .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
+    .enable     (topo_enable[6]),
+    .write      (topo_write[6]),
+    .address    (topo_address[6]),
+    .write_data (topo_write_data),
+    .read_data  (topo_read_data[6])
+  );
+
+  hbu_sram_256x34 u_topo7 (
+    .clk        (clk),
+    .reset      (reset),
+    .scan_en    (scan_en),
+    .enable     (topo_enable[7]),
+    .write      (topo_write[7]),
+    .address    (topo_address[7]),
+    .write_data (topo_write_data),
+    .read_data  (topo_read_data[7])
   );
 
   hbu_sram_256x64 u_pos0 (
@@ -306,24 +368,20 @@
     .start              (compute_start),
     .triplet_count      (step_triplet_count),
     .busy               (sequencer_busy),
-    .topo0_request      (topo0_request),
-    .topo1_request      (topo1_request),
+    .parity_flag        (parity_flag),
+    .topo_request       (topo_request),
+    .write_bank         (write_bank),
     .pos_request        (pos_request),
     .write_address      (write_address),
     .write_data         (write_data),
-    .topo0_free         (topo0_free),
-    .topo1_free         (topo1_free),
+    .write_parity       (write_parity),
+    .topo_free          (topo_free),
     .pos_free           (pos_free),
-    .topo0_enable       (topo0_enable),
-    .topo0_write        (topo0_write),
-    .topo0_address      (topo0_address),
-    .topo0_write_data   (topo0_write_data),
-    .topo0_read_data    (topo0_read_data),
-    .topo1_enable       (topo1_enable),
-    .topo1_write        (topo1_write),
-    .topo1_address      (topo1_address),
-    .topo1_write_data   (topo1_write_data),
-    .topo1_read_data    (topo1_read_data),
+    .topo_enable        (topo_enable),
+    .topo_write         (topo_write),
+    .topo_address       (topo_address),
+    .topo_write_data    (topo_write_data),
+    .topo_read_data     (topo_read_data),
     .pos_enable         (pos_enable),
     .pos_write          (pos_write),
     .pos0_address       (pos0_address),
@@ -506,6 +564,7 @@
     .overrun_count       (overrun_count),
     .step_number         (step_number),
     .late_write          (late_write),
+    .parity_flag         (parity_flag),
     .access_read         (access_read),
     .access_write        (access_write),
     .access_capture      (access_capture),
--- a/rtl/hbu_control.sv
+++ b/rtl/hbu_control.sv
@@ -13,13 +13,13 @@
   input  logic [80:0]            local_entry,
   output logic                   local_pop,
 
-  output logic                   topo0_request,
-  output logic                   topo1_request,
+  output logic                   topo_request,
+  output logic [2:0]             write_bank,
   output logic                   pos_request,
   output logic [7:0]             write_address,
   output logic [63:0]            write_data,
-  input  logic                   topo0_free,
-  input  logic                   topo1_free,
+  output logic [1:0]             write_parity,
+  input  logic                   topo_free,
   input  logic                   pos_free,
 
   input  logic                   table_read,
@@ -36,7 +36,7 @@
   output logic                   drain_start,
   input  logic                   drain_done,
 
-  output logic [9:0]             step_triplet_count,
+  output logic [11:0]            step_triplet_count,
   output logic [8:0]             step_bead_count,
   output logic [31:0]            step_smin,
   output logic [4:0]             step_shift,
@@ -45,11 +45,11 @@
   input  logic [2:0]             result_outcome,
   input  logic signed [ENERGY_BITS-1:0] result_energy,
   output logic [ACC_BITS-1:0]    energy_sum,
-  output logic [9:0]             computed_count,
-  output logic [9:0]             skipped_count,
-  output logic [9:0]             out_of_range_count,
-  output logic [9:0]             zero_distance_count,
-  output logic [9:0]             beyond_cutoff_count,
+  output logic [11:0]            computed_count,
+  output logic [11:0]            skipped_count,
+  output logic [11:0]            out_of_range_count,
+  output logic [11:0]            zero_distance_count,
+  output logic [11:0]            beyond_cutoff_count,
   output logic [7:0]             step_number,
   output logic                   late_write
 );
@@ -62,10 +62,9 @@
   } phase_t;
 
   localparam int TARGET_POS      = 0;
-  localparam int TARGET_TOPO0    = 1;
-  localparam int TARGET_TOPO1    = 2;
-  localparam int TARGET_TABLE    = 3;
-  localparam int TARGET_REGISTER = 4;
+  localparam int TARGET_TOPO     = 1;
+  localparam int TARGET_TABLE    = 2;
+  localparam int TARGET_REGISTER = 3;
 
   logic        control_clk;
   logic        write_clk;
@@ -76,18 +75,25 @@
   logic        entry_position;
   logic [15:0] entry_address;
   logic [63:0] entry_data;
-  logic [4:0]  entry_target;
+  logic [3:0]  entry_target;
+  logic        entry_register;
   logic        write_valid;
-  logic [4:0]  write_target;
+  logic [3:0]  write_target;
   logic        write_done;
   logic        register_write;
   logic        start_write;
+  logic        deep_write;
+  logic        decode_deep;
+  logic        inject_write;
+  logic        topo_store;
   logic        memory_write;
 
-  logic [9:0]  triplet_count;
+  logic [11:0] triplet_count;
   logic [8:0]  bead_count;
   logic [31:0] smin;
   logic [4:0]  shift;
+  logic        list_deep;
+  logic [1:0]  parity_inject;
 
   phase_t      phase;
   logic        start_pending;
@@ -139,17 +145,28 @@
   assign entry_address  = local_entry[79:64];
   assign entry_data     = local_entry[63:0];
 
+  // A write to LIST_DEEP in the write register is taken at once, so that
+  // the flit popped in the same cycle is decoded by its new value.
+  assign deep_write  = register_write && (write_address[2:0] == ADDRESS_LIST_DEEP[2:0]);
+  assign decode_deep = deep_write ? write_data[0] : list_deep;
+
+  assign entry_register = (entry_address[7:0] <= ADDRESS_TABLE_SHIFT[7:0])
+                       || (entry_address[7:0] == ADDRESS_LIST_DEEP[7:0])
+                       || (entry_address[7:0] == ADDRESS_PARITY_INJECT[7:0] && decode_deep);
+
+  // Both topology ranges give the bank in address bits [10:8].
   always_comb begin
     entry_target = '0;
     if (entry_position) begin
       entry_target[TARGET_POS] = 1'b1;
     end else begin
-      case (entry_address[15:8])
-        8'h00:   entry_target[TARGET_TOPO0] = 1'b1;
-        8'h01:   entry_target[TARGET_TOPO1] = 1'b1;
-        8'h02:   entry_target[TARGET_TABLE] = 1'b1;
-        8'h04:   entry_target[TARGET_REGISTER] = (entry_address[7:0] <= ADDRESS_TABLE_SHIFT[7:0]);
-        default: entry_target = '0;
+      casez (entry_address[15:8])
+        8'h00:        entry_target[TARGET_TOPO] = 1'b1;
+        8'h01:        entry_target[TARGET_TOPO] = 1'b1;
+        8'b0001_0???: entry_target[TARGET_TOPO] = decode_deep;
+        8'h02:        entry_target[TARGET_TABLE] = 1'b1;
+        8'h04:        entry_target[TARGET_REGISTER] = entry_register;
+        default:      entry_target = '0;
       endcase
     end
   end
@@ -164,8 +181,7 @@
                    && (write_target == '0
                     || write_target[TARGET_REGISTER]
                     || (write_target[TARGET_POS] && pos_free)
-                    || (write_target[TARGET_TOPO0] && topo0_free)
-                    || (write_target[TARGET_TOPO1] && topo1_free)
+                    || (write_target[TARGET_TOPO] && topo_free)
                     || (write_target[TARGET_TABLE] && !table_read));
   assign local_pop  = local_valid && (!write_valid || write_done);
 
@@ -181,13 +197,32 @@
 
   always_ff @(posedge write_clk) begin
     write_target  <= entry_target;
+    write_bank    <= entry_address[10:8];
     write_address <= entry_position ? entry_address[15:8] : entry_address[7:0];
     write_data    <= {entry_data[63] && !entry_position, entry_data[62:0]};
   end
 
-  assign pos_request   = write_valid && write_target[TARGET_POS];
-  assign topo0_request = write_valid && write_target[TARGET_TOPO0];
-  assign topo1_request = write_valid && write_target[TARGET_TOPO1];
+  assign pos_request  = write_valid && write_target[TARGET_POS];
+  assign topo_request = write_valid && write_target[TARGET_TOPO];
+
+  // ---------------------------------------------------------------------------
+  // Topology parity
+  // ---------------------------------------------------------------------------
+  // PARITY_INJECT flips the parity of the next topology word stored, and
+  // clears in the cycle that the bank's write enable is high.
+  assign topo_store   = topo_request && topo_free;
+  assign inject_write = register_write && (write_address[2:0] == ADDRESS_PARITY_INJECT[2:0]);
+  assign write_parity = word_parity(write_data[31:0]) ^ parity_inject;
+
+  always_ff @(posedge control_clk) begin
+    if (reset) begin
+      parity_inject <= '0;
+    end else if (inject_write) begin
+      parity_inject <= write_data[1:0];
+    end else if (topo_store) begin
+      parity_inject <= '0;
+    end
+  end
 
   // ---------------------------------------------------------------------------
   // Table port
@@ -210,12 +245,14 @@
       bead_count    <= '0;
       smin          <= '0;
       shift         <= '0;
+      list_deep     <= 1'b0;
     end else begin
       case (write_address[2:0])
-        ADDRESS_TRIPLET_COUNT[2:0]: triplet_count <= write_data[9:0];
+        ADDRESS_TRIPLET_COUNT[2:0]: triplet_count <= write_data[11:0];
         ADDRESS_BEAD_COUNT[2:0]:    bead_count    <= write_data[8:0];
         ADDRESS_TABLE_SMIN[2:0]:    smin          <= write_data[31:0];
         ADDRESS_TABLE_SHIFT[2:0]:   shift         <= write_data[4:0];
+        ADDRESS_LIST_DEEP[2:0]:     list_deep     <= write_data[0];
         default: ;
       endcase
     end
@@ -269,8 +306,7 @@
   // A write counts in the cycle that its memory's write enable is high, by
   // the phase of that cycle.
   assign memory_write = (pos_request && pos_free)
-                     || (topo0_request && topo0_free)
-                     || (topo1_request && topo1_free)
+                     || topo_store
                      || table_write;
 
   always_ff @(posedge control_clk) begin
@@ -291,7 +327,11 @@
       step_smin          <= '0;
       step_shift         <= '0;
     end else begin
-      step_triplet_count <= (triplet_count > 10'(TRIPLETS)) ? 10'(TRIPLETS) : triplet_count;
+      if (list_deep) begin
+        step_triplet_count <= (triplet_count > 12'(DEEP_TRIPLETS)) ? 12'(DEEP_TRIPLETS) : triplet_count;
+      end else begin
+        step_triplet_count <= (triplet_count[9:0] > 10'(TRIPLETS)) ? 12'(TRIPLETS) : {2'd0, triplet_count[9:0]};
+      end
       step_bead_count    <= (bead_count > 9'(BEADS)) ? 9'(BEADS) : bead_count;
       step_smin          <= smin;
       step_shift         <= shift;
@@ -312,11 +352,11 @@
     end else begin
       energy_sum <= energy_sum + ACC_BITS'(result_energy);
       case (result_outcome)
-        OUTCOME_COMPUTED:      computed_count      <= computed_count + 10'd1;
-        OUTCOME_SKIPPED:       skipped_count       <= skipped_count + 10'd1;
-        OUTCOME_OUT_OF_RANGE:  out_of_range_count  <= out_of_range_count + 10'd1;
-        OUTCOME_ZERO_DISTANCE: zero_distance_count <= zero_distance_count + 10'd1;
-        OUTCOME_BEYOND_CUTOFF: beyond_cutoff_count <= beyond_cutoff_count + 10'd1;
+        OUTCOME_COMPUTED:      computed_count      <= computed_count + 12'd1;
+        OUTCOME_SKIPPED:       skipped_count       <= skipped_count + 12'd1;
+        OUTCOME_OUT_OF_RANGE:  out_of_range_count  <= out_of_range_count + 12'd1;
+        OUTCOME_ZERO_DISTANCE: zero_distance_count <= zero_distance_count + 12'd1;
+        OUTCOME_BEYOND_CUTOFF: beyond_cutoff_count <= beyond_cutoff_count + 12'd1;
         default: ;
       endcase
     end
--- a/rtl/hbu_drain.sv
+++ b/rtl/hbu_drain.sv
@@ -17,14 +17,15 @@
   output logic                 done,
 
   input  logic [ACC_BITS-1:0]  energy_sum,
-  input  logic [9:0]           computed_count,
-  input  logic [9:0]           skipped_count,
-  input  logic [9:0]           out_of_range_count,
-  input  logic [9:0]           zero_distance_count,
-  input  logic [9:0]           beyond_cutoff_count,
+  input  logic [11:0]          computed_count,
+  input  logic [11:0]          skipped_count,
+  input  logic [11:0]          out_of_range_count,
+  input  logic [11:0]          zero_distance_count,
+  input  logic [11:0]          beyond_cutoff_count,
   input  logic [7:0]           overrun_count,
   input  logic [7:0]           step_number,
   input  logic                 late_write,
+  input  logic                 parity_flag,
 
   output logic                 access_read,
   output logic                 access_write,
@@ -141,9 +142,14 @@
   end
 
   assign force_flit  = {KIND_FORCE, unit_id, total};
-  assign status_flit = {KIND_STATUS, unit_id, 13'd0, late_write, step_number, overrun_count,
-                        beyond_cutoff_count, zero_distance_count, out_of_range_count,
-                        skipped_count, computed_count, energy_sum};
+  // Bits [11:10] of the counts sit above the other fields, so that the low
+  // ten bits of each count keep their places.
+  assign status_flit = {KIND_STATUS, unit_id, 2'd0, parity_flag,
+                        beyond_cutoff_count[11:10], zero_distance_count[11:10],
+                        out_of_range_count[11:10], skipped_count[11:10], computed_count[11:10],
+                        late_write, step_number, overrun_count,
+                        beyond_cutoff_count[9:0], zero_distance_count[9:0], out_of_range_count[9:0],
+                        skipped_count[9:0], computed_count[9:0], energy_sum};
 
   // ---------------------------------------------------------------------------
   // Flit register
--- a/rtl/hbu_pkg.sv
+++ b/rtl/hbu_pkg.sv
@@ -17,6 +17,9 @@
   // ---------------------------------------------------------------------------
   localparam int BEADS         = 256;
   localparam int TRIPLETS      = 512;
+  localparam int DEEP_TRIPLETS = 2048;
+  localparam int TOPO_BANKS    = 8;
+  localparam int TOPO_BITS     = 34;
   localparam int FLIT_BITS     = 128;
   localparam int COORD_BITS    = 21;
   localparam int DISP_BITS     = 16;
@@ -54,5 +57,22 @@
   localparam logic [15:0] ADDRESS_BEAD_COUNT    = 16'h0402;
   localparam logic [15:0] ADDRESS_TABLE_SMIN    = 16'h0403;
   localparam logic [15:0] ADDRESS_TABLE_SHIFT   = 16'h0404;
+  localparam logic [15:0] ADDRESS_PARITY_INJECT = 16'h0405;
+  localparam logic [15:0] ADDRESS_LIST_DEEP     = 16'h0406;
+
+  // ---------------------------------------------------------------------------
+  // Topology word parity
+  // ---------------------------------------------------------------------------
+  // Bit 0 of the result covers the even bits of the word and bit 1 the odd
+  // bits, so two flipped neighbours are caught as well as a single flip.
+  function automatic logic [1:0] word_parity(input logic [31:0] word);
+    logic [1:0] parity;
+    parity = '0;
+    for (int pair = 0; pair < 16; pair++) begin
+      parity[0] = parity[0] ^ word[2*pair];
+      parity[1] = parity[1] ^ word[2*pair + 1];
+    end
+    return parity;
+  endfunction
 
 endpackage
--- a/rtl/hbu_sequencer.sv
+++ b/rtl/hbu_sequencer.sv
@@ -10,28 +10,24 @@
   input  logic                        scan_en,
 
   input  logic                        start,
-  input  logic [9:0]                  triplet_count,
+  input  logic [11:0]                 triplet_count,
   output logic                        busy,
+  output logic                        parity_flag,
 
-  input  logic                        topo0_request,
-  input  logic                        topo1_request,
+  input  logic                        topo_request,
+  input  logic [2:0]                  write_bank,
   input  logic                        pos_request,
   input  logic [7:0]                  write_address,
   input  logic [63:0]                 write_data,
-  output logic                        topo0_free,
-  output logic                        topo1_free,
+  input  logic [1:0]                  write_parity,
+  output logic                        topo_free,
   output logic                        pos_free,
 
-  output logic                        topo0_enable,
-  output logic                        topo0_write,
-  output logic [7:0]                  topo0_address,
-  output logic [31:0]                 topo0_write_data,
-  input  logic [31:0]                 topo0_read_data,
-  output logic                        topo1_enable,
-  output logic                        topo1_write,
-  output logic [7:0]                  topo1_address,
-  output logic [31:0]                 topo1_write_data,
-  input  logic [31:0]                 topo1_read_data,
+  output logic [7:0]                  topo_enable,
+  output logic [7:0]                  topo_write,
+  output logic [7:0][7:0]             topo_address,
+  output logic [33:0]                 topo_write_data,
+  input  logic [7:0][33:0]            topo_read_data,
 
   output logic                        pos_enable,
   output logic                        pos_write,
@@ -63,14 +59,18 @@
 
   logic                  running;
   logic                  issue;
-  logic [9:0]            triplet;
+  logic [11:0]           triplet;
   logic [SLOT_BITS-1:0]  slot;
   logic                  topo_read;
-  logic [8:0]            topo_address;
+  logic [10:0]           read_address;
+  logic [TOPO_BANKS-1:0] reading;
+  logic [TOPO_BANKS-1:0] requesting;
   logic                  topo_return;
-  logic                  topo_bank;
+  logic [TOPO_BANKS-1:0] read_select;
+  logic [TOPO_BITS-1:0]  selected;
   logic                  word_valid;
-  logic [27:0]           word;
+  logic [TOPO_BITS-1:0]  word;
+  logic                  parity_fail;
   logic                  pos_return;
   logic [27:0]           meta;
   logic [62:0]           donor_position;
@@ -125,7 +125,7 @@
       triplet      <= '0;
       slot         <= '0;
       topo_read    <= 1'b0;
-      topo_address <= '0;
+      read_address <= '0;
     end else if (start) begin
       running   <= 1'b1;
       triplet   <= '0;
@@ -141,8 +141,8 @@
         end
       end
       if (issue) begin
-        topo_address <= triplet[8:0];
-        triplet      <= triplet + 10'd1;
+        read_address <= triplet[10:0];
+        triplet      <= triplet + 12'd1;
       end
       if (running && triplet == triplet_count) begin
         running <= 1'b0;
@@ -156,14 +156,14 @@
   always_ff @(posedge control_clk) begin
     if (reset) begin
       topo_return      <= 1'b0;
-      topo_bank        <= 1'b0;
+      read_select      <= '0;
       word_valid       <= 1'b0;
       pos_return       <= 1'b0;
       difference_valid <= 1'b0;
       force_valid      <= 1'b0;
     end else begin
       topo_return      <= topo_read;
-      topo_bank        <= topo_address[8];
+      read_select      <= reading;
       word_valid       <= topo_return;
       pos_return       <= word_valid;
       difference_valid <= pos_return;
@@ -177,27 +177,32 @@
   // ---------------------------------------------------------------------------
   // Topology banks
   // ---------------------------------------------------------------------------
-  // Reads take the memory in their own cycle, and a local write takes any
-  // other cycle.
-  assign topo0_free       = !(topo_read && !topo_address[8]);
-  assign topo1_free       = !(topo_read && topo_address[8]);
-  assign topo0_write      = topo0_request && topo0_free;
-  assign topo1_write      = topo1_request && topo1_free;
-  assign topo0_enable     = !topo0_free || topo0_request;
-  assign topo1_enable     = !topo1_free || topo1_request;
-  assign topo0_address    = topo0_free ? write_address : topo_address[7:0];
-  assign topo1_address    = topo1_free ? write_address : topo_address[7:0];
-  assign topo0_write_data = write_data[31:0];
-  assign topo1_write_data = write_data[31:0];
+  // A read takes only the bank of its triplet, and a local write waits only
+  // for a cycle in which its own bank is not being read.
+  for (genvar bank = 0; bank < TOPO_BANKS; bank++) begin : g_bank
+    assign reading[bank]      = topo_read && (read_address[10:8] == 3'(bank));
+    assign requesting[bank]   = topo_request && (write_bank == 3'(bank));
+    assign topo_enable[bank]  = reading[bank] || requesting[bank];
+    assign topo_write[bank]   = requesting[bank] && !reading[bank];
+    assign topo_address[bank] = reading[bank] ? read_address[7:0] : write_address;
+  end
 
-  always_ff @(posedge topo_clk) begin
-    if (topo_bank) begin
-      word <= topo1_read_data[27:0];
-    end else begin
-      word <= topo0_read_data[27:0];
+  assign topo_free       = !(topo_read && (read_address[10:8] == write_bank));
+  assign topo_write_data = {write_parity, write_data[31:0]};
+
+  // The select is one-hot and registered, so the read data passes a single
+  // AND-OR level on its way to the word register.
+  always_comb begin
+    selected = '0;
+    for (int bank = 0; bank < TOPO_BANKS; bank++) begin
+      selected = selected | (topo_read_data[bank] & {TOPO_BITS{read_select[bank]}});
     end
   end
 
+  always_ff @(posedge topo_clk) begin
+    word <= selected;
+  end
+
   // ---------------------------------------------------------------------------
   // Position copies
   // ---------------------------------------------------------------------------
@@ -209,11 +214,26 @@
   assign pos2_address   = word_valid ? word[23:16] : write_address;
   assign pos_write_data = write_data;
 
+  // ---------------------------------------------------------------------------
+  // Parity check
+  // ---------------------------------------------------------------------------
+  // The check runs beside the position read, from the registered word, and
+  // a failing triplet is passed on as a skipped one.
+  assign parity_fail = (word_parity(word[31:0]) != word[33:32]);
+
+  always_ff @(posedge control_clk) begin
+    if (reset || start) begin
+      parity_flag <= 1'b0;
+    end else if (pos_return && parity_fail) begin
+      parity_flag <= 1'b1;
+    end
+  end
+
   always_ff @(posedge gather_clk) begin
     donor_position    <= pos0_read_data[62:0];
     hydrogen_position <= pos1_read_data[62:0];
     acceptor_position <= pos2_read_data[62:0];
-    meta              <= word;
+    meta              <= {word[27] || parity_fail, word[26:0]};
   end
 
   // ---------------------------------------------------------------------------
--- a/rtl/hbu_sram_256x32.sv
+++ /dev/null
@@ -1,38 +0,0 @@
-// =============================================================================
-// hbu_sram_256x32.sv : single-port 256 by 32 memory
-// =============================================================================
-
-// The macro is clocked only in the cycles of an access. Its gate is open
-// while the chip enable is high, and through the reset, so that every macro
-// sees clock edges with its chip enable low before the first access. In
-// shift, the test enable opens it as it does every other gate.
-module hbu_sram_256x32 (
-  input  logic          clk,
-  input  logic          reset,
-  input  logic          scan_en,
-  input  logic          enable,
-  input  logic          write,
-  input  logic [7:0]    address,
-  input  logic [31:0]   write_data,
-  output logic [31:0]   read_data
-);
-
-  logic macro_clk;
-
-  hbu_macro_clock_gate u_gate (
-    .clk         (clk),
-    .enable      (enable | reset),
-    .test_enable (scan_en),
-    .gated_clk   (macro_clk)
-  );
-
-  fakeram7_256x32 u_macro (
-    .clk     (macro_clk),
-    .ce_in   (enable),
-    .we_in   (write),
-    .addr_in (address),
-    .wd_in   (write_data),
-    .rd_out  (read_data)
-  );
-
-endmodule
--- /dev/null
+++ b/rtl/hbu_sram_256x34.sv
@@ -0,0 +1,38 @@
+// =============================================================================
+// hbu_sram_256x34.sv : single-port 256 by 34 memory
+// =============================================================================
+
+// The macro is clocked only in the cycles of an access. Its gate is open
+// while the chip enable is high, and through the reset, so that every macro
+// sees clock edges with its chip enable low before the first access. In
+// shift, the test enable opens it as it does every other gate.
+module hbu_sram_256x34 (
+  input  logic          clk,
+  input  logic          reset,
+  input  logic          scan_en,
+  input  logic          enable,
+  input  logic          write,
+  input  logic [7:0]    address,
+  input  logic [33:0]   write_data,
+  output logic [33:0]   read_data
+);
+
+  logic macro_clk;
+
+  hbu_macro_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable | reset),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
+
+  fakeram7_256x34 u_macro (
+    .clk     (macro_clk),
+    .ce_in   (enable),
+    .we_in   (write),
+    .addr_in (address),
+    .wd_in   (write_data),
+    .rd_out  (read_data)
+  );
+
+endmodule
