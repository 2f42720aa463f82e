// =============================================================================
// hbu_force_register.sv : clock-gated register bank of the force pipeline
// =============================================================================

module hbu_force_register #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // The gate stays open during reset, because the reset is synchronous.
  hbu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (RESET && reset) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
