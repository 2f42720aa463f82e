Deep-list derivative (hbu_deep): the deep-list run, and the SRAM enable rule for eight topology banks

Reason: the derivative's list lives in u_topo0 to u_topo7, which the range
0x1000 to 0x17FF addresses while LIST_DEEP is set. The SRAM enable rule and
the late-write flag follow LIST_DEEP as each local flit is decoded, owe the
reads of a step to the bank of each triplet, and read the 12-bit counts of
the status flit. The run +test=deep loads a list of 2,048 triplets through
both ranges and runs it, its 256-triplet prefix, a count above 2,048, a count
of 1,500 and steps with LIST_DEEP clear. It plants single and double parity
errors through PARITY_INJECT on the first and the last triplet of banks,
resets the row with PARITY_INJECT pending, and runs steps in which each
outcome counts 1,024 or more. Every step is checked flit for flit against the
model, and its status counts must add up to the count issued. The run prints
FIGURE deep_list_cycles and FIGURE deep_short_list_cycles, taken at the pins
as the workload run takes its figures, and its noise stays off every address
that either setting decodes. Sign-off runs the bench from the project's root,
so without +cases the run reads its cases from tests/cases of the copy that
holds the testbench. The eleven runs of release 1.1 are unchanged. Applied
for the level hbu_deep alone.

--- a/tb/hbu_sram_access.sv
+++ b/tb/hbu_sram_access.sv
@@ -7,16 +7,19 @@
   // ---------------------------------------------------------------------------
   // Memories
   // ---------------------------------------------------------------------------
-  localparam int MEMORIES = 9;
+  // The topology banks are TOPO0 to TOPO7, triplets 256 * b to 256 * b + 255
+  // in bank b.
+  localparam int MEMORIES = 15;
   localparam int TOPO0    = 0;
   localparam int TOPO1    = 1;
-  localparam int POS0     = 2;
-  localparam int POS1     = 3;
-  localparam int POS2     = 4;
-  localparam int TABLE    = 5;
-  localparam int ACC0     = 6;
-  localparam int ACC1     = 7;
-  localparam int ACC2     = 8;
+  localparam int TOPO7    = 7;
+  localparam int POS0     = 8;
+  localparam int POS1     = 9;
+  localparam int POS2     = 10;
+  localparam int TABLE    = 11;
+  localparam int ACC0     = 12;
+  localparam int ACC1     = 13;
+  localparam int ACC2     = 14;
 
   longint reads   [MEMORIES];
   longint writes  [MEMORIES];
@@ -26,9 +29,8 @@
   int     slots   [string];
 
   function automatic string name(int memory);
+    if (memory >= TOPO0 && memory <= TOPO7) return $sformatf("u_topo%0d", memory - TOPO0);
     case (memory)
-      TOPO0:   return "u_topo0";
-      TOPO1:   return "u_topo1";
       POS0:    return "u_pos0";
       POS1:    return "u_pos1";
       POS2:    return "u_pos2";
--- a/tb/hbu_tb.sv
+++ b/tb/hbu_tb.sv
@@ -22,7 +22,9 @@
   localparam int           BUFFER_LINES  = 2048;
   localparam logic [127:0] START_FLIT    = {2'd1, UNIT, 16'h0400, 40'd0, 64'd1};
   localparam int           TRIPLETS      = 512;
+  localparam int           DEEP_TRIPLETS = 2048;
   localparam int           BANK_WORDS    = 256;
+  localparam int           BANKS         = 8;
 
   typedef enum int {EAGER, HOLD, TRICKLE, RANDOM} credit_policy_t;
 
@@ -32,8 +34,8 @@
     bit           bound;
   } pass_entry_t;
 
