--- a/tb/hbu_tb.sv
+++ b/tb/hbu_tb.sv
@@ -32,6 +32,19 @@
     bit           bound;
   } pass_entry_t;
 
+  // A local flit taken and not yet applied writes memory POS0, TOPO0, TOPO1
+  // or TABLE, or -1 for a register or an address outside the map.
+  typedef struct {
+    int           memory;
+    bit           start;
+    int           triplets;
+    longint       sampled;
+  } local_entry_t;
+
+  localparam int           UNPLANNED     = -1;
+  localparam int           MERGING       = -2;
+  localparam int           LATE_BIT      = 106;
+
   // ---------------------------------------------------------------------------
   // Design
   // ---------------------------------------------------------------------------
@@ -136,6 +149,40 @@
   longint  reads_seen    [MEMORIES];
   longint  writes_seen   [MEMORIES];
 
+  longint  reads_now     [MEMORIES];
+  longint  writes_now    [MEMORIES];
+
+  // late-write flag: local writes in flight and the phases seen at the pins
+  local_entry_t local_writes [$];
+  longint  local_applied = -1;
+  longint  local_sampled = -1;
+  int      plan_triplets = UNPLANNED;
+  bit      phase_known   = 1'b0;
+  bit      phase_clear   = 1'b0;
+  int      clear_writes  = 0;
+  longint  clear_end     = -1;
+  bit      idle_known    = 1'b0;
+  longint  idle_early    = -1;
+  longint  idle_late     = -1;
+  bit      start_waiting = 1'b0;
+  int      waiting_triplets = UNPLANNED;
+  bit      step_running  = 1'b0;
+  bit      draining      = 1'b0;
+  longint  first_early   = -1;
+  longint  first_late    = -1;
+  int      step_triplets = UNPLANNED;
+  int      step_reads    = 0;
+  longint  late_sure     = -1;
+  longint  late_unsure   = -1;
+  longint  last_first    = -1;
+  longint  last_end      = -1;
+  int      last_flag     = -1;
+  longint  last_write    = -1;
+  string   last_write_phase = "";
+  int      flags_set     = 0;
+  int      flags_clear   = 0;
+  int      phase_writes  [string];
+
   logic [127:0] buffer [BUFFER_LINES];
 
   // ---------------------------------------------------------------------------
@@ -221,6 +268,7 @@
     end
 
     judge_memories();
+    follow_phase();
 
     // reset acts
     if (drive_1 == 1'b0 && drive_2 == 1'b1) begin
@@ -228,9 +276,15 @@
       flush_epoch();
       forfeit_cycle = cycle + 1;
     end
-    if (cycle == forfeit_cycle) forfeit_accesses();
+    if (cycle == forfeit_cycle) begin
+      forfeit_accesses();
+      lose_phase();
+    end
     if (drive_1 == 1'b1 && drive_2 == 1'b0) begin
       if (!sram_judged) forfeit_accesses();
+      lose_phase();
+      phase_known = 1'b1;
+      phase_clear = 1'b1;
       sram_judged = 1'b1;
       for (int memory = ACC0; memory <= ACC2; memory++) writes_due[memory] += CLEAR_CYCLES;
       release_cycle = cycle;
@@ -333,6 +387,18 @@
       own_seen++;
       own_step_seen++;
       last_own = cycle;
