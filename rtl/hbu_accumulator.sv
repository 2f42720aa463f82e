// =============================================================================
// hbu_accumulator.sv : read-modify-write loop of one role bank
// =============================================================================

module hbu_accumulator
  import hbu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         update_valid,
  input  logic [7:0]                   update_address,
  input  logic signed [FORCE_BITS-1:0] update_force [3],

  input  logic                         access_read,
  input  logic                         access_write,
  input  logic                         access_capture,
  input  logic [7:0]                   access_address,

  output logic                         bank_enable,
  output logic                         bank_write,
  output logic [7:0]                   bank_address,
  output logic [127:0]                 bank_write_data,
  input  logic [127:0]                 bank_read_data,

  output logic [3*ACC_BITS-1:0]        sum,
  output logic                         busy
);

  logic                         control_clk;
  logic                         update_clk;
  logic                         sum_clk;
  logic                         pending;
  logic [7:0]                   pending_address;
  logic signed [FORCE_BITS-1:0] pending_force [3];
  logic                         hit;
  logic [7:0]                   sum_address;
  logic                         sum_valid;
  logic                         sum_new;
  logic                         write_due;
  logic                         rmw_write;
  logic [3*ACC_BITS-1:0]        operand;
  logic [3*ACC_BITS-1:0]        addend;
  logic [3*ACC_BITS-1:0]        sum_next;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  hbu_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  hbu_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (update_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  hbu_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (pending || access_capture || reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // ---------------------------------------------------------------------------
  // Update register and hazard compare
  // ---------------------------------------------------------------------------
  // The compare is registered, so the forward select is a flop output and
  // only the read data lies on the path into the adders. The last sum always
  // equals its word once written, so a hit at any distance forwards it.
  always_ff @(posedge control_clk) begin
    if (reset) begin
      pending   <= 1'b0;
      hit       <= 1'b0;
      sum_new   <= 1'b0;
      write_due <= 1'b0;
    end else begin
      pending   <= update_valid;
      hit       <= update_valid && sum_valid && (update_address == sum_address);
      sum_new   <= pending;
      write_due <= sum_new;
    end
  end

  always_ff @(posedge update_clk) begin
    pending_address <= update_address;
    pending_force   <= update_force;
  end

  // ---------------------------------------------------------------------------
  // Forward and add
  // ---------------------------------------------------------------------------
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    assign addend[axis*ACC_BITS +: ACC_BITS] = pending ? ACC_BITS'(pending_force[axis]) : '0;
  end

  assign operand = hit ? sum : bank_read_data[3*ACC_BITS-1:0];

  hbu_adder40 u_add_x (
    .a   (operand[ACC_BITS-1:0]),
    .b   (addend[ACC_BITS-1:0]),
    .sum (sum_next[ACC_BITS-1:0])
  );

  hbu_adder40 u_add_y (
    .a   (operand[2*ACC_BITS-1:ACC_BITS]),
    .b   (addend[2*ACC_BITS-1:ACC_BITS]),
    .sum (sum_next[2*ACC_BITS-1:ACC_BITS])
  );

  hbu_adder40 u_add_z (
    .a   (operand[3*ACC_BITS-1:2*ACC_BITS]),
    .b   (addend[3*ACC_BITS-1:2*ACC_BITS]),
    .sum (sum_next[3*ACC_BITS-1:2*ACC_BITS])
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
  end

  always_ff @(posedge sum_clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pending;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_address <= pending_address;
  end

  // ---------------------------------------------------------------------------
  // Bank port
  // ---------------------------------------------------------------------------
  // At an interval of 2 the reads take every other cycle, so the write waits
  // one more cycle for the free one. The sum register still holds it then.
  if (INTERVAL == 2) begin : g_late_write
    assign rmw_write = write_due;
  end else begin : g_early_write
    assign rmw_write = sum_new;
  end

  assign bank_enable     = update_valid || rmw_write || access_read || access_write;
  assign bank_write      = rmw_write || access_write;
  assign bank_address    = update_valid ? update_address
                         : rmw_write    ? sum_address
                         : access_address;
  assign bank_write_data = {8'd0, sum & {3*ACC_BITS{rmw_write}}};

  assign busy = pending || sum_new || write_due;

endmodule