-  // A local flit taken and not yet applied writes memory POS0, TOPO0, TOPO1
-  // or TABLE, or -1 for a register or an address outside the map.
+  // A local flit taken and not yet applied writes memory POS0, a topology
+  // bank or TABLE, or -1 for a register or an address outside the map.
   typedef struct {
     int           memory;
     bit           start;
@@ -44,6 +46,7 @@
   localparam int           UNPLANNED     = -1;
   localparam int           MERGING       = -2;
   localparam int           LATE_BIT      = 106;
+  localparam int           HIGH_COUNT    = 107;
 
   // ---------------------------------------------------------------------------
   // Design
@@ -183,6 +186,11 @@
   int      flags_clear   = 0;
   int      phase_writes  [string];
 
+  // LIST_DEEP as the unit decodes the next local flit, and the last status
+  // flit of the unit
+  bit      deep_decode   = 1'b0;
+  logic [127:0] last_status = '0;
+
   logic [127:0] buffer [BUFFER_LINES];
 
   // ---------------------------------------------------------------------------
@@ -321,6 +329,7 @@
     east_line_2 = 0;
     east_initial = -1;
     start_sent = -1;
+    deep_decode = 1'b0;
     if (!reset_lone) begin
       west_credits = 0;
       west_late = 0;
@@ -354,6 +363,7 @@
     else east_avail--;
     if (neighbour) east_late++;
     else east_owed++;
+    if (east_flit[127:120] == {2'd3, UNIT}) last_status = east_flit;
     both = both_waiting();
     source = match_east(east_flit);
     if (rr_check) check_round_robin(source, both);
@@ -491,6 +501,7 @@
       plan_triplets = UNPLANNED;
       if (flit == START_FLIT) start_plan();
       queue_local(flit[126], flit[119:104], flit[0], cycle + 1);
+      if (flit[126] && flit[119:104] == 16'h0406) deep_decode = flit[0];
       return;
     end
     bound = bound_forced || pass_expect.size() == 0 && own_expect.size() == 0 && plan_sizes.size() == 0 && east_avail > 0;
@@ -503,7 +514,7 @@
     // Every start without a plan is followed by a reset, which forfeits
     // whatever this longest step leaves owed.
     if (plan_sizes.size() == 0) begin
-      expect_step(TRIPLETS);
+      expect_step(deep_decode ? DEEP_TRIPLETS : TRIPLETS);
       return;
     end
     size = plan_sizes.pop_front();
@@ -533,16 +544,22 @@
   // A macro is enabled only for an access that the specification counts,
   // per triplet, per step in DRAIN, per reset in CLEAR and per local write.
   // An access beyond those still owed fails in the cycle the macro samples it.
+  // Each outcome count has bits [9:0] at 40 + 10 * i and bits [11:10] at
+  // 107 + 2 * i.
   function automatic int issued(logic [127:0] status);
-    return int'(status[49:40]) + int'(status[59:50]) + int'(status[69:60]) + int'(status[79:70])
-         + int'(status[89:80]);
+    int total;
+    total = 0;
+    for (int index = 0; index < 5; index++)
+      total += int'({status[HIGH_COUNT + 2 * index +: 2], status[40 + 10 * index +: 10]});
+    return total;
   endfunction
 
   function automatic void expect_step(int triplets);
-    int low;
-    low = triplets < BANK_WORDS ? triplets : BANK_WORDS;
-    reads_due[TOPO0] += low;
-    reads_due[TOPO1] += triplets - low;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      int share;
+      share = triplets - bank * BANK_WORDS;
+      reads_due[TOPO0 + bank] += share < 0 ? 0 : share > BANK_WORDS ? BANK_WORDS : share;
+    end
     for (int memory = POS0; memory <= TABLE; memory++) reads_due[memory] += triplets;
     for (int memory = ACC0; memory <= ACC2; memory++) begin
       reads_due[memory] += triplets + BANK_WORDS;
@@ -551,15 +568,12 @@
   endfunction
 
   function automatic void expect_write(logic [127:0] flit);
-    if (flit[126] == 1'b0) begin
-      for (int memory = POS0; memory <= POS2; memory++) writes_due[memory]++;
-    end else begin
-      case (flit[119:112])
-        8'h00:   writes_due[TOPO0]++;
-        8'h01:   writes_due[TOPO1]++;
-        8'h02:   writes_due[TABLE]++;
-        default: ;
-      endcase
+    int memory;
+    memory = local_memory(flit[126], flit[119:104]);
+    if (memory == POS0) begin
+      for (int copy = POS0; copy <= POS2; copy++) writes_due[copy]++;
+    end else if (memory >= 0) begin
+      writes_due[memory]++;
     end
   endfunction
 
@@ -627,19 +641,18 @@
     return first > second ? first : second;
   endfunction
 
-  function automatic int local_memory(logic configuration, logic [7:0] block);
+  // 0x1000 to 0x17FF address the eight topology banks while LIST_DEEP is set
+  function automatic int local_memory(logic configuration, logic [15:0] address);
     if (!configuration) return POS0;
-    case (block)
-      8'h00:   return TOPO0;
-      8'h01:   return TOPO1;
-      8'h02:   return TABLE;
-      default: return -1;
-    endcase
+    if (address[15:9] == 7'h00) return TOPO0 + int'(address[8]);
+    if (address[15:8] == 8'h02) return TABLE;
+    if (deep_decode && address[15:11] == 5'b00010) return TOPO0 + int'(address[10:8]);
+    return -1;
   endfunction
 
   function automatic void queue_local(logic configuration, logic [15:0] address, logic start_bit, longint sampled);
     local_entry_t entry;
-    entry.memory = local_memory(configuration, address[15:8]);
+    entry.memory = local_memory(configuration, address);
     entry.start = configuration && address == 16'h0400 && start_bit;
     entry.triplets = entry.start ? plan_triplets : UNPLANNED;
     entry.sampled = sampled;
@@ -1550,6 +1563,144 @@
     end
   endtask
 
+  // random values in every bit that a local flit does not use while
+  // LIST_DEEP is set, and in the same bits while it is clear
+  function automatic logic [127:0] deep_ignored_bits(logic [127:0] flit);
+    logic [127:0] noise;
+    logic [15:0] address;
+    noise = random_bits();
+    address = flit[119:104];
+    if (flit[126] == 1'b0) return ignored_bits(flit);
+    flit[103:64] = noise[103:64];
+    if (address < 16'h0200 || address[15:11] == 5'b00010) flit[63:32] = noise[63:32];
+    else if (address == 16'h0401) flit[63:12] = noise[63:12];
+    else if (address == 16'h0405) flit[63:2] = noise[63:2];
+    else if (address == 16'h0406) flit[63:1] = noise[63:1];
+    else return ignored_bits(flit);
+    return flit;
+  endfunction
+
+  // configuration flits to addresses that neither setting decodes
+  task automatic send_deep_noise(int count);
+    repeat (count) begin
+      logic [63:0] data;
+      data = {$urandom, $urandom};
+      case ($urandom_range(2, 0))
+        0:       west_queue.push_back(config_flit(16'h0300 + 16'($urandom_range(255, 0)), data));
+        1:       west_queue.push_back(config_flit(16'($urandom_range(16'h0FFF, 16'h0407)), data));
+        default: west_queue.push_back(config_flit(16'($urandom_range(16'hFFFF, 16'h1800)), data));
+      endcase
+    end
+  endtask
+
+  // a case's load with its unused bits scrambled, and now and then noise or
+  // a pass-through flit between its flits
+  task automatic load_deep(string name);
+    logic [127:0] flits [$];
+    read_case(name, "load", flits);
+    foreach (flits[i]) begin
+      case ($urandom_range(49, 0))
+        0:       send_deep_noise(1);
+        1:       send_pass(1);
+        default: ;
+      endcase
+      send(deep_ignored_bits(flits[i]));
+    end
+  endtask
+
+  function automatic void check_issued(string name, int triplets);
+    if (last_status[127:120] != {2'd3, UNIT})
+      fail($sformatf("%s: no status flit", name));
+    else if (issued(last_status) != triplets)
+      fail($sformatf("%s: status counts add up to %0d, %0d triplets issued", name, issued(last_status), triplets));
+  endfunction
+
+  // the case's step, started on a quiet link after its load is applied
+  task automatic deep_step(string name, int triplets, bit load = 1);
+    if (load) load_deep(name);
+    wait_quiet(4000);
+    last_status = '0;
+    start_step(name);
+    wait_results(12000);
+    check_issued(name, triplets);
+  endtask
+
+  // The deep-list cases are written into the patched copy that holds this
+  // file, while sign-off runs every bench from the project's root, so
+  // without +cases the run reads them from the copy's tests/cases.
+  function automatic string copy_cases();
+    string path;
+    int slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int at = path.len() - 1; at >= 0; at--) begin
+      if (path.getc(at) == "/") slashes++;
+      if (slashes == 2) return {path.substr(0, at), "tests/cases"};
+    end
+    return "tests/cases";
+  endfunction
+
+  // 2,048 triplets through both address ranges, its 256-triplet prefix, the
+  // clamp, parity errors, LIST_DEEP clear, and counts of 1,024 and more
+  task automatic test_deep();
+    logic [127:0] listing [$];
+    longint deep_cycles;
+    longint short_cycles;
+
+    if (!$test$plusargs("cases=")) case_dir = copy_cases();
+    note({"cases from ", case_dir});
+    watchdog = 120000;
+    east_wait = $urandom_range(8, 0);
+    send_pass(8);
+    send_deep_noise(8);
+    load_deep("deep_base");
+    load_deep("deep_list");
+    wait_quiet(8000);
+    while (cycle < release_cycle + CLEAR_CYCLES) @(posedge clk);
+    deep_step("deep_full", DEEP_TRIPLETS, 0);
+    deep_cycles = first_force - start_sent;
+    deep_step("deep_short", 256);
+    short_cycles = first_force - start_sent;
+
+    // A count above 2,048 acts as 2,048. Words written again unchanged
+    // during COMPUTE set the late-write flag alone.
+    read_case("deep_list", "load", listing);
+    send(config_flit(16'h0401, {$urandom, 20'($urandom), 12'($urandom_range(4095, 2049))}));
+    wait_quiet(300);
+    last_status = '0;
+    start_step("deep_clamp");
+    wait_sent(100);
+    cycles($urandom_range(300, 100));
+    repeat (40) send(deep_ignored_bits(listing[$urandom_range(listing.size() - 1, 0)]));
+    wait_results(12000);
+    check_issued("deep_clamp", DEEP_TRIPLETS);
+    if (last_flag != 1) fail("deep_clamp: writes in COMPUTE left the late-write flag clear");
+
+    deep_step("deep_partial", 1500);
+    deep_step("deep_shallow", 300);
+    deep_step("deep_parity", DEEP_TRIPLETS);
+    deep_step("deep_repaired", DEEP_TRIPLETS);
+    deep_step("deep_shallow_parity", TRIPLETS);
+
+    // PARITY_INJECT pending at a reset of the row
+    load_deep("deep_inject");
+    wait_quiet(300);
+    unit_reset(RESET_MIN, 0);
+    west_queue.delete();
+    deep_step("deep_reset", TRIPLETS);
+
+    deep_step("deep_cutoff", DEEP_TRIPLETS);
+    deep_step("deep_zero", DEEP_TRIPLETS);
+    deep_step("deep_range", DEEP_TRIPLETS);
+    deep_step("deep_skip", DEEP_TRIPLETS);
+    wait_quiet(300);
+
+    if (deep_cycles - short_cycles > 1792 * INTERVAL)
+      fail($sformatf("1,792 more triplets took %0d cycles at an interval of %0d", deep_cycles - short_cycles, INTERVAL));
+    $display("FIGURE deep_list_cycles %0d", deep_cycles);
+    $display("FIGURE deep_short_list_cycles %0d", short_cycles);
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload":      test_workload();
@@ -1563,6 +1714,7 @@
       "surplus":       test_surplus();
       "reset_sweep":   test_reset_sweep();
       "late_write":    test_late_write();
+      "deep":          test_deep();
       default: fail({"unknown test ", test_name});
     endcase
   endtask
