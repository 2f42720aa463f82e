// =============================================================================
// hbu_force_delay.sv : hold a pipeline value until its readers
// =============================================================================

// A value is first visible in cycle FROM after the triplet's in_valid and
// holds for HOLD cycles. The readers sample it from cycle FIRST to cycle
// LAST, and LAST - FIRST must be less than INTERVAL. Each register holds for
// INTERVAL cycles. The first one loads in the last cycle of the value, the
// next ones INTERVAL apart, and the last one no later than cycle FIRST - 1.

module hbu_force_delay #(
  parameter int WIDTH    = 1,
  parameter int INTERVAL = 2,
  parameter int DEPTH    = 1,
  parameter int FROM     = 0,
  parameter int HOLD     = INTERVAL,
  parameter int FIRST    = 0,
  parameter int LAST     = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [DEPTH:0]   stage_valid,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam bit DIRECT = (FIRST >= FROM) && (LAST <= FROM + HOLD - 1);
  localparam int START  = (FROM + HOLD - 1 < FIRST - 1) ? FROM + HOLD - 1 : FIRST - 1;
  localparam int SPAN   = LAST - INTERVAL - START;
  localparam int COUNT  = DIRECT ? 0 : 1 + (SPAN > 0 ? (SPAN + INTERVAL - 1) / INTERVAL : 0);

  if (DIRECT) begin : g_direct
    assign q = d;
  end else begin : g_chain
    logic [WIDTH-1:0] stage [COUNT+1];

    assign stage[0] = d;

    for (genvar index = 0; index < COUNT; index++) begin : g_stage
      localparam int LOAD = (START + index * INTERVAL < FIRST - 1) ? START + index * INTERVAL : FIRST - 1;

      hbu_force_register #(
        .WIDTH (WIDTH)
      ) u_stage (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (stage_valid[LOAD]),
        .d       (stage[index]),
        .q       (stage[index+1])
      );
    end

    assign q = stage[COUNT];
  end

endmodule
