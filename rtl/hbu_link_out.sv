// =============================================================================
// hbu_link_out.sv : east arbiter, credit counter and port register
// =============================================================================

module hbu_link_out
  import hbu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 pass_valid,
  input  logic [FLIT_BITS-1:0] pass_flit,
  output logic                 pass_pop,

  input  logic                 own_valid,
  input  logic [FLIT_BITS-1:0] own_flit,
  output logic                 own_pop,

  output logic [FLIT_BITS-1:0] east_flit,
  output logic                 east_valid,
  input  logic                 east_credit
);

  logic       control_clk;
  logic       flit_clk;
  logic       east_credit_q;
  logic [3:0] credits;
  logic       send;
  logic       grant_own;
  logic       last_own;

  hbu_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  hbu_clock_gate u_gate_flit (
    .clk         (clk),
    .enable      (send || reset),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  // ---------------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------------
  assign send      = (credits != 4'd0) && (pass_valid || own_valid);
  assign grant_own = own_valid && (!pass_valid || !last_own);
  assign pass_pop  = send && !grant_own;
  assign own_pop   = send && grant_own;

  // ---------------------------------------------------------------------------
  // East credit counter
  // ---------------------------------------------------------------------------
  // The counter starts at 0 and saturates at 8, because the receiver issues
  // every credit after its own reset.
  always_ff @(posedge control_clk) begin
    if (reset) begin
      east_credit_q <= 1'b0;
      credits       <= '0;
      last_own      <= 1'b0;
    end else begin
      east_credit_q <= east_credit;
      if (east_credit_q && !send && credits != 4'(CREDITS)) begin
        credits <= credits + 4'd1;
      end else if (send && !east_credit_q) begin
        credits <= credits - 4'd1;
      end
      if (send) begin
        last_own <= grant_own;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // East port register
  // ---------------------------------------------------------------------------
  always_ff @(posedge control_clk) begin
    if (reset) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= send;
    end
  end

  always_ff @(posedge flit_clk) begin
    if (reset) begin
      east_flit <= '0;
    end else if (grant_own) begin
      east_flit <= own_flit;
    end else begin
      east_flit <= pass_flit;
    end
  end

endmodule