+      if (flit[127:126] == 2'd3) status_seen(cycle + 1);
+      return 1;
+    end
+    if (own_expect.size() != 0 && own_expect[0][127:126] == 2'd3 && (own_expect[0] ^ flit) == 128'(1) << LATE_BIT) begin
+      fail($sformatf("late-write flag %0d in the status flit, expected %0d (COMPUTE from edge %0d to %0d, %s)",
+                     flit[LATE_BIT], own_expect[0][LATE_BIT], last_first, last_end,
+                     late_sure >= 0 ? $sformatf("memory write at edge %0d", late_sure) : "no memory write in it"));
+      void'(own_expect.pop_front());
+      own_seen++;
+      own_step_seen++;
+      last_own = cycle;
+      status_seen(cycle + 1);
       return 1;
     end
     fail($sformatf("east flit %s matches neither next pass-through %s nor next own %s", flit_text(flit),
@@ -422,7 +488,9 @@
     epoch_sent++;
     if (is_local(flit)) begin
       expect_write(flit);
+      plan_triplets = UNPLANNED;
       if (flit == START_FLIT) start_plan();
+      queue_local(flit[126], flit[119:104], flit[0], cycle + 1);
       return;
     end
     bound = bound_forced || pass_expect.size() == 0 && own_expect.size() == 0 && plan_sizes.size() == 0 && east_avail > 0;
@@ -439,6 +507,7 @@
       return;
     end
     size = plan_sizes.pop_front();
+    if (size == 0) plan_triplets = MERGING;
     if (size != 0) begin
       start_sent = cycle + 1;
       first_force = -1;
@@ -448,6 +517,7 @@
       logic [127:0] flit;
       flit = plan_flits.pop_front();
       if (flit[127:126] == 2'd3) begin
+        plan_triplets = issued(flit);
         expect_step(issued(flit));
         flit[105:98] = 8'(steps_planned);
         flit[97:90] = epoch_drops > 255 ? 8'd255 : 8'(epoch_drops);
@@ -510,6 +580,8 @@
       write_count = hbu_sram_access::writes[memory] - writes_seen[memory];
       reads_seen[memory] = hbu_sram_access::reads[memory];
       writes_seen[memory] = hbu_sram_access::writes[memory];
+      reads_now[memory] = read_count;
+      writes_now[memory] = write_count;
       if (!sram_judged) continue;
       if (read_count > reads_due[memory])
         fail($sformatf("SRAM enable rule: %s enabled for a read that is not due", hbu_sram_access::name(memory)));
@@ -537,6 +609,208 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // Late-write flag
+  // ---------------------------------------------------------------------------
+  // The phases are followed from the pins alone. CLEAR ends with the 256th
+  // write of u_acc0 after reset. A start applied at edge a in IDLE makes the
+  // cycle ending at a + 1 the first of COMPUTE, and a pending start does the
+  // same from the first cycle of IDLE. The drain reads u_acc0 once more than
+  // the step has triplets, at edge d + 1, where d ends the last cycle of
+  // COMPUTE.
+  //
+  // Which of two edges ends DRAIN is not given at the pins, only that the
+  // status flit is sent before IDLE. After a pending start, the first cycle
+  // of COMPUTE therefore ends one or two edges after the status flit is
+  // sampled, and a memory write at the earlier of the two leaves the flag
+  // unknown. The step then fails rather than guess.
+  function automatic longint later(longint first, longint second);
+    return first > second ? first : second;
+  endfunction
+
+  function automatic int local_memory(logic configuration, logic [7:0] block);
+    if (!configuration) return POS0;
+    case (block)
+      8'h00:   return TOPO0;
+      8'h01:   return TOPO1;
+      8'h02:   return TABLE;
+      default: return -1;
+    endcase
+  endfunction
+
+  function automatic void queue_local(logic configuration, logic [15:0] address, logic start_bit, longint sampled);
+    local_entry_t entry;
+    entry.memory = local_memory(configuration, address[15:8]);
+    entry.start = configuration && address == 16'h0400 && start_bit;
+    entry.triplets = entry.start ? plan_triplets : UNPLANNED;
+    entry.sampled = sampled;
+    local_writes.push_back(entry);
+    local_sampled = sampled;
+  endfunction
+
+  function automatic void lose_phase();
+    local_writes.delete();
+    local_applied = -1;
+    phase_known = 1'b0;
+    phase_clear = 1'b0;
+    clear_writes = 0;
+    idle_known = 1'b0;
+    start_waiting = 1'b0;
+    step_running = 1'b0;
+    draining = 1'b0;
+  endfunction
+
+  function automatic string phase_now(longint at);
+    if (phase_clear) return "CLEAR";
+    if (step_running && at >= first_late) return "COMPUTE";
+    if (step_running && at >= first_early) return "COMPUTE or IDLE";
+    if (draining) return "DRAIN";
+    return "IDLE";
+  endfunction
+
+  function automatic void begin_step(longint early, longint late, int triplets);
+    step_running = 1'b1;
+    idle_known = 1'b0;
+    first_early = early;
+    first_late = late;
+    step_triplets = triplets;
+    step_reads = 0;
+    late_sure = -1;
+    late_unsure = -1;
+  endfunction
+
+  function automatic void enter_idle(longint early, longint late);
+    idle_known = 1'b1;
+    idle_early = early;
+    idle_late = late;
+    if (start_waiting) begin
+      start_waiting = 1'b0;
+      begin_step(early + 1, late + 1, waiting_triplets);
+    end
+  endfunction
+
+  function automatic void take_start(longint at, int triplets);
+    if (start_waiting) begin
+      if (triplets >= 0)
+        fail($sformatf("start applied at edge %0d merges with a pending start, but the bench planned a step", at));
+      return;
+    end
+    if (triplets == MERGING)
+      fail($sformatf("start applied at edge %0d finds none pending, but the bench planned it to merge", at));
+    if (!idle_known) begin
+      start_waiting = 1'b1;
+      waiting_triplets = triplets;
+      return;
+    end
+    begin_step(later(at, idle_early) + 1, later(at, idle_late) + 1, triplets);
+  endfunction
+
+  // The status flit of the step is the first one still expected.
+  function automatic void end_step(longint at);
+    bit flag;
+    step_running = 1'b0;
+    draining = 1'b1;
+    last_first = first_late;
+    last_end = at;
+    flag = late_sure >= 0;
+    if (late_sure < 0 && late_unsure >= 0)
+      fail($sformatf("late-write flag cannot be predicted: memory write at edge %0d, and COMPUTE begins at edge %0d or %0d",
+                     late_unsure, first_early, first_late));
+    last_flag = int'(flag);
+    if (flag) flags_set++;
+    else flags_clear++;
+    foreach (own_expect[i]) begin
+      if (own_expect[i][127:126] == 2'd3) begin
+        own_expect[i][LATE_BIT] = flag;
+        break;
+      end
+    end
+  endfunction
+
+  function automatic void status_seen(longint at);
+    if (!phase_known) return;
+    if (step_running && step_triplets >= 0)
+      fail($sformatf("status flit at edge %0d before the drain began", at));
+    step_running = 1'b0;
+    draining = 1'b0;
+    enter_idle(at, at + 1);
+  endfunction
+
+  function automatic void note_write(longint at);
+    string phase;
+    phase = phase_now(at);
+    last_write = at;
+    last_write_phase = phase;
+    if (phase_writes.exists(phase)) phase_writes[phase]++;
+    else phase_writes[phase] = 1;
+    if (!step_running || at < first_early) return;
+    if (at >= first_late) begin
+      if (late_sure < 0) late_sure = at;
+    end else begin
+      late_unsure = at;
+    end
+  endfunction
+
+  // one local flit is applied per edge, in order, and a memory write only
+  // when the macro stores it
+  function automatic void apply_local(longint at, int written);
+    local_entry_t head;
+    longint earliest;
+    if (local_writes.size() == 0) begin
+      if (written >= 0) fail($sformatf("%s written at edge %0d with no local write outstanding",
+                                       hbu_sram_access::name(written), at));
+      return;
+    end
+    head = local_writes[0];
+    earliest = later(head.sampled + 3, local_applied + 1);
+    if (written >= 0) begin
+      if (head.memory != written || earliest > at)
+        fail($sformatf("%s written at edge %0d, but the next local flit (sampled at edge %0d) %s", hbu_sram_access::name(written), at, head.sampled,
+                       head.memory < 0 ? "writes no memory" : $sformatf("writes %s from edge %0d", hbu_sram_access::name(head.memory), earliest)));
+    end else if (head.memory >= 0 || earliest > at) begin
+      return;
+    end
+    void'(local_writes.pop_front());
+    local_applied = at;
+    if (head.memory >= 0) note_write(at);
+    if (head.start) take_start(at, head.triplets);
+  endfunction
+
+  function automatic void follow_phase();
+    int written;
+    if (!phase_known) return;
+
+    // end of CLEAR
+    if (phase_clear && writes_now[ACC0] != 0) begin
+      clear_writes++;
+      if (clear_writes == CLEAR_CYCLES) begin
+        phase_clear = 1'b0;
+        clear_end = cycle;
+        enter_idle(cycle + 1, cycle + 1);
+      end
+    end
+
+    // end of COMPUTE
+    if (step_running && step_triplets >= 0 && cycle >= first_early && reads_now[ACC0] != 0) begin
+      step_reads++;
+      if (step_reads == step_triplets + 1) end_step(cycle - 1);
+    end
+
+    // local write applied
+    written = -1;
+    if (writes_now[POS0] != 0 || writes_now[POS1] != 0 || writes_now[POS2] != 0) begin
+      if (writes_now[POS0] == 0 || writes_now[POS1] == 0 || writes_now[POS2] == 0)
+        fail($sformatf("position write at edge %0d misses a copy", cycle));
+      written = POS0;
+    end
+    for (int memory = TOPO0; memory <= TABLE; memory++) begin
+      if (memory == POS0 || memory == POS1 || memory == POS2 || writes_now[memory] == 0) continue;
+      if (written >= 0) fail($sformatf("two local writes at edge %0d", cycle));
+      written = memory;
+    end
+    apply_local(cycle, written);
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Test steps
   // ---------------------------------------------------------------------------
   task automatic cycles(int count);
@@ -1094,6 +1368,188 @@
     wait_quiet(300);
   endtask
 
+  // flit sampled on west_flit at the given edge, from an empty west queue
+  task automatic send_at(logic [127:0] flit, longint at);
+    if (west_queue.size() != 0 || cycle > at - 2) fail($sformatf("flit for edge %0d cannot be timed", at));
+    while (cycle < at - 2) @(posedge clk);
+    west_queue.push_back(flit);
+    wait_sent(20);
+    if (local_sampled != at) fail($sformatf("flit for edge %0d sampled at edge %0d", at, local_sampled));
+  endtask
+
+  // a memory write to a word that the small case never reads
+  function automatic logic [127:0] unread_write(int memory);
+    case (memory)
+      POS0:    return {2'd0, UNIT, 8'($urandom_range(255, 8)), 49'd0, 31'($urandom), 32'($urandom)};
+      TOPO0:   return config_flit(16'($urandom_range(16'h00FF, 16'h0006)), 64'($urandom));
+      TOPO1:   return config_flit(16'($urandom_range(16'h01FF, 16'h0100)), 64'($urandom));
+      default: return config_flit(16'($urandom_range(16'h02FF, 16'h02C0)), {$urandom, $urandom});
+    endcase
+  endfunction
+
+  task automatic timed_start(output longint start_edge);
+    start_step("small");
+    wait_sent(100);
+    start_edge = start_sent;
+  endtask
+
+  // the predicted flag must be the case's, and the status flit carries it
+  task automatic late_case(string what, int wanted);
+    wait_results(4000);
+    if (last_flag != wanted) fail($sformatf("late-write case gives flag %0d, expected %0d: %s", last_flag, wanted, what));
+    note($sformatf("late-write flag %0d: %s", wanted, what));
+    wait_quiet(300);
+  endtask
+
+  function automatic int phase_count(string phase);
+    return phase_writes.exists(phase) ? phase_writes[phase] : 0;
+  endfunction
+
+  // late-write flag at the edges of COMPUTE, on the small case
+  task automatic test_late_write();
+    logic [127:0] flits [$];
+    logic [127:0] registers [$];
+    longint start_edge;
+    longint span;
+    longint clear_span;
+    int cleared;
+    int idled;
+    int memory;
+    string label;
+
+    read_case("small", "load", flits);
+    foreach (flits[i]) if (flits[i][127:126] == 2'd1 && flits[i][119:104] >= 16'h0400) registers.push_back(flits[i]);
+
+    // load during CLEAR and IDLE
+    east_wait = $urandom_range(8, 0);
+    run_case("small", 4000);
+    if (phase_count("CLEAR") == 0 || phase_count("IDLE") == 0)
+      fail($sformatf("load made %0d writes in CLEAR and %0d in IDLE", phase_count("CLEAR"), phase_count("IDLE")));
+    late_case($sformatf("%0d writes in CLEAR and %0d in IDLE before the start", phase_count("CLEAR"), phase_count("IDLE")), 0);
+
+    // length of COMPUTE
+    timed_start(start_edge);
+    wait_results(4000);
+    span = last_end - start_edge;
+    if (last_first != start_edge + 4)
+      fail($sformatf("start flit at edge %0d, first cycle of COMPUTE ends at edge %0d", start_edge, last_first));
+    if (first_force != last_end + 5)
+      fail($sformatf("last cycle of COMPUTE ends at edge %0d, first force flit at edge %0d", last_end, first_force));
+    late_case($sformatf("no local write, COMPUTE from edge n + 4 to n + %0d, first force flit at n + %0d", span, span + 5), 0);
+
+    // one memory of each kind in the middle of COMPUTE
+    for (int kind = 0; kind < 4; kind++) begin
+      memory = kind == 0 ? POS0 : kind == 1 ? TOPO0 : kind == 2 ? TOPO1 : TABLE;
+      label = memory == POS0 ? "position" : hbu_sram_access::name(memory);
+      timed_start(start_edge);
+      send_at(unread_write(memory), start_edge + span / 2);
+      wait_results(4000);
+      if (last_write_phase != "COMPUTE") fail($sformatf("%s write applied in %s", label, last_write_phase));
+      late_case($sformatf("%s write at edge n + %0d, in COMPUTE", label, last_write - start_edge), 1);
+      if (kind == 0) begin
+        timed_start(start_edge);
+        late_case("next step without a write, flag cleared", 0);
+      end
+    end
+
+    // register and unmapped writes
+    timed_start(start_edge);
+    send_at(registers[$urandom_range(registers.size() - 1, 0)], start_edge + span / 2);
+    send(config_flit(16'h0300 + 16'($urandom_range(255, 0)), {$urandom, $urandom}));
+    send(config_flit(16'($urandom_range(16'hFFFF, 16'h0405)), {$urandom, $urandom}));
+    wait_results(4000);
+    if (last_write > start_edge) fail($sformatf("memory write at edge %0d in a step without one", last_write));
+    late_case("register write and two writes outside the map in COMPUTE", 0);
+
+    // first cycle of COMPUTE and the edge before it
+    start_step("small");
+    send(unread_write(TABLE));
+    wait_sent(100);
+    start_edge = start_sent;
+    wait_results(4000);
+    if (last_write != start_edge + 4 || last_first != start_edge + 4)
+      fail($sformatf("write at edge %0d, first cycle of COMPUTE ends at edge %0d, start flit at %0d", last_write,
+                     last_first, start_edge));
+    late_case("table write sampled at edge n + 1, applied at n + 4 in the first cycle of COMPUTE", 1);
+
+    send(unread_write(TABLE));
+    start_step("small");
+    wait_sent(100);
+    start_edge = start_sent;
+    wait_results(4000);
+    if (last_write != start_edge + 2 || last_first != start_edge + 4)
+      fail($sformatf("write at edge %0d, first cycle of COMPUTE ends at edge %0d, start flit at %0d", last_write,
+                     last_first, start_edge));
+    late_case("table write sampled at edge n - 1, applied at n + 2 in IDLE", 0);
+
+    // last cycle of COMPUTE and the edge after it
+    timed_start(start_edge);
+    send_at(unread_write(POS0), start_edge + span - 3);
+    wait_results(4000);
+    if (last_write != last_end || last_end != start_edge + span)
+      fail($sformatf("write at edge %0d, last cycle of COMPUTE ends at edge %0d", last_write, last_end));
+    late_case($sformatf("position write sampled at edge n + %0d, applied at d in the last cycle of COMPUTE", span - 3), 1);
+
+    timed_start(start_edge);
+    send_at(unread_write(POS0), start_edge + span - 2);
+    wait_results(4000);
+    if (last_write != last_end + 1 || last_end != start_edge + span)
+      fail($sformatf("write at edge %0d, last cycle of COMPUTE ends at edge %0d", last_write, last_end));
+    late_case($sformatf("position write sampled at edge n + %0d, applied at d + 1 in DRAIN", span - 2), 0);
+
+    // DRAIN and IDLE
+    timed_start(start_edge);
+    send_at(unread_write(TOPO0), start_edge + span + 3 + longint'($urandom_range(200, 20)));
+    send(unread_write(TABLE));
+    wait_results(4000);
+    if (last_write_phase != "DRAIN") fail($sformatf("write applied in %s", last_write_phase));
+    late_case("topology and table writes in DRAIN", 0);
+
+    idled = phase_count("IDLE");
+    repeat (3) send(unread_write($urandom_range(1, 0) != 0 ? POS0 : TABLE));
+    wait_quiet(300);
+    timed_start(start_edge);
+    if (phase_count("IDLE") != idled + 3) fail("writes before the start not applied in IDLE");
+    late_case("three writes in IDLE", 0);
+
+    // A reset in COMPUTE after a late write, then a start held in CLEAR. CLEAR
+    // ends at edge c, a fixed count of edges after the reset, and the held
+    // start makes the cycle ending at c + 2 the first of COMPUTE.
+    for (int round = 0; round < 3; round++) begin
+      timed_start(start_edge);
+      send_at(unread_write(TABLE), start_edge + span / 2 - 8);
+      while (last_write < start_edge && cycle < start_edge + span) @(posedge clk);
+      cycles(2);
+      if (!step_running || last_write_phase != "COMPUTE") fail("reset not in COMPUTE after the late write");
+      unit_reset(RESET_MIN, 0);
+      cleared = phase_count("CLEAR");
+      if (round == 0) send(unread_write(POS0));
+      foreach (registers[i]) send(registers[i]);
+      start_step("small");
+      wait_sent(400);
+      if (round != 0) send_at(unread_write(TOPO1), release_cycle + clear_span - 3 + round);
+      wait_results(4000);
+      if (round == 0) clear_span = clear_end - release_cycle;
+      if (clear_end != release_cycle + clear_span || last_first != clear_end + 2)
+        fail($sformatf("CLEAR ends at edge %0d, %0d after the reset, first cycle of COMPUTE at edge %0d", clear_end,
+                       clear_end - release_cycle, last_first));
+      case (round)
+        0: begin
+          if (phase_count("CLEAR") != cleared + 1) fail("position write not applied in CLEAR");
+          late_case("reset after a late write, position write in CLEAR, start held until CLEAR ends at edge c", 0);
+        end
+        1: begin
+          if (last_write != clear_end + 1) fail($sformatf("write at edge %0d, CLEAR ends at %0d", last_write, clear_end));
+          late_case("reset after a late write, topology write at edge c + 1, where the held start begins the step", 0);
+        end
+        default: begin
+          if (last_write != clear_end + 2) fail($sformatf("write at edge %0d, CLEAR ends at %0d", last_write, clear_end));
+          late_case("reset after a late write, topology write at edge c + 2, in the first cycle of COMPUTE", 1);
+        end
+      endcase
+    end
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload":      test_workload();
@@ -1106,6 +1562,7 @@
       "arbitration":   test_arbitration();
       "surplus":       test_surplus();
       "reset_sweep":   test_reset_sweep();
+      "late_write":    test_late_write();
       default: fail({"unknown test ", test_name});
     endcase
   endtask
@@ -1130,6 +1587,7 @@
     settle_memories();
     note($sformatf("%0d pass-through flits (%0d timed), %0d own flits, %0d arbitrations, %0d resets", passed_total,
                    bound_total, own_seen, rr_total, resets_done));
+    note($sformatf("late-write flag set in %0d steps and clear in %0d", flags_set, flags_clear));
 
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
