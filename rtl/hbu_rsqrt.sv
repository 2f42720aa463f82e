// =============================================================================
// hbu_rsqrt.sv : reciprocal square roots of the two squared distances
// =============================================================================

// Square c is read in cycle START + c after the triplet's in_valid. Its pair
// count is visible from cycle START + 2 + c and its reciprocal square root
// from cycle START + 12 + c, each holding for INTERVAL cycles. The two chains
// share every multiplier, one cycle apart.

module hbu_rsqrt #(
  parameter int INTERVAL = 2,
  parameter int DEPTH    = 1,
  parameter int START    = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [DEPTH:0]   stage_valid,
  input  logic [1:0][31:0] square,
  output logic [1:0][16:0] inverse,
  output logic [1:0][3:0]  pairs
);

  // The bank forms 3 * 2**32 + 2**15 - 1 - m * t, which shifted right by 16
  // is 3 * 2**16 less the rounded m * t. A negative value clamps to zero.
  localparam logic [63:0] NEWTON_OFFSET = (64'd3 << 32) + 64'd32767;

  localparam int T_FINE           = START + 1;
  localparam int T_FIRST_FACTOR   = START + 2;
  localparam int T_FIRST_INVERSE  = START + 4;
  localparam int T_SECOND_SQUARE  = START + 6;
  localparam int T_SECOND_FACTOR  = START + 8;
  localparam int T_SECOND_INVERSE = START + 10;

  logic [1:0][17:0] mantissa;
  logic [1:0][16:0] seed;
  logic [1:0][17:0] seed_square;
  logic [1:0][16:0] seed_late;
  logic [1:0][17:0] mantissa_late;
  logic [1:0][17:0] first_factor;
  logic [1:0][16:0] first_inverse;
  logic [1:0][16:0] first_inverse_late;
  logic [1:0][17:0] second_square;
  logic [1:0][17:0] second_factor;

  // ---------------------------------------------------------------------------
  // Normalize and seed
  // ---------------------------------------------------------------------------
  for (genvar chain = 0; chain < 2; chain++) begin : g_chain
    logic [31:0] coarse;
    logic [1:0]  coarse_pairs;
    logic [31:0] coarse_q;
    logic [1:0]  coarse_pairs_q;
    logic [31:0] normalized;
    logic [1:0]  fine_pairs;
    logic [16:0] rom_seed;
    logic [17:0] rom_square;

    hbu_rsqrt_normalize #(
      .STEP (16)
    ) u_coarse (
      .square     (square[chain]),
      .normalized (coarse),
      .pairs      (coarse_pairs)
    );

    hbu_force_register #(
      .WIDTH (34)
    ) u_coarse_q (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (stage_valid[START+chain]),
      .d       ({coarse, coarse_pairs}),
      .q       ({coarse_q, coarse_pairs_q})
    );

    hbu_rsqrt_normalize #(
      .STEP (4)
    ) u_fine (
      .square     (coarse_q),
      .normalized (normalized),
      .pairs      (fine_pairs)
    );

    hbu_rsqrt_seed u_seed_rom (
      .index  (normalized[31:26]),
      .seed   (rom_seed),
      .square (rom_square)
    );

    hbu_force_register #(
      .WIDTH (57)
    ) u_seed (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (stage_valid[T_FINE+chain]),
      .d       ({normalized[31:14], coarse_pairs_q, fine_pairs, rom_seed, rom_square}),
      .q       ({mantissa[chain], pairs[chain], seed[chain], seed_square[chain]})
    );

    // operands held for later steps
    hbu_force_delay #(
      .WIDTH    (17),
      .INTERVAL (INTERVAL),
      .DEPTH    (DEPTH),
      .FROM     (T_FIRST_FACTOR + chain),
      .FIRST    (T_FIRST_INVERSE + chain),
      .LAST     (T_FIRST_INVERSE + chain)
    ) u_seed_delay (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .stage_valid (stage_valid),
      .d           (seed[chain]),
      .q           (seed_late[chain])
    );

    hbu_force_delay #(
      .WIDTH    (18),
      .INTERVAL (INTERVAL),
      .DEPTH    (DEPTH),
      .FROM     (T_FIRST_FACTOR + chain),
      .FIRST    (T_SECOND_FACTOR + chain),
      .LAST     (T_SECOND_FACTOR + chain)
    ) u_mantissa_delay (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .stage_valid (stage_valid),
      .d           (mantissa[chain]),
      .q           (mantissa_late[chain])
    );

    hbu_force_delay #(
      .WIDTH    (17),
      .INTERVAL (INTERVAL),
      .DEPTH    (DEPTH),
      .FROM     (T_SECOND_SQUARE + chain),
      .FIRST    (T_SECOND_INVERSE + chain),
      .LAST     (T_SECOND_INVERSE + chain)
    ) u_inverse_delay (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .stage_valid (stage_valid),
      .d           (first_inverse[chain]),
      .q           (first_inverse_late[chain])
    );
  end

  // ---------------------------------------------------------------------------
  // First Newton step
  // ---------------------------------------------------------------------------
  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_FIRST_FACTOR),
    .COUNT     (2),
    .A_WIDTH   (18),
    .B_WIDTH   (18),
    .A_SIGNED  (1'b0),
    .B_SIGNED  (1'b0),
    .NEGATE    (1'b1),
    .OFFSET    (NEWTON_OFFSET),
    .WIDTH     (38),
    .SHIFT     (16),
    .OUT_WIDTH (18),
    .SATURATE  (2)
  ) u_first_factor (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           (mantissa),
    .b           (seed_square),
    .addend      ('0),
    .amount      ('0),
    .result      (first_factor)
  );

  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_FIRST_INVERSE),
    .COUNT     (2),
    .A_WIDTH   (18),
    .B_WIDTH   (17),
    .A_SIGNED  (1'b0),
    .B_SIGNED  (1'b0),
    .OFFSET    (64'd1 << 16),
    .WIDTH     (36),
    .SHIFT     (17),
    .OUT_WIDTH (17),
    .SATURATE  (2)
  ) u_first_inverse (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           (first_factor),
    .b           (seed_late),
    .addend      ('0),
    .amount      ('0),
    .result      (first_inverse)
  );

  // ---------------------------------------------------------------------------
  // Second Newton step
  // ---------------------------------------------------------------------------
  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_SECOND_SQUARE),
    .COUNT     (2),
    .A_WIDTH   (17),
    .B_WIDTH   (17),
    .A_SIGNED  (1'b0),
    .B_SIGNED  (1'b0),
    .SQUARE    (1'b1),
    .OFFSET    (64'd1 << 15),
    .WIDTH     (34),
    .SHIFT     (16),
    .OUT_WIDTH (18),
    .SATURATE  (2)
  ) u_second_square (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           (first_inverse),
    .b           (first_inverse),
    .addend      ('0),
    .amount      ('0),
    .result      (second_square)
  );

  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_SECOND_FACTOR),
    .COUNT     (2),
    .A_WIDTH   (18),
    .B_WIDTH   (18),
    .A_SIGNED  (1'b0),
    .B_SIGNED  (1'b0),
    .NEGATE    (1'b1),
    .OFFSET    (NEWTON_OFFSET),
    .WIDTH     (38),
    .SHIFT     (16),
    .OUT_WIDTH (18),
    .SATURATE  (2)
  ) u_second_factor (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           (mantissa_late),
    .b           (second_square),
    .addend      ('0),
    .amount      ('0),
    .result      (second_factor)
  );

  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_SECOND_INVERSE),
    .COUNT     (2),
    .A_WIDTH   (18),
    .B_WIDTH   (17),
    .A_SIGNED  (1'b0),
    .B_SIGNED  (1'b0),
    .OFFSET    (64'd1 << 16),
    .WIDTH     (36),
    .SHIFT     (17),
    .OUT_WIDTH (17),
    .SATURATE  (2)
  ) u_second_inverse (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           (second_factor),
    .b           (first_inverse_late),
    .addend      ('0),
    .amount      ('0),
    .result      (inverse)
  );

endmodule
