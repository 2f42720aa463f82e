// =============================================================================
// hbu_tb.sv : self-checking top-level testbench of the HBU
// =============================================================================

module hbu_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import hbu_pkg::INTERVAL;
  import hbu_sram_access::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam logic [5:0]   UNIT          = 6'd13;
  localparam int           CREDITS       = 8;
  localparam int           RESET_MIN     = 16;
  localparam int           CLEAR_CYCLES  = 256;
  localparam int           CREDIT_EARLY  = 16;
  localparam int           CREDIT_LATE   = 18;
  localparam int           PASS_LIMIT    = 4;
  localparam int           BUFFER_LINES  = 2048;
  localparam logic [127:0] START_FLIT    = {2'd1, UNIT, 16'h0400, 40'd0, 64'd1};
  localparam int           TRIPLETS      = 512;
  localparam int           BANK_WORDS    = 256;

  typedef enum int {EAGER, HOLD, TRICKLE, RANDOM} credit_policy_t;

  typedef struct {
    logic [127:0] flit;
    longint       sent;
    bit           bound;
  } pass_entry_t;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic [5:0]   unit_id     = UNIT;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;
  logic [127:0] west_flit   = '0;
  logic         west_valid  = 1'b0;
  logic         west_credit;
  logic [127:0] east_flit;
  logic         east_valid;
  logic         east_credit = 1'b0;

  hbu dut (.*);

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  real     period_ns     = 0.941;
  int      seed          = 1;
  string   test_name     = "workload";
  string   case_dir      = "tests/cases";
  longint  cycle         = 0;
  longint  watchdog      = 40000;
  int      errors        = 0;

  // reset drive history: rst_n as driven on the two previous falling edges
  int      reset_left    = RESET_MIN;
  bit      reset_lone    = 1'b0;
  logic    drive_1       = 1'b0;
  logic    drive_2       = 1'b0;
  longint  reset_cycle   = 0;
  longint  release_cycle = 0;
  int      resets_done   = 0;
  int      flushes       = 0;

  // west side, the bench as sender
  logic [127:0] west_queue [$];
  int      west_credits  = 0;
  int      west_late     = 0;
  bit      neighbour     = 1'b0;
  bit      west_hold     = 1'b0;
  bit      release_hold  = 1'b0;
  int      west_gap      = 0;
  bit      west_noise    = 1'b1;
  bit      predict_full  = 1'b0;
  bit      bound_forced  = 1'b0;
  int      epoch_pulses  = 0;
  int      epoch_sent    = 0;
  int      epoch_drops   = 0;
  int      epoch_passed  = 0;
  longint  first_credit  = -1;
  longint  first_sent    = -1;
  longint  last_credit   = -1;
  int      run_length    = 0;

  // east side, the bench as receiver
  credit_policy_t east_policy = EAGER;
  int      east_period   = 4;
  int      east_percent  = 50;
  int      east_owed     = 0;
  int      east_late     = 0;
  longint  east_initial  = -1;
  int      east_wait     = 16;
  int      east_avail    = 0;
  bit      east_line_1   = 1'b0;
  bit      east_line_2   = 1'b0;
  longint  east_last     = 0;

  // scoreboards
  pass_entry_t  pass_expect [$];
  logic [127:0] own_expect  [$];
  logic [127:0] plan_flits  [$];
  int           plan_sizes  [$];
  int      steps_planned = 0;
  int      own_seen      = 0;
  int      own_step_seen = 0;
  longint  last_own      = 0;
  longint  start_sent    = -1;
  longint  first_force   = -1;
  int      pass_max      = 0;
  int      pass_last     = 0;
  int      pass_bound    = -1;
  longint  pass_arrival  = -1;
  bit      stream_check  = 1'b0;
  int      passed_total  = 0;
  int      bound_total   = 0;
  int      rr_total      = 0;

  // round-robin check
  bit      rr_check      = 1'b0;
  int      rr_last       = -1;

  // SRAM enable rule: accesses that the specification still owes
  bit      sram_judged   = 1'b0;
  longint  forfeit_cycle = -1;
  longint  reads_due     [MEMORIES];
  longint  writes_due    [MEMORIES];
  longint  reads_seen    [MEMORIES];
  longint  writes_seen   [MEMORIES];

  logic [127:0] buffer [BUFFER_LINES];

  // ---------------------------------------------------------------------------
  // Messages
  // ---------------------------------------------------------------------------
  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Flits
  // ---------------------------------------------------------------------------
  function automatic logic [127:0] random_bits();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit is_local(logic [127:0] flit);
    return flit[127] == 1'b0 && flit[125:120] == UNIT;
  endfunction

  function automatic logic [127:0] config_flit(logic [15:0] address, logic [63:0] data);
    return {2'd1, UNIT, address, 40'd0, data};
  endfunction

  // a flit that must pass: another unit's load, or any force or status flit
  function automatic logic [127:0] pass_flit();
    logic [127:0] flit;
    flit = random_bits();
    case ($urandom_range(7, 0))
      0, 1:    flit[125:120] = UNIT ^ (6'd1 << $urandom_range(5, 0));
      2:       flit[127:120] = {1'b1, 1'($urandom_range(1, 0)), UNIT};
      default: ;
    endcase
    if (is_local(flit)) flit[125:120] = UNIT ^ 6'd32;
    return flit;
  endfunction

  function automatic string flit_text(logic [127:0] flit);
    return $sformatf("%0d:%02d:%030h", flit[127:126], flit[125:120], flit[119:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor and driver, on the falling edge
  // ---------------------------------------------------------------------------
  // Every port is registered at the pin, so outputs are read and inputs are
  // driven half a cycle away from the edge that moves them.
  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog after %0d cycles", watchdog));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    observe();
    drive();
  end

  task automatic observe();
    bit judged;
    judged = cycle >= 3;

    // a credit pulse reaches the east counter two edges after it was driven
    if (east_line_2 && east_avail < CREDITS) east_avail++;

    // outputs of a unit in reset
    if (judged && ($isunknown(east_valid) || $isunknown(west_credit)))
      fail("east_valid or west_credit unknown");
    if (judged && drive_2 == 1'b0) begin
      if (east_valid) fail("east_valid during reset");
      if (west_credit) fail("west_credit during reset");
    end else if (judged) begin
      if (east_valid) receive_east();
      if (west_credit) receive_credit();
    end

    judge_memories();

    // reset acts
    if (drive_1 == 1'b0 && drive_2 == 1'b1) begin
      reset_cycle = cycle;
      flush_epoch();
      forfeit_cycle = cycle + 1;
    end
    if (cycle == forfeit_cycle) forfeit_accesses();
    if (drive_1 == 1'b1 && drive_2 == 1'b0) begin
      if (!sram_judged) forfeit_accesses();
      sram_judged = 1'b1;
      for (int memory = ACC0; memory <= ACC2; memory++) writes_due[memory] += CLEAR_CYCLES;
      release_cycle = cycle;
      east_initial = cycle + east_wait;
      if (release_hold) west_hold = 0;
      release_hold = 0;
      resets_done++;
    end

    // west credit wait
    if (judged && drive_2 && release_cycle > reset_cycle && first_credit < 0 && cycle > release_cycle + CREDIT_LATE)
      fail($sformatf("no credit %0d cycles after reset at %0d (reset %0d, pulses %0d)", CREDIT_LATE, release_cycle, reset_cycle, epoch_pulses));
  endtask

  task automatic flush_epoch();
    flushes++;
    pass_expect.delete();
    own_expect.delete();
    plan_flits.delete();
    plan_sizes.delete();
    steps_planned = 0;
    epoch_pulses = 0;
    epoch_sent = 0;
    epoch_drops = 0;
    epoch_passed = 0;
    first_credit = -1;
    first_sent = -1;
    last_credit = -1;
    run_length = 0;
    east_avail = 0;
    east_owed = 0;
    east_late = 0;
    east_line_1 = 0;
    east_line_2 = 0;
    east_initial = -1;
    start_sent = -1;
    if (!reset_lone) begin
      west_credits = 0;
      west_late = 0;
    end
  endtask

  // west_credit pulse
  task automatic receive_credit();
    epoch_pulses++;
    if (neighbour) west_late++;
    else if (west_credits < CREDITS) west_credits++;
    if (first_credit < 0) begin
      first_credit = cycle;
      if (cycle - release_cycle < CREDIT_EARLY || cycle - release_cycle > CREDIT_LATE)
        fail($sformatf("first credit %0d cycles after reset, expected %0d to %0d", cycle - release_cycle,
                       CREDIT_EARLY, CREDIT_LATE));
    end
    run_length = last_credit == cycle - 1 ? run_length + 1 : 1;
    if (epoch_pulses <= CREDITS && run_length != epoch_pulses)
      fail("initial credits not on consecutive cycles");
    last_credit = cycle;
    if (epoch_pulses > CREDITS + epoch_sent)
      fail($sformatf("%0d credits returned for %0d flits", epoch_pulses, epoch_sent));
  endtask

  // east_valid: credit, source and content
  task automatic receive_east();
    int source;
    bit both;
    if (east_avail == 0) fail($sformatf("east flit without credit: %s", flit_text(east_flit)));
    else east_avail--;
    if (neighbour) east_late++;
    else east_owed++;
    both = both_waiting();
    source = match_east(east_flit);
    if (rr_check) check_round_robin(source, both);
    east_last = cycle;
  endtask

  // 0 pass-through, 1 own flit, -1 no match
  function automatic int match_east(logic [127:0] flit);
    if (pass_expect.size() != 0 && pass_expect[0].flit == flit) begin
      int latency;
      latency = int'(cycle + 1 - pass_expect[0].sent);
      pass_last = latency;
      if (latency > pass_max) pass_max = latency;
      passed_total++;
      if (pass_expect[0].bound) begin
        bound_total++;
        if (pass_bound < 0) pass_bound = latency;
        if (latency > PASS_LIMIT || latency != pass_bound)
          fail($sformatf("pass-through took %0d cycles, uncontended %0d: %s", latency, pass_bound, flit_text(flit)));
      end
      void'(pass_expect.pop_front());
      epoch_passed++;
      if (stream_check && pass_arrival >= 0 && cycle - pass_arrival > 1)
        fail($sformatf("gap of %0d cycles in a pass-through stream", cycle - pass_arrival - 1));
      pass_arrival = cycle;
      return 0;
    end
    if (own_expect.size() != 0 && own_expect[0] == flit) begin
      if (flit[127:126] == 2'd2 && first_force < 0) first_force = cycle + 1;
      void'(own_expect.pop_front());
      own_seen++;
      own_step_seen++;
      last_own = cycle;
      return 1;
    end
    fail($sformatf("east flit %s matches neither next pass-through %s nor next own %s", flit_text(flit),
                   pass_expect.size() ? flit_text(pass_expect[0].flit) : "(none)",
                   own_expect.size() ? flit_text(own_expect[0]) : "(none)"));
    if (pass_expect.size() != 0) void'(pass_expect.pop_front());
    if (own_expect.size() != 0 && flit[127:126] == own_expect[0][127:126]) void'(own_expect.pop_front());
    return -1;
  endfunction

  // With credits trickling in, both sources are ready at every grant, and the
  // grant must go to the source that did not send the last flit.
  function automatic bit both_waiting();
    bit pass_waiting;
    bit own_waiting;
    pass_waiting = pass_expect.size() != 0 && pass_expect[0].sent + PASS_LIMIT <= cycle;
    own_waiting = own_step_seen != 0 && own_expect.size() != 0 && own_expect[0][127:126] == 2'd2;
    return pass_waiting && own_waiting && cycle - east_last >= 7;
  endfunction

  function automatic void check_round_robin(int source, bit both);
    if (both) rr_total++;
    if (source == rr_last && both)
      fail($sformatf("source %0d granted twice while the other waits", source));
    rr_last = source;
  endfunction

  task automatic drive();
    bit low;

    // reset
    low = reset_left > 0;
    if (low) reset_left--;
    rst_n = !low;

    // east credit
    east_credit = 1'b0;
    if (east_initial >= 0 && cycle >= east_initial) begin
      east_owed += CREDITS;
      east_initial = -1;
    end
    if (low) begin
      east_credit = 1'($urandom_range(1, 0));
    end else if (east_owed > 0) begin
      case (east_policy)
        EAGER:   east_credit = 1'b1;
        TRICKLE: east_credit = cycle % east_period == 0;
        RANDOM:  east_credit = $urandom_range(99, 0) < east_percent;
        default: east_credit = 1'b0;
      endcase
      if (east_credit) east_owed--;
    end
    east_line_2 = east_line_1;
    east_line_1 = east_credit && !low;

    // west flit
    west_valid = 1'b0;
    if (west_noise) west_flit = random_bits();
    if (!west_hold && west_queue.size() != 0 && west_credits > 0 && $urandom_range(99, 0) >= west_gap) begin
      west_valid = 1'b1;
      west_flit = west_queue.pop_front();
      west_credits--;
      sent_west(west_flit, drive_1 && !low);
    end else if (low) begin
      west_valid = 1'($urandom_range(1, 0));
    end

    // a neighbour registers the credit and the flit before it answers
    west_credits = west_credits + west_late < CREDITS ? west_credits + west_late : CREDITS;
    west_late = 0;
    east_owed += east_late;
    east_late = 0;

    drive_2 = drive_1;
    drive_1 = !low;
  endtask

  // bookkeeping of a flit sent; lost when the unit is in reset at the capture
  task automatic sent_west(logic [127:0] flit, bit taken);
    bit bound;
    if (!taken) return;
    if (predict_full && epoch_sent - epoch_passed >= CREDITS) begin
      epoch_drops++;
      return;
    end
    if (epoch_sent == 0) first_sent = cycle;
    epoch_sent++;
    if (is_local(flit)) begin
      expect_write(flit);
      if (flit == START_FLIT) start_plan();
      return;
    end
    bound = bound_forced || pass_expect.size() == 0 && own_expect.size() == 0 && plan_sizes.size() == 0 && east_avail > 0;
    pass_expect.push_back('{flit, cycle + 1, bound});
  endtask

  // the start flit makes its planned results expected
  task automatic start_plan();
    int size;
    // Every start without a plan is followed by a reset, which forfeits
    // whatever this longest step leaves owed.
    if (plan_sizes.size() == 0) begin
      expect_step(TRIPLETS);
      return;
    end
    size = plan_sizes.pop_front();
    if (size != 0) begin
      start_sent = cycle + 1;
      first_force = -1;
      own_step_seen = 0;
    end
    for (int i = 0; i < size; i++) begin
      logic [127:0] flit;
      flit = plan_flits.pop_front();
      if (flit[127:126] == 2'd3) begin
        expect_step(issued(flit));
        flit[105:98] = 8'(steps_planned);
        flit[97:90] = epoch_drops > 255 ? 8'd255 : 8'(epoch_drops);
        steps_planned++;
      end
      own_expect.push_back(flit);
    end
  endtask

  // ---------------------------------------------------------------------------
  // SRAM enable rule
  // ---------------------------------------------------------------------------
  // A macro is enabled only for an access that the specification counts,
  // per triplet, per step in DRAIN, per reset in CLEAR and per local write.
  // An access beyond those still owed fails in the cycle the macro samples it.
  function automatic int issued(logic [127:0] status);
    return int'(status[49:40]) + int'(status[59:50]) + int'(status[69:60]) + int'(status[79:70])
         + int'(status[89:80]);
  endfunction

  function automatic void expect_step(int triplets);
    int low;
    low = triplets < BANK_WORDS ? triplets : BANK_WORDS;
    reads_due[TOPO0] += low;
    reads_due[TOPO1] += triplets - low;
    for (int memory = POS0; memory <= TABLE; memory++) reads_due[memory] += triplets;
    for (int memory = ACC0; memory <= ACC2; memory++) begin
      reads_due[memory] += triplets + BANK_WORDS;
      writes_due[memory] += triplets + BANK_WORDS;
    end
  endfunction

  function automatic void expect_write(logic [127:0] flit);
    if (flit[126] == 1'b0) begin
      for (int memory = POS0; memory <= POS2; memory++) writes_due[memory]++;
    end else begin
      case (flit[119:112])
        8'h00:   writes_due[TOPO0]++;
        8'h01:   writes_due[TOPO1]++;
        8'h02:   writes_due[TABLE]++;
        default: ;
      endcase
    end
  endfunction

  // A reset abandons the step and the queued writes. The macros still see
  // the last accesses of the old state at the edge after reset is sampled.
  function automatic void forfeit_accesses();
    foreach (reads_due[memory]) begin
      reads_due[memory] = 0;
      writes_due[memory] = 0;
    end
  endfunction

  function automatic void judge_memories();
    for (int memory = 0; memory < MEMORIES; memory++) begin
      longint read_count;
      longint write_count;
      read_count = hbu_sram_access::reads[memory] - reads_seen[memory];
      write_count = hbu_sram_access::writes[memory] - writes_seen[memory];
      reads_seen[memory] = hbu_sram_access::reads[memory];
      writes_seen[memory] = hbu_sram_access::writes[memory];
      if (!sram_judged) continue;
      if (read_count > reads_due[memory])
        fail($sformatf("SRAM enable rule: %s enabled for a read that is not due", hbu_sram_access::name(memory)));
      if (write_count > writes_due[memory])
        fail($sformatf("SRAM enable rule: %s enabled for a write that is not due", hbu_sram_access::name(memory)));
      reads_due[memory] = read_count > reads_due[memory] ? 0 : reads_due[memory] - read_count;
      writes_due[memory] = write_count > writes_due[memory] ? 0 : writes_due[memory] - write_count;
    end
  endfunction

  // every access owed has been made, by the macro the design places
  function automatic void settle_memories();
    if (hbu_sram_access::strays != 0 || hbu_sram_access::doubles != 0)
      fail($sformatf("SRAM models report %0d unknown and %0d repeated instances", hbu_sram_access::strays,
                     hbu_sram_access::doubles));
    for (int memory = 0; memory < MEMORIES; memory++) begin
      string name;
      name = hbu_sram_access::name(memory);
      if (hbu_sram_access::paths[memory] == "")
        fail($sformatf("SRAM enable rule: no model reports the accesses of %s", name));
      else if (reads_due[memory] != 0 || writes_due[memory] != 0)
        fail($sformatf("SRAM enable rule: %s made %0d reads and %0d writes fewer than due", name,
                       reads_due[memory], writes_due[memory]));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------------
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic read_case(string name, string part, ref logic [127:0] flits [$]);
    string path;
    path = {case_dir, "/", name, ".", part, ".hex"};
    foreach (buffer[i]) buffer[i] = '1;
    $readmemh(path, buffer);
    flits.delete();
    foreach (buffer[i]) begin
      if (buffer[i] === '1) break;
      flits.push_back(buffer[i]);
    end
    if (flits.size() == 0) fail({"no flits in ", path});
  endtask

  task automatic send(logic [127:0] flit);
    west_queue.push_back(flit);
  endtask

  task automatic send_pass(int count);
    repeat (count) west_queue.push_back(pass_flit());
  endtask

  // configuration flits that must change nothing: unmapped addresses and a
  // CONTROL write without the start bit
  task automatic send_noise(int count);
    repeat (count) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      case ($urandom_range(2, 0))
        0:       west_queue.push_back(config_flit(16'h0300 + 16'($urandom_range(255, 0)), data));
        1:       west_queue.push_back(config_flit(16'($urandom_range(16'hFFFF, 16'h0405)), data));
        default: west_queue.push_back(config_flit(16'h0400, {data[63:1], 1'b0}));
      endcase
    end
  endtask

  task automatic load_case(string name, bit scramble = 0);
    logic [127:0] flits [$];
    read_case(name, "load", flits);
    foreach (flits[i]) west_queue.push_back(scramble ? ignored_bits(flits[i]) : flits[i]);
  endtask

  // random values in every bit that a local flit does not use
  function automatic logic [127:0] ignored_bits(logic [127:0] flit);
    logic [127:0] noise;
    logic [15:0] address;
    noise = random_bits();
    address = flit[119:104];
    if (flit[126] == 1'b0) return {flit[127:112], noise[111:63], flit[62:0]};
    flit[103:64] = noise[103:64];
    if (address < 16'h0200) flit[63:32] = noise[63:32];
    if (address == 16'h0401) flit[63:10] = noise[63:10];
    if (address == 16'h0402) flit[63:9] = noise[63:9];
    if (address == 16'h0403) flit[63:32] = noise[63:32];
    if (address == 16'h0404) flit[63:5] = noise[63:5];
    return flit;
  endfunction

  // start a step whose results are the case's, or an empty plan for a start
  // that merges into one already pending
  task automatic start_step(string name);
    logic [127:0] flits [$];
    if (name != "") read_case(name, "expect", flits);
    foreach (flits[i]) plan_flits.push_back(flits[i]);
    plan_sizes.push_back(flits.size());
    west_queue.push_back(START_FLIT);
  endtask

  // a step after reset, with no triplet and no bead, gives its status alone
  task automatic start_empty();
    plan_flits.push_back({2'd3, UNIT, 120'd0});
    plan_sizes.push_back(1);
    west_queue.push_back(START_FLIT);
  endtask

  // a step of no triplet drains zero sums for the case's beads
  task automatic start_zero(string name);
    logic [127:0] flits [$];
    read_case(name, "expect", flits);
    foreach (flits[i]) plan_flits.push_back({flits[i][127:120], 120'd0});
    plan_sizes.push_back(flits.size());
    west_queue.push_back(config_flit(16'h0401, 64'd0));
    west_queue.push_back(START_FLIT);
  endtask

  task automatic wait_sent(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (west_queue.size() != 0 && cycle < deadline) @(posedge clk);
    if (west_queue.size() != 0) fail($sformatf("%0d flits not sent after %0d cycles", west_queue.size(), limit));
  endtask

  task automatic wait_results(int limit);
    longint deadline;
    deadline = cycle + limit;
    while ((west_queue.size() != 0 || plan_sizes.size() != 0 || own_expect.size() != 0 || pass_expect.size() != 0)
           && cycle < deadline) @(posedge clk);
    if (own_expect.size() != 0 || plan_sizes.size() != 0)
      fail($sformatf("%0d own flits missing after %0d cycles, next %s", own_expect.size(), limit,
                     own_expect.size() ? flit_text(own_expect[0]) : "start"));
    if (pass_expect.size() != 0)
      fail($sformatf("%0d pass-through flits missing, next %s", pass_expect.size(), flit_text(pass_expect[0].flit)));
  endtask

  task automatic wait_passed(int limit);
    longint deadline;
    deadline = cycle + limit;
    while ((west_queue.size() != 0 || pass_expect.size() != 0) && cycle < deadline) @(posedge clk);
    if (pass_expect.size() != 0 || west_queue.size() != 0)
      fail($sformatf("%0d pass-through flits missing after %0d cycles", pass_expect.size() + west_queue.size(), limit));
  endtask

  // every credit back and nothing left in flight
  task automatic wait_quiet(int limit);
    longint deadline;
    wait_results(limit);
    deadline = cycle + limit;
    while (epoch_pulses != CREDITS + epoch_sent && cycle < deadline) @(posedge clk);
    cycles(8);
    if (epoch_pulses != CREDITS + epoch_sent)
      fail($sformatf("%0d credits returned since reset, expected %0d", epoch_pulses, CREDITS + epoch_sent));
  endtask

  // A lone reset leaves the bench's own credits. Unless they are to be kept,
  // the bench spends them on flits that the unit in reset refuses, because a
  // credit kept over the reset lets the bench overrun the unit's queues.
  task automatic unit_reset(int length, bit lone, bit keep = 0);
    int done;
    done = resets_done;
    reset_lone = lone;
    reset_left = length;
    if (lone && !keep) repeat (CREDITS) west_queue.push_front(pass_flit());
    while (resets_done == done) @(posedge clk);
  endtask

  // the unit spends the east credits that it holds, and gets no more
  task automatic hold_east();
    east_policy = HOLD;
    send_pass(east_avail);
    wait_passed(200);
    cycles(4);
    if (east_avail != 0) fail($sformatf("unit still holds %0d east credits", east_avail));
  endtask

  task automatic run_case(string name, int limit);
    load_case(name);
    start_step(name);
    wait_results(limit);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  // sustained list, its figures, and a pass-through flit on an idle link
  task automatic test_workload();
    longint list_cycles;
    longint short_cycles;
    int pass_cycles;

    // An idle link holds its last flit here, so that the activity of this
    // run stands for a real row in the power analysis.
    neighbour = 1;
    west_noise = 0;
    load_case("workload");
    wait_quiet(4000);
    while (cycle < release_cycle + CLEAR_CYCLES) @(posedge clk);
    start_step("workload");
    wait_results(20000);
    list_cycles = first_force - start_sent;

    load_case("workload_short");
    wait_quiet(4000);
    start_step("workload_short");
    wait_results(20000);
    short_cycles = first_force - start_sent;

    wait_quiet(300);
    send_pass(1);
    wait_results(50);
    pass_cycles = pass_last;

    // one flit per cycle with credits answered a cycle late
    stream_check = 1;
    pass_arrival = -1;
    send_pass(64);
    wait_quiet(300);
    stream_check = 0;

    // counts above their limits act as 512 and 256
    load_case("workload");
    send(config_flit(16'h0401, 64'($urandom_range(1023, 513))));
    send(config_flit(16'h0402, 64'($urandom_range(511, 257))));
    start_step("workload");
    wait_results(20000);
    wait_quiet(300);

    if (list_cycles - short_cycles > 256 * INTERVAL)
      fail($sformatf("256 more triplets took %0d cycles at an interval of %0d", list_cycles - short_cycles, INTERVAL));
    $display("FIGURE list_cycles %0d", list_cycles);
    $display("FIGURE short_list_cycles %0d", short_cycles);
    $display("FIGURE interval %0d", INTERVAL);
    $display("FIGURE pass_cycles %0d", pass_cycles);
  endtask

  // lone reset with the queues full, then traffic and a step
  task automatic test_reset_traffic();
    logic [127:0] flits [$];

    east_wait = $urandom_range(12, 0);
    run_case("small", 4000);
    wait_quiet(300);

    // pass-through queue full, east credits withheld
    hold_east();
    send_pass(CREDITS + $urandom_range(6, 0));
    cycles(30);
    if (west_credits != 0) fail("bench still holds credits with the queue full");
    unit_reset(RESET_MIN + $urandom_range(4, 0), 1);
    east_policy = EAGER;
    send_pass(30);
    run_case("small", 4000);
    wait_quiet(300);

    // local and pass-through flits queued during COMPUTE
    read_case("workload_short", "load", flits);
    load_case("workload_short");
    start_step("workload_short");
    wait_sent(4000);
    cycles(20);
    hold_east();
    send_pass(3);
    for (int i = 0; i < 40; i++) send(flits[$urandom_range(flits.size() - 1, 0)]);
    cycles(30 + $urandom_range(20, 0));
    unit_reset(RESET_MIN + $urandom_range(8, 0), 1);
    east_policy = EAGER;
    send_pass(20);
    run_case("small", 4000);
    wait_quiet(300);
  endtask

  // first flit at the first credit after resets at random points
  task automatic test_first_flit();
    east_wait = $urandom_range(8, 0);
    run_case("small", 4000);
    wait_quiet(300);
    for (int round = 0; round < 6; round++) begin
      east_policy = RANDOM;
      east_percent = 60;
      send_pass($urandom_range(20, 4));
      send({2'd0, UNIT, 8'($urandom_range(7, 0)), 49'd0, 31'($urandom), 32'($urandom)});
      send_pass($urandom_range(6, 0));
      cycles($urandom_range(30, 0));
      unit_reset(round < 3 ? RESET_MIN : RESET_MIN + $urandom_range(8, 0), 0);
      west_queue.delete();
      east_policy = EAGER;
      case (round % 3)
        0: begin
          send_pass(1);
          wait_results(200);
        end
        1: begin
          load_case("small");
          start_step("small");
          wait_results(4000);
        end
        default: begin
          start_empty();
          load_case("small");
          start_step("small");
          wait_results(4000);
        end
      endcase
      if (first_sent != first_credit)
        fail($sformatf("first flit sent %0d cycles after the first credit", first_sent - first_credit));
      wait_quiet(300);
    end
  endtask

  // start in the first cycle after reset, and reset in mid-DRAIN
  task automatic test_start_early();
    east_wait = $urandom_range(20, 0);
    start_empty();
    wait_results(2000);
    if (last_own - release_cycle < CLEAR_CYCLES)
      fail($sformatf("status %0d cycles after reset, before CLEAR ended", last_own - release_cycle));
    run_case("small", 4000);
    wait_quiet(300);

    for (int round = 0; round < 3; round++) begin
      int stop;
      stop = $urandom_range(round == 0 ? 1 : 12, 1);
      east_policy = round == 2 ? RANDOM : EAGER;
      load_case("hazards");
      start_step("hazards");
      while (own_step_seen < stop && cycle < start_sent + 20000) @(posedge clk);
      cycles($urandom_range(3, 0));
      unit_reset(RESET_MIN, round == 1);
      west_queue.delete();
      east_policy = EAGER;
      run_case("hazards", 6000);
      wait_quiet(300);
    end

    // A reset soon after a run of start commands leaves none of them pending.
    repeat (CREDITS + 2) send(START_FLIT);
    wait_sent(100);
    cycles($urandom_range(12, 4));
    unit_reset(RESET_MIN, 0);
    west_queue.delete();
    cycles(3 * CLEAR_CYCLES);
    wait_quiet(300);

    // The start comes at the first edge after a lone reset, on a credit that
    // the bench kept. The bench then waits for the 8 initial credits and the
    // start's own, which saturate its counter at the unit's free entries, so
    // that nothing is dropped.
    begin
      int flushed;
      int released;
      flushed = flushes;
      released = resets_done;
      west_hold = 1;
      release_hold = 1;
      reset_lone = 1;
      reset_left = RESET_MIN;
      while (flushes == flushed) @(posedge clk);
      start_empty();
      while (resets_done == released) @(posedge clk);
      if (first_sent != release_cycle) fail("start not sent in the first cycle after reset");
      while (epoch_pulses <= CREDITS && cycle < release_cycle + 100) @(posedge clk);
      cycles(2);
      load_case("edge");
      start_step("edge");
      wait_results(6000);
      if (last_own - release_cycle < 2 * CLEAR_CYCLES)
        fail($sformatf("second step done %0d cycles after reset", last_own - release_cycle));
      wait_quiet(300);
    end
  endtask

  // the next position to put right, else a memory word written again unchanged
  task automatic send_local(ref logic [127:0] repairs [$], ref logic [127:0] fillers [$]);
    logic [127:0] flit;
    if (repairs.size() != 0 && $urandom_range(2, 0) != 0) flit = repairs.pop_front();
    else flit = fillers[$urandom_range(fillers.size() - 1, 0)];
    send(flit);
  endtask

  // pass-through flits behind local writes during COMPUTE
  task automatic test_local_pass();
    logic [127:0] flits [$];
    logic [127:0] repairs [$];
    logic [127:0] fillers [$];
    bit           early [256];
    longint       stop;

    // beads that the first 256 triplets never read
    read_case("workload", "load", flits);
    foreach (early[bead]) early[bead] = 0;
    foreach (flits[i]) begin
      if (flits[i][127:126] == 2'd1 && flits[i][119:104] < 16'h0100) begin
        early[flits[i][7:0]] = 1;
        early[flits[i][15:8]] = 1;
        early[flits[i][23:16]] = 1;
      end
    end
    foreach (flits[i]) if (flits[i][127:126] == 2'd0 && !early[flits[i][119:112]]) repairs.push_back(flits[i]);
    foreach (flits[i]) if (flits[i][127:126] == 2'd0 || flits[i][119:104] < 16'h0400) fillers.push_back(flits[i]);
    note($sformatf("%0d positions written during COMPUTE and read by the next step", repairs.size()));

    // Those positions are spoiled before a 256-triplet step, written back
    // during its COMPUTE, and read by the 512-triplet step after it.
    east_wait = $urandom_range(8, 0);
    load_case("workload_short");
    foreach (repairs[i]) send({repairs[i][127:63], 63'($urandom) ^ repairs[i][62:0]});
    start_step("workload_short");
    wait_sent(4000);
    stop = start_sent + 256 * INTERVAL - 40;
    cycles(20);
    bound_forced = 1;
    while (cycle < stop - 20) begin
      repeat (CREDITS) send_local(repairs, fillers);
      send_pass(1);
      repeat ($urandom_range(3, 0)) send_local(repairs, fillers);
      send_pass($urandom_range(2, 1));
      while (west_queue.size() != 0 && cycle < stop) @(posedge clk);
      if (west_queue.size() != 0) west_hold = 1;
      cycles($urandom_range(4, 0));
    end
    bound_forced = 0;
    west_hold = 0;
    if (repairs.size() != 0) fail($sformatf("%0d positions left for after COMPUTE", repairs.size()));
    note($sformatf("pass-through latency up to %0d cycles behind local writes", pass_max));
    wait_results(4000);
    send(config_flit(16'h0401, 64'd512));
    start_step("workload");
    wait_results(6000);
    wait_quiet(300);
  endtask

  // memories written, accumulated, cleared and written again
  task automatic test_reload();
    east_wait = $urandom_range(24, 0);
    neighbour = 1;
    run_case("reload", 4000);
    load_case("reload2");
    start_step("reload2");
    wait_results(4000);

    // two steps from three starts: the third merges into the pending one
    start_step("reload2");
    wait_sent(200);
    cycles(20);
    start_step("reload2");
    start_step("");
    wait_results(8000);
    cycles(1200);
    send_noise(30);
    run_case("reload", 4000);
    start_zero("reload");
    wait_results(4000);
    wait_quiet(300);

    // A reset with no local write queued keeps the memories, so the
    // registers alone make the step again.
    repeat (3) begin
      logic [127:0] flits [$];
      read_case("reload", "load", flits);
      unit_reset(RESET_MIN + $urandom_range(4, 0), 0);
      foreach (flits[i]) if (flits[i][127:126] == 2'd1 && flits[i][119:104] >= 16'h0400) send(flits[i]);
      start_step("reload");
      wait_results(4000);
      wait_quiet(300);
    end
  endtask

  // edge outcomes and saturation, then repeated beads
  task automatic test_edge();
    east_wait = $urandom_range(24, 0);
    east_policy = RANDOM;
    east_percent = 70;
    west_gap = 20;
    load_case("edge", 1);
    send_pass(20);
    send_noise(20);
    start_step("edge");
    send_pass(20);
    wait_results(6000);
    west_gap = 0;
    east_policy = EAGER;
    neighbour = 1;
    load_case("hazards", 1);
    start_step("hazards");
    wait_results(6000);
    wait_quiet(300);
  endtask

  // round robin on the east port, credit bursts and a saturated counter
  task automatic test_arbitration();
    east_wait = $urandom_range(24, 0);
    load_case("workload_short");
    start_step("workload_short");
    wait_sent(4000);
    while (own_step_seen == 0 && cycle < start_sent + 20000) @(posedge clk);

    east_policy = TRICKLE;
    east_period = 8;
    rr_check = 1;
    send_pass(40);
    while (own_step_seen < 60 && cycle < start_sent + 20000) @(posedge clk);
    rr_check = 0;

    for (int burst = 0; burst < 4; burst++) begin
      east_policy = HOLD;
      send_pass(12);
      cycles($urandom_range(50, 20));
      east_policy = EAGER;
      cycles($urandom_range(12, 4));
    end
    wait_results(8000);
    wait_quiet(300);

    // pulses beyond 8 are ignored
    east_owed += 4;
    cycles(12);
    east_policy = HOLD;
    send_pass(12);
    cycles(60);
    if (pass_expect.size() != 4) fail($sformatf("%0d flits sent east on 8 credits", 12 - pass_expect.size()));
    east_policy = EAGER;
    wait_quiet(300);
  endtask

  // flits beyond 8 held entries dropped after a lone reset
  task automatic test_surplus();
    int stale;
    east_wait = $urandom_range(8, 0);
    run_case("small", 4000);
    wait_quiet(300);

    hold_east();
    stale = $urandom_range(CREDITS - 1, 1);
    send_pass(CREDITS - stale);
    wait_sent(50);
    cycles(10);
    west_hold = 1;
    release_hold = 1;
    predict_full = 1;
    send_pass(stale);
    unit_reset(RESET_MIN + $urandom_range(4, 0), 1, 1);
    wait_sent(stale + 2);
    if (first_sent != release_cycle) fail("stale flits not sent in the first cycle after reset");
    send_pass(CREDITS - stale);
    repeat (stale) begin
      if ($urandom_range(1, 0)) send(START_FLIT);
      else send({2'd0, UNIT, 8'($urandom_range(7, 0)), 49'd0, 31'($urandom), 32'($urandom)});
    end
    wait_sent(100);
    cycles(30);
    if (epoch_drops != stale) fail($sformatf("bench dropped %0d, expected %0d", epoch_drops, stale));
    if (epoch_pulses != CREDITS) fail($sformatf("%0d credits with every entry held", epoch_pulses));
    predict_full = 0;
    east_policy = EAGER;
    wait_quiet(300);
    send_pass(20);
    run_case("small", 4000);
    wait_quiet(300);
    note($sformatf("%0d flits dropped after the lone reset", stale));
  endtask

  // minimum resets at each cycle of a transfer, alone and with the row
  task automatic test_reset_sweep();
    east_wait = $urandom_range(6, 0);
    run_case("small", 4000);
    wait_quiet(300);
    for (int offset = 1; offset <= 14; offset++) begin
      bit lone;
      lone = 1'(offset % 2);
      send_pass(3);
      send(config_flit(16'h0404, 64'($urandom_range(31, 0))));
      send_pass(1);
      while (west_queue.size() == 5) @(posedge clk);
      cycles(offset - 1);
      unit_reset(RESET_MIN, lone);
      if (!lone) west_queue.delete();
      send_pass(4);
      wait_quiet(400);
    end
    run_case("small", 4000);
    wait_quiet(300);
  endtask

  task automatic run_test();
    case (test_name)
      "workload":      test_workload();
      "reset_traffic": test_reset_traffic();
      "first_flit":    test_first_flit();
      "start_early":   test_start_early();
      "local_pass":    test_local_pass();
      "reload":        test_reload();
      "edge":          test_edge();
      "arbitration":   test_arbitration();
      "surplus":       test_surplus();
      "reset_sweep":   test_reset_sweep();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($urandom(seed));
    note($sformatf("test %s seed %0d period %0.3f ns", test_name, seed, period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    west_queue.delete();
    pass_expect.delete();
    own_expect.delete();
    east_wait = CREDIT_EARLY + $urandom_range(8, 0);
    while (resets_done == 0) @(posedge clk);

    run_test();
    settle_memories();
    note($sformatf("%0d pass-through flits (%0d timed), %0d own flits, %0d arbitrations, %0d resets", passed_total,
                   bound_total, own_seen, rr_total, resets_done));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
