// =============================================================================
// hbu_force_tb.sv : unit testbench of the force pipeline
// =============================================================================

`timescale 1ns / 1ps

module hbu_force_tb;

  import hbu_pkg::*;

  localparam int TRIPLET = 0;
  localparam int TABLE   = 1;
  localparam int CONFIG  = 2;
  localparam int GAP     = 3;
  localparam int RESET   = 4;

  typedef struct {
    logic [28:0] force_d [3];
    logic [28:0] force_h [3];
    logic [28:0] force_a [3];
    logic [15:0] energy;
    logic [2:0]  outcome;
    logic [7:0]  donor;
    logic [7:0]  hydrogen;
    logic [7:0]  acceptor;
    longint      issued;
    int          line;
  } expected_t;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic               clk = 1'b0;
  logic               reset = 1'b1;
  logic               scan_en = 1'b0;
  logic               in_valid = 1'b0;
  logic signed [15:0] d1 [3];
  logic signed [15:0] d2 [3];
  logic               in_skip;
  logic               in_out_of_range;
  logic [2:0]         in_class;
  logic [7:0]         in_donor;
  logic [7:0]         in_hydrogen;
  logic [7:0]         in_acceptor;
  logic [31:0]        s_min = '0;
  logic [4:0]         shift = '0;
  logic               table_read;
  logic [7:0]         table_address;
  logic [63:0]        table_data;
  logic               out_valid;
  logic signed [28:0] force_d [3];
  logic signed [28:0] force_h [3];
  logic signed [28:0] force_a [3];
  logic signed [15:0] energy;
  logic [2:0]         outcome;
  logic [7:0]         out_donor;
  logic [7:0]         out_hydrogen;
  logic [7:0]         out_acceptor;
  logic               busy;

  hbu_force u_force (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .d1              (d1),
    .d2              (d2),
    .in_skip         (in_skip),
    .in_out_of_range (in_out_of_range),
    .in_class        (in_class),
    .in_donor        (in_donor),
    .in_hydrogen     (in_hydrogen),
    .in_acceptor     (in_acceptor),
    .s_min           (s_min),
    .shift           (shift),
    .table_read      (table_read),
    .table_address   (table_address),
    .table_data      (table_data),
    .out_valid       (out_valid),
    .force_d         (force_d),
    .force_h         (force_h),
    .force_a         (force_a),
    .energy          (energy),
    .outcome         (outcome),
    .out_donor       (out_donor),
    .out_hydrogen    (out_hydrogen),
    .out_acceptor    (out_acceptor),
    .busy            (busy)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Table memory
  // ---------------------------------------------------------------------------
  // Read data is valid only in the cycle after a read, and random otherwise.
  logic [63:0] table_memory [256];

  always @(posedge clk) begin
    if (table_read) begin
      table_data <= table_memory[table_address];
    end else begin
      table_data <= {$urandom, $urandom};
    end
  end

  // ---------------------------------------------------------------------------
  // Result check
  // ---------------------------------------------------------------------------
  expected_t expected [$];
  longint    cycle = 0;
  int        checked = 0;
  int        errors = 0;

  function automatic bit same(expected_t want);
    bit result;
    result = energy === want.energy && outcome === want.outcome;
    result &= out_donor === want.donor && out_hydrogen === want.hydrogen && out_acceptor === want.acceptor;
    for (int axis = 0; axis < 3; axis++) begin
      result &= force_d[axis] === want.force_d[axis];
      result &= force_h[axis] === want.force_h[axis];
      result &= force_a[axis] === want.force_a[axis];
    end
    return result;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (out_valid !== 1'b0) begin
      if (expected.size() == 0) begin
        $display("ERROR: result without a triplet in cycle %0d", cycle);
        errors++;
      end else begin
        expected_t want;
        want = expected.pop_front();
        checked++;
        if (cycle - want.issued != FORCE_LATENCY) begin
          $display("ERROR: line %0d: latency %0d, expected %0d", want.line, cycle - want.issued, FORCE_LATENCY);
          errors++;
        end
        if (!same(want)) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR: line %0d: outcome %0d/%0d energy %h/%h d %h %h %h / %h %h %h h %h %h %h / %h %h %h a %h %h %h / %h %h %h",
                   want.line, outcome, want.outcome, energy, want.energy,
                   force_d[0], force_d[1], force_d[2], want.force_d[0], want.force_d[1], want.force_d[2],
                   force_h[0], force_h[1], force_h[2], want.force_h[0], want.force_h[1], want.force_h[2],
                   force_a[0], force_a[1], force_a[2], want.force_a[0], want.force_a[1], want.force_a[2]);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge, so that no clock gate of the design
  // races with them.
  task automatic scramble();
    for (int axis = 0; axis < 3; axis++) begin
      d1[axis] <= 16'($urandom);
      d2[axis] <= 16'($urandom);
    end
    in_skip <= 1'($urandom);
    in_out_of_range <= 1'($urandom);
    in_class <= 3'($urandom);
    in_donor <= 8'($urandom);
    in_hydrogen <= 8'($urandom);
    in_acceptor <= 8'($urandom);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (busy !== 1'b0 || in_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * FORCE_LATENCY) begin
        $fatal(1, "busy stays asserted");
      end
    end
  endtask

  function automatic logic [63:0] field(int handle);
    logic [63:0] value;
    void'($fscanf(handle, "%h", value));
    return value;
  endfunction

  initial begin
    string     path;
    int        handle;
    int        line;
    int        triplets;
    int        code;
    expected_t want;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "force_vectors.txt";
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    scramble();
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    @(negedge clk);

    line = 0;
    triplets = 0;
    while ($fscanf(handle, "%h", code) == 1) begin
      line++;
      case (code)
        TRIPLET: begin
          for (int axis = 0; axis < 3; axis++) begin
            d1[axis] <= 16'(field(handle));
          end
          for (int axis = 0; axis < 3; axis++) begin
            d2[axis] <= 16'(field(handle));
          end
          in_skip <= 1'(field(handle));
          in_out_of_range <= 1'(field(handle));
          in_class <= 3'(field(handle));
          want.donor = 8'(field(handle));
          want.hydrogen = 8'(field(handle));
          want.acceptor = 8'(field(handle));
          in_donor <= want.donor;
          in_hydrogen <= want.hydrogen;
          in_acceptor <= want.acceptor;
          for (int axis = 0; axis < 3; axis++) begin
            want.force_d[axis] = 29'(field(handle));
          end
          for (int axis = 0; axis < 3; axis++) begin
            want.force_h[axis] = 29'(field(handle));
          end
          for (int axis = 0; axis < 3; axis++) begin
            want.force_a[axis] = 29'(field(handle));
          end
          want.energy = 16'(field(handle));
          want.outcome = 3'(field(handle));
          want.line = line;
          want.issued = cycle;
          expected.push_back(want);
          in_valid <= 1'b1;
          @(negedge clk);
          triplets++;
          in_valid <= 1'b0;
          scramble();
          repeat (INTERVAL - 1) @(negedge clk);
        end
        TABLE: begin
          logic [7:0] address;
          drain();
          address = 8'(field(handle));
          table_memory[address] = field(handle);
        end
        CONFIG: begin
          drain();
          s_min <= 32'(field(handle));
          shift <= 5'(field(handle));
          @(negedge clk);
        end
        GAP: begin
          repeat (int'(field(handle))) @(negedge clk);
        end
        RESET: begin
          int length;
          length = int'(field(handle));
          reset <= 1'b1;
          repeat (length) @(negedge clk);
          expected.delete();
          reset <= 1'b0;
          @(negedge clk);
        end
        default: begin
          $fatal(1, "line %0d: unknown command %0d", line, code);
        end
      endcase
    end

    drain();
    repeat (4) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d results missing", expected.size());
      errors += expected.size();
    end
    $display("INTERVAL %0d, FORCE_LATENCY %0d, %0d triplets issued", INTERVAL, FORCE_LATENCY, triplets);
    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors != 0) begin
      $fatal(1, "hbu_force mismatches");
    end
    $finish;
  end

endmodule
