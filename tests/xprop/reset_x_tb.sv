// =============================================================================
// reset_x_tb.sv : unknown control outputs after reset
// =============================================================================

module reset_x_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam logic [5:0] UNIT         = 6'd13;
  localparam int         RESET_CYCLES = 16;
  localparam int         RUN_CYCLES   = 520;
  localparam int         CREDITS      = 8;
  localparam int         CREDIT_DELAY = 17;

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

  always #0.4705 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Flits
  // ---------------------------------------------------------------------------
  // Two bursts, one during CLEAR and one after it. Position and configuration
  // flits for this unit are written locally, and the rest pass east.
  function automatic logic [127:0] flit(int index);
    case (index)
      0:       return {2'd2, 6'd5,  120'h0000_1111_2222_3333_4444_5555_6666_77};
      1:       return {2'd0, UNIT,  8'd7, 49'd0, 21'd300, 21'd200, 21'd100};
      2:       return {2'd0, 6'd20, 8'd3, 49'd0, 21'd3, 21'd2, 21'd1};
      3:       return {2'd3, 6'd9,  120'hF0F0_0F0F_A5A5_5A5A_C3C3_3C3C_9696_69};
      4:       return {2'd1, UNIT,  16'h0402, 40'd0, 64'd8};
      5:       return {2'd2, 6'd62, 120'h8000_0000_0000_0000_0000_0000_0000_01};
      6:       return {2'd1, 6'd14, 16'h0400, 40'd0, 64'd1};
      default: return {2'd2, 6'd0,  120'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FF};
    endcase
  endfunction

  function automatic bit passes(logic [127:0] value);
    return !(value[127:126] inside {2'd0, 2'd1} && value[125:120] == UNIT);
  endfunction

  // ---------------------------------------------------------------------------
  // Neighbours
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge and outputs are sampled there too, so the
  // values seen are those of the next rising edge. A credit seen on a falling
  // edge is spent from the next one on.
  int             cycle;
  int             release_edge = RESET_CYCLES + 1;
  int             west_credits;
  int             next_flit;
  int             east_owed;
  logic [127:0]   expected [$];
  int             pass_sent;
  int             pass_received;
  int             pass_matched;
  int             last_unknown_valid   = -1;
  int             last_unknown_credit  = -1;
  int             last_unknown_scan    = -1;
  int             unknown_flit_cycles;
  int             report;
  string          report_file;

  initial begin
    if (!$value$plusargs("report=%s", report_file)) begin
      $fatal(1, "reset_x_tb: +report is required");
    end
    report = $fopen(report_file, "w");
    if (report == 0) begin
      $fatal(1, "reset_x_tb: cannot write %s", report_file);
    end

    for (cycle = 1; cycle <= release_edge + RUN_CYCLES; cycle++) begin
      @(negedge clk);

      // Reset of minimum length
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
      end

      // Outputs
      if ($isunknown(east_valid)) last_unknown_valid = cycle;
      if ($isunknown(west_credit)) last_unknown_credit = cycle;
      if ($isunknown(scan_out)) last_unknown_scan = cycle;
      if (east_valid === 1'b1 && $isunknown(east_flit)) unknown_flit_cycles++;
      if (east_valid === 1'b1 && cycle > release_edge) begin
        pass_received++;
        if (expected.size() > 0 && east_flit === expected[0]) begin
          pass_matched++;
          void'(expected.pop_front());
        end
        east_owed++;
      end

      // West neighbour
      west_valid = 1'b0;
      west_flit  = '0;
      if ((cycle >= release_edge + 40 && next_flit < 4) || (cycle >= release_edge + 300 && next_flit < 8)) begin
        if (west_credits > 0) begin
          west_flit  = flit(next_flit);
          west_valid = 1'b1;
          west_credits--;
          if (passes(west_flit)) begin
            expected.push_back(west_flit);
            pass_sent++;
          end
          next_flit++;
        end
      end
      if (west_credit === 1'b1) begin
        west_credits++;
      end

      // East neighbour
      east_credit = 1'b0;
      if (cycle >= release_edge + CREDIT_DELAY && cycle < release_edge + CREDIT_DELAY + CREDITS) begin
        east_credit = 1'b1;
      end else if (east_owed > 0 && cycle >= release_edge + CREDIT_DELAY + CREDITS) begin
        east_credit = 1'b1;
        east_owed--;
      end
    end

    $fdisplay(report, "release_edge %0d", release_edge);
    $fdisplay(report, "last_edge %0d", cycle - 1);
    $fdisplay(report, "last_unknown east_valid %0d", last_unknown_valid);
    $fdisplay(report, "last_unknown west_credit %0d", last_unknown_credit);
    $fdisplay(report, "last_unknown scan_out %0d", last_unknown_scan);
    for (int chain = 0; chain < 16; chain++) begin
      $fdisplay(report, "unknown_at_end scan_out[%0d] %0d", chain, $isunknown(scan_out[chain]));
    end
    $fdisplay(report, "unknown_flit_cycles %0d", unknown_flit_cycles);
    $fdisplay(report, "flits_sent %0d", next_flit);
    $fdisplay(report, "pass_sent %0d", pass_sent);
    $fdisplay(report, "pass_received %0d", pass_received);
    $fdisplay(report, "pass_matched %0d", pass_matched);
    $fclose(report);
    $finish;
  end

endmodule
