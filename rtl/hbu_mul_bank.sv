// =============================================================================
// hbu_mul_bank.sv : multiplies of one layer shared over the interval
// =============================================================================

// COUNT operations share UNITS = ceil(COUNT / INTERVAL) multipliers.
// Operation n runs in phase n / UNITS, in cycle START + phase after the
// triplet's in_valid, and reads its operands in that cycle only. The
// partial products and their reduction take one cycle, and the
// carry-propagate add, the fixed shift and the saturation the next. With
// VARIABLE the saturation moves to a third cycle, after a right shift by the
// operation's amount, and the caller puts the rounding bit in the addend.
//
// The results of phase p are visible from cycle START + p + LATENCY and hold
// for INTERVAL cycles, so all results are visible together from cycle
// START + PHASES - 1 + LATENCY for INTERVAL - PHASES + 1 cycles.

module hbu_mul_bank #(
  parameter int          INTERVAL     = 2,
  parameter int          DEPTH        = 1,
  parameter int          START        = 0,
  parameter int          COUNT        = 1,
  parameter int          TERMS        = 1,
  parameter int          A_WIDTH      = 16,
  parameter int          B_WIDTH      = 16,
  parameter bit          A_SIGNED     = 1'b1,
  parameter bit          B_SIGNED     = 1'b1,
  parameter bit          SQUARE       = 1'b0,
  parameter bit          NEGATE       = 1'b0,
  parameter bit          ADDEND       = 1'b0,
  parameter logic [63:0] OFFSET       = '0,
  parameter int          WIDTH        = 32,
  parameter int          SHIFT        = 0,
  parameter bit          VARIABLE     = 1'b0,
  parameter int          AMOUNT_WIDTH = 4,
  parameter int          OUT_WIDTH    = 16,
  parameter int          SATURATE     = 1    // 0 none, 1 signed, 2 unsigned
) (
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,
  input  logic [DEPTH:0]                           stage_valid,
  input  logic [COUNT-1:0][TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [COUNT-1:0][TERMS-1:0][B_WIDTH-1:0] b,
  input  logic [COUNT-1:0][WIDTH-1:0]              addend,
  input  logic [COUNT-1:0][AMOUNT_WIDTH-1:0]       amount,
  output logic [COUNT-1:0][OUT_WIDTH-1:0]          result
);

  localparam int UNITS         = (COUNT + INTERVAL - 1) / INTERVAL;
  localparam int PHASES        = (COUNT + UNITS - 1) / UNITS;
  localparam int LATENCY       = VARIABLE ? 3 : 2;
  localparam bit RESULT_SIGNED = A_SIGNED | B_SIGNED | NEGATE;
  localparam int VALUE_WIDTH   = WIDTH - SHIFT + 1;

  localparam int SATURATE_SIGNED   = 1;
  localparam int SATURATE_UNSIGNED = 2;

  // ---------------------------------------------------------------------------
  // Phase timing
  // ---------------------------------------------------------------------------
  logic [PHASES-1:0] operand_phase;
  logic [PHASES-1:0] write_phase;
  logic              tree_active;
  logic              shift_active;

  for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
    assign operand_phase[phase] = stage_valid[START+phase];
    assign write_phase[phase] = stage_valid[START+phase+LATENCY-1];
  end

  assign tree_active = |operand_phase;
  assign shift_active = |stage_valid[START+1+:PHASES];

  // ---------------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------------
  function automatic logic [OUT_WIDTH-1:0] saturate(logic signed [VALUE_WIDTH-1:0] value);
    logic signed [VALUE_WIDTH-1:0] upper;
    logic [OUT_WIDTH-1:0]          limit;
    logic [OUT_WIDTH-1:0]          low;
    case (SATURATE)
      SATURATE_SIGNED: begin
        upper = value >>> (OUT_WIDTH - 1);
        limit = {1'b0, {(OUT_WIDTH-1){1'b1}}};
        low = OUT_WIDTH'(value);
        if (upper != '0 && upper != '1) begin
          return value < 0 ? ~limit : limit;
        end
        return low;
      end
      SATURATE_UNSIGNED: begin
        upper = value >>> OUT_WIDTH;
        low = OUT_WIDTH'(value);
        if (value < 0) begin
          return '0;
        end
        if (upper != '0) begin
          return '1;
        end
        return low;
      end
      default: begin
        return OUT_WIDTH'(value);
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Multipliers
  // ---------------------------------------------------------------------------
  logic [UNITS-1:0][OUT_WIDTH-1:0] unit_result;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic [TERMS-1:0][A_WIDTH-1:0] a_operand;
    logic [TERMS-1:0][B_WIDTH-1:0] b_operand;
    logic [WIDTH-1:0]              addend_operand;
    logic [AMOUNT_WIDTH-1:0]       amount_operand;
    logic [WIDTH-1:0]              sum;
    logic [WIDTH-1:0]              carry;
    logic [WIDTH-1:0]              sum_q;
    logic [WIDTH-1:1]              carry_q;
    logic [WIDTH-1:0]              total;
    logic [WIDTH-SHIFT-1:0]        shifted;
    logic signed [VALUE_WIDTH-1:0] value;

    localparam int LAST = (COUNT - 1 - unit) / UNITS;

    // operand select
    // Each unit keeps its own copy of the phase bits to keep their fan-out low.

    if (LAST == 0) begin : g_single
      assign a_operand = a[unit];
      assign b_operand = b[unit];
      assign addend_operand = addend[unit];
      assign amount_operand = amount[unit];
    end else begin : g_select
      logic [LAST-1:0] select;

      hbu_force_register #(
        .WIDTH (LAST),
        .RESET (1'b1)
      ) u_select (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (|stage_valid[START-1+:LAST+1]),
        .d       (stage_valid[START-1+:LAST]),
        .q       (select)
      );

      always_comb begin
        a_operand = a[LAST*UNITS+unit];
        b_operand = b[LAST*UNITS+unit];
        addend_operand = addend[LAST*UNITS+unit];
        amount_operand = amount[LAST*UNITS+unit];
        for (int phase = LAST - 1; phase >= 0; phase--) begin
          if (select[phase]) begin
            a_operand = a[phase*UNITS+unit];
            b_operand = b[phase*UNITS+unit];
            addend_operand = addend[phase*UNITS+unit];
            amount_operand = amount[phase*UNITS+unit];
          end
        end
      end
    end

    hbu_mul_tree #(
      .TERMS    (TERMS),
      .A_WIDTH  (A_WIDTH),
      .B_WIDTH  (B_WIDTH),
      .A_SIGNED (A_SIGNED),
      .B_SIGNED (B_SIGNED),
      .SQUARE   (SQUARE),
      .NEGATE   (NEGATE),
      .ADDEND   (ADDEND),
      .WIDTH    (WIDTH),
      .OFFSET   (OFFSET)
    ) u_tree (
      .a      (a_operand),
      .b      (b_operand),
      .addend (addend_operand),
      .sum    (sum),
      .carry  (carry)
    );

    // The lowest carry bit is always zero.
    hbu_force_register #(
      .WIDTH (2 * WIDTH - 1)
    ) u_carry_save (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (tree_active),
      .d       ({sum, carry[WIDTH-1:1]}),
      .q       ({sum_q, carry_q})
    );

    // carry-propagate add and fixed shift
    assign total = sum_q + {carry_q, 1'b0};
    assign shifted = total[WIDTH-1:SHIFT];

    if (VARIABLE) begin : g_variable
      logic [AMOUNT_WIDTH-1:0]       amount_q;
      logic [AMOUNT_WIDTH-1:0]       amount_q2;
      logic [WIDTH-SHIFT-1:0]        shifted_q;
      logic signed [VALUE_WIDTH-1:0] extended;

      hbu_force_register #(
        .WIDTH (AMOUNT_WIDTH)
      ) u_amount (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (tree_active),
        .d       (amount_operand),
        .q       (amount_q)
      );

      hbu_force_register #(
        .WIDTH (WIDTH - SHIFT + AMOUNT_WIDTH)
      ) u_shifted (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (shift_active),
        .d       ({shifted, amount_q}),
        .q       ({shifted_q, amount_q2})
      );

      assign extended = {RESULT_SIGNED & shifted_q[WIDTH-SHIFT-1], shifted_q};
      assign value = extended >>> amount_q2;
    end else begin : g_fixed
      assign value = {RESULT_SIGNED & shifted[WIDTH-SHIFT-1], shifted};
    end

    assign unit_result[unit] = saturate(value);
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  for (genvar phase = 0; phase < PHASES; phase++) begin : g_write
    localparam int FIRST = phase * UNITS;
    localparam int SIZE  = (COUNT - FIRST < UNITS) ? COUNT - FIRST : UNITS;

    hbu_force_register #(
      .WIDTH (SIZE * OUT_WIDTH)
    ) u_result (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (write_phase[phase]),
      .d       (unit_result[SIZE-1:0]),
      .q       (result[FIRST+:SIZE])
    );
  end

endmodule
