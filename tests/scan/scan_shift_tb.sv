// =============================================================================
// scan_shift_tb.sv : scan shift of the hbu netlist
// =============================================================================

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS     = 16;
  localparam int MAX_CYCLES = 16384;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic              clk         = 1'b0;
  logic              rst_n       = 1'b1;
  logic [5:0]        unit_id     = 6'd13;
  logic              scan_en     = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  logic [CHAINS-1:0] scan_out;
  logic [127:0]      west_flit   = '0;
  logic              west_valid  = 1'b0;
  logic              west_credit;
  logic [127:0]      east_flit;
  logic              east_valid;
  logic              east_credit = 1'b0;

  hbu dut (.*);

  // Shift clock of 100 MHz
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // scan_in changes on the falling edge, so every flop takes a settled value
  // on the rising edge. scan_out is sampled on the falling edge before the
  // next word is driven, and sample N follows the Nth rising edge.
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string             stimulus_file;
  string             response_file;
  int                cycles;
  int                response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +stimulus, +response and +cycles are required");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles, at most %0d", cycles, MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    end

    scan_in = stimulus[0];
    $fdisplay(response, "%b", scan_out);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      if (cycle < cycles) begin
        scan_in = stimulus[cycle];
      end
    end
    $fclose(response);
    $finish;
  end

endmodule
