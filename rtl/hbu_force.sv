// =============================================================================
// hbu_force.sv : hydrogen-bond force pipeline of one triplet
// =============================================================================

module hbu_force (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [15:0] d1 [3],
  input  logic signed [15:0] d2 [3],
  input  logic               in_skip,
  input  logic               in_out_of_range,
  input  logic [2:0]         in_class,
  input  logic [7:0]         in_donor,
  input  logic [7:0]         in_hydrogen,
  input  logic [7:0]         in_acceptor,
  input  logic [31:0]        s_min,
  input  logic [4:0]         shift,
  output logic               table_read,
  output logic [7:0]         table_address,
  input  logic [63:0]        table_data,
  output logic               out_valid,
  output logic signed [28:0] force_d [3],
  output logic signed [28:0] force_h [3],
  output logic signed [28:0] force_a [3],
  output logic signed [15:0] energy,
  output logic [2:0]         outcome,
  output logic [7:0]         out_donor,
  output logic [7:0]         out_hydrogen,
  output logic [7:0]         out_acceptor,
  output logic               busy
);

  import hbu_pkg::*;

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------
  // Times count cycles after in_valid. Operation n of a bank of COUNT reads
  // its operands in cycle T + phase(n, COUNT) and its result is visible two
  // cycles later, or three with a variable shift.
  function automatic int units(int count);
    return (count + INTERVAL - 1) / INTERVAL;
  endfunction

  function automatic int phases(int count);
    return (count + units(count) - 1) / units(count);
  endfunction

  function automatic int phase(int index, int count);
    return index / units(count);
  endfunction

  localparam int T_INPUT           = 1;
  localparam int T_SQUARE          = 1;
  localparam int T_RSQRT           = T_SQUARE + 2;
  localparam int T_OFFSET          = T_SQUARE + 3;
  localparam int T_INDEX           = T_OFFSET + 1;
  localparam int T_UNIT            = T_RSQRT + 12;
  localparam int T_COSINE          = T_UNIT + phases(6) + 2;
  localparam int T_SCALE           = T_COSINE + 2;
  localparam int T_DIFFERENCE      = T_SCALE + phases(6) + 1;
  localparam int T_POWER           = T_SCALE + 2;
  localparam int T_ANGLE           = T_POWER + 2;
  localparam int T_RADIAL_FACTOR   = T_POWER + 3;
  localparam int T_TABLE           = T_ANGLE - 4;
  localparam int T_INTERP          = T_TABLE + 2;
  localparam int T_ANGLE_INVERSE   = T_ANGLE + 2;
  localparam int T_RADIAL_GRADIENT = T_RADIAL_FACTOR + 2;
  localparam int T_ANGULAR         = T_ANGLE_INVERSE + 2;
  localparam int T_FINAL           = T_ANGULAR + phases(6) + 2;
  localparam int LATENCY           = T_FINAL + 1;
  localparam int DEPTH             = LATENCY;

  // The results of the unit vector and radial gradient banks are visible
  // together for so many cycles.
  localparam int UNIT_HOLD         = INTERVAL - phases(6) + 1;
  localparam int RADIAL_HOLD       = INTERVAL - phases(3) + 1;

  // The package must carry the latency of this schedule.
  initial begin
    assert (FORCE_LATENCY == LATENCY);
  end

  // ---------------------------------------------------------------------------
  // Triplet timing
  // ---------------------------------------------------------------------------
  logic [DEPTH:0] stage_valid;
  logic [DEPTH:1] stage_valid_q;

  assign stage_valid = {stage_valid_q, in_valid};
  assign busy = |stage_valid_q;

  hbu_force_register #(
    .WIDTH (DEPTH),
    .RESET (1'b1)
  ) u_stage_valid (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (in_valid | busy),
    .d       (stage_valid[DEPTH-1:0]),
    .q       (stage_valid_q)
  );

  assign out_valid = stage_valid[LATENCY];
  assign table_read = stage_valid[T_TABLE];

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic [2:0][15:0] first_displacement;
  logic [2:0][15:0] second_displacement;
  logic             skip;
  logic             out_of_range;
  logic [2:0]       class_index;
  logic [23:0]      beads;

  hbu_force_register #(
    .WIDTH (125)
  ) u_input (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (in_valid),
    .d       ({d1[2], d1[1], d1[0], d2[2], d2[1], d2[0], in_skip, in_out_of_range, in_class, in_donor, in_hydrogen, in_acceptor}),
    .q       ({first_displacement, second_displacement, skip, out_of_range, class_index, beads})
  );

  // ---------------------------------------------------------------------------
  // Squared distances
  // ---------------------------------------------------------------------------
  logic [1:0][31:0] square;

  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_SQUARE),
    .COUNT     (2),
    .TERMS     (3),
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .SQUARE    (1'b1),
    .WIDTH     (33),
    .OUT_WIDTH (32),
    .SATURATE  (0)
  ) u_square (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           ({second_displacement, first_displacement}),
    .b           ({second_displacement, first_displacement}),
    .addend      ('0),
    .amount      ('0),
    .result      (square)
  );

  // ---------------------------------------------------------------------------
  // Table index and outcome
  // ---------------------------------------------------------------------------
  logic        skip_late;
  logic        out_of_range_late;
  logic [2:0]  class_late;
  logic [23:0] beads_late;
  logic [31:0] offset;
  logic [31:0] offset_q;
  logic        zero_q;
  logic [47:0] scaled;
  logic        beyond;
  logic [2:0]  outcome_early;
  logic [7:0]  address_early;
  logic [15:0] fraction_early;
  logic [26:0] tag_early;

  hbu_force_delay #(
    .WIDTH    (29),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_INPUT),
    .FIRST    (T_INDEX),
    .LAST     (T_INDEX)
  ) u_flags_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           ({skip, out_of_range, class_index, beads}),
    .q           ({skip_late, out_of_range_late, class_late, beads_late})
  );

  assign offset = square[1] > s_min ? square[1] - s_min : '0;

  hbu_force_register #(
    .WIDTH (33)
  ) u_offset (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (stage_valid[T_OFFSET]),
    .d       ({offset, square[0] == '0 || square[1] == '0}),
    .q       ({offset_q, zero_q})
  );

  assign scaled = {offset_q, 16'b0} >> shift;
  assign beyond = scaled[47:21] != '0;

  always_comb begin
    if (skip_late) begin
      outcome_early = OUTCOME_SKIPPED;
    end else if (out_of_range_late) begin
      outcome_early = OUTCOME_OUT_OF_RANGE;
    end else if (zero_q) begin
      outcome_early = OUTCOME_ZERO_DISTANCE;
    end else if (beyond) begin
      outcome_early = OUTCOME_BEYOND_CUTOFF;
    end else begin
      outcome_early = OUTCOME_COMPUTED;
    end
  end

  hbu_force_register #(
    .WIDTH (51)
  ) u_index (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (stage_valid[T_INDEX]),
    .d       ({class_late, scaled[20:16], scaled[15:0], outcome_early, beads_late}),
    .q       ({address_early, fraction_early, tag_early})
  );

  // ---------------------------------------------------------------------------
  // Reciprocal square roots
  // ---------------------------------------------------------------------------
  logic [1:0][16:0] inverse;
  logic [1:0][3:0]  pairs;

  hbu_rsqrt #(
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .START    (T_RSQRT)
  ) u_rsqrt (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .square      (square),
    .inverse     (inverse),
    .pairs       (pairs)
  );

  // ---------------------------------------------------------------------------
  // Unit vectors
  // ---------------------------------------------------------------------------
  // e = d * y rounded and shifted right by 17 - pairs. The bank shifts by 2,
  // then by the amount 15 - pairs, which is the inverted pair count.
  logic [2:0][15:0]      first_displacement_late;
  logic [2:0][15:0]      second_displacement_late;
  logic [1:0][3:0]       unit_pairs;
  logic [5:0][15:0]      unit_displacement;
  logic [5:0][16:0]      unit_inverse;
  logic [5:0][33:0]      unit_round;
  logic [5:0][3:0]       unit_amount;
  logic [5:0][15:0]      unit;

  for (genvar chain = 0; chain < 2; chain++) begin : g_unit_pairs
    hbu_force_delay #(
      .WIDTH    (4),
      .INTERVAL (INTERVAL),
      .DEPTH    (DEPTH),
      .FROM     (T_RSQRT + 2 + chain),
      .FIRST    (T_UNIT + phase(3 * chain, 6)),
      .LAST     (T_UNIT + phase(3 * chain + 2, 6))
    ) u_delay (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .stage_valid (stage_valid),
      .d           (pairs[chain]),
      .q           (unit_pairs[chain])
    );
  end

  hbu_force_delay #(
    .WIDTH    (48),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_INPUT),
    .FIRST    (T_UNIT + phase(0, 6)),
    .LAST     (T_UNIT + phase(2, 6))
  ) u_first_displacement_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           (first_displacement),
    .q           (first_displacement_late)
  );

  hbu_force_delay #(
    .WIDTH    (48),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_INPUT),
    .FIRST    (T_UNIT + phase(3, 6)),
    .LAST     (T_UNIT + phase(5, 6))
  ) u_second_displacement_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           (second_displacement),
    .q           (second_displacement_late)
  );

  for (genvar axis = 0; axis < 3; axis++) begin : g_unit_operands
    for (genvar chain = 0; chain < 2; chain++) begin : g_chain
      localparam int OPERATION = 3 * chain + axis;

      assign unit_displacement[OPERATION] = chain == 0 ? first_displacement_late[axis] : second_displacement_late[axis];
      assign unit_inverse[OPERATION] = inverse[chain];
      assign unit_amount[OPERATION] = ~unit_pairs[chain];
      assign unit_round[OPERATION] = 34'd2 << unit_amount[OPERATION];
    end
  end

  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_UNIT),
    .COUNT     (6),
    .A_WIDTH   (17),
    .B_WIDTH   (16),
    .A_SIGNED  (1'b0),
    .ADDEND    (1'b1),
    .WIDTH     (34),
    .SHIFT     (2),
    .VARIABLE  (1'b1),
    .OUT_WIDTH (16),
    .SATURATE  (1)
  ) u_unit (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           (unit_inverse),
    .b           (unit_displacement),
    .addend      (unit_round),
    .amount      (unit_amount),
    .result      (unit)
  );

  // ---------------------------------------------------------------------------
  // Cosine and its powers
  // ---------------------------------------------------------------------------
  logic [15:0] cosine;
  logic [15:0] cosine_late;
  logic [15:0] cosine_square;
  logic [1:0][15:0] power;

  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_COSINE),
    .COUNT     (1),
    .TERMS     (3),
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OFFSET    (64'd1 << 13),
    .WIDTH     (33),
    .SHIFT     (14),
    .OUT_WIDTH (16),
    .SATURATE  (1)
  ) u_cosine (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           (unit[2:0]),
    .b           (unit[5:3]),
    .addend      ('0),
    .amount      ('0),
    .result      (cosine)
  );

  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_SCALE),
    .COUNT     (1),
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .SQUARE    (1'b1),
    .OFFSET    (64'd1 << 13),
    .WIDTH     (32),
    .SHIFT     (14),
    .OUT_WIDTH (16),
    .SATURATE  (1)
  ) u_cosine_square (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           (cosine),
    .b           (cosine),
    .addend      ('0),
    .amount      ('0),
    .result      (cosine_square)
  );

  hbu_force_delay #(
    .WIDTH    (16),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_SCALE),
    .FIRST    (T_POWER),
    .LAST     (T_POWER)
  ) u_cosine_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           (cosine),
    .q           (cosine_late)
  );

  // cube, then fourth power
  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_POWER),
    .COUNT     (2),
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OFFSET    (64'd1 << 13),
    .WIDTH     (32),
    .SHIFT     (14),
    .OUT_WIDTH (16),
    .SATURATE  (1)
  ) u_power (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           ({cosine_square, cosine_square}),
    .b           ({cosine_square, cosine_late}),
    .addend      ('0),
    .amount      ('0),
    .result      (power)
  );

  // ---------------------------------------------------------------------------
  // Radial table
  // ---------------------------------------------------------------------------
  logic [15:0]      fraction;
  logic [63:0]      table_word;
  logic [1:0][15:0] interp_slope;
  logic [1:0][32:0] interp_base;
  logic [1:0][15:0] interpolated;
  logic [15:0]      radial_late;

  hbu_force_delay #(
    .WIDTH    (8),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_INDEX + 1),
    .FIRST    (T_TABLE),
    .LAST     (T_TABLE)
  ) u_address_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           (address_early),
    .q           (table_address)
  );

  hbu_force_delay #(
    .WIDTH    (16),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_INDEX + 1),
    .FIRST    (T_INTERP),
    .LAST     (T_INTERP + 1)
  ) u_fraction_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           (fraction_early),
    .q           (fraction)
  );

  hbu_force_register #(
    .WIDTH (64)
  ) u_table_word (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (stage_valid[T_TABLE+1]),
    .d       (table_data),
    .q       (table_word)
  );

  // E0 + E1 * f, then D0 + D1 * f
  assign interp_slope[0] = table_word[31:16];
  assign interp_slope[1] = table_word[63:48];
  assign interp_base[0] = {table_word[15], table_word[15:0], 16'h8000};
  assign interp_base[1] = {table_word[47], table_word[47:32], 16'h8000};

  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_INTERP),
    .COUNT     (2),
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .A_SIGNED  (1'b0),
    .ADDEND    (1'b1),
    .WIDTH     (33),
    .SHIFT     (16),
    .OUT_WIDTH (16),
    .SATURATE  (1)
  ) u_interp (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           ({fraction, fraction}),
    .b           (interp_slope),
    .addend      (interp_base),
    .amount      ('0),
    .result      (interpolated)
  );

  hbu_force_delay #(
    .WIDTH    (16),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_INTERP + 2),
    .FIRST    (T_RADIAL_FACTOR + 1),
    .LAST     (T_RADIAL_FACTOR + 1)
  ) u_radial_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           (interpolated[0]),
    .q           (radial_late)
  );

  // ---------------------------------------------------------------------------
  // Angular and radial factors
  // ---------------------------------------------------------------------------
  logic [17:0]      angle;
  logic [1:0][15:0] radial_factor;
  logic [1:0][16:0] inverse_late;
  logic [1:0][17:0] angle_inverse;

  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_ANGLE),
    .COUNT     (1),
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OFFSET    (64'd1 << 11),
    .WIDTH     (32),
    .SHIFT     (12),
    .OUT_WIDTH (18),
    .SATURATE  (1)
  ) u_angle (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           (interpolated[0]),
    .b           (power[0]),
    .addend      ('0),
    .amount      ('0),
    .result      (angle)
  );

  // b = c4 * derivative, then the energy c4 * radial
  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_RADIAL_FACTOR),
    .COUNT     (2),
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OFFSET    (64'd1 << 13),
    .WIDTH     (32),
    .SHIFT     (14),
    .OUT_WIDTH (16),
    .SATURATE  (1)
  ) u_radial_factor (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           ({power[1], power[1]}),
    .b           ({radial_late, interpolated[1]}),
    .addend      ('0),
    .amount      ('0),
    .result      (radial_factor)
  );

  for (genvar chain = 0; chain < 2; chain++) begin : g_inverse_delay
    hbu_force_delay #(
      .WIDTH    (17),
      .INTERVAL (INTERVAL),
      .DEPTH    (DEPTH),
      .FROM     (T_UNIT + chain),
      .FIRST    (T_ANGLE_INVERSE + chain),
      .LAST     (T_ANGLE_INVERSE + chain)
    ) u_delay (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .stage_valid (stage_valid),
      .d           (inverse[chain]),
      .q           (inverse_late[chain])
    );
  end

  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_ANGLE_INVERSE),
    .COUNT     (2),
    .A_WIDTH   (18),
    .B_WIDTH   (17),
    .B_SIGNED  (1'b0),
    .OFFSET    (64'd1 << 15),
    .WIDTH     (35),
    .SHIFT     (16),
    .OUT_WIDTH (18),
    .SATURATE  (1)
  ) u_angle_inverse (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           ({angle, angle}),
    .b           (inverse_late),
    .addend      ('0),
    .amount      ('0),
    .result      (angle_inverse)
  );

  // ---------------------------------------------------------------------------
  // Projections off the unit vectors
  // ---------------------------------------------------------------------------
  logic [5:0][15:0] unit_at_scale;
  logic [5:0][15:0] projection;
  logic [5:0][15:0] unit_at_difference;
  logic [5:0][15:0] difference;
  logic [5:0][15:0] difference_q;

  // unit vectors for their readers
  hbu_force_delay #(
    .WIDTH    (96),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_COSINE),
    .HOLD     (UNIT_HOLD),
    .FIRST    (T_SCALE),
    .LAST     (T_SCALE + phases(6) - 1)
  ) u_scale_unit_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           (unit),
    .q           (unit_at_scale)
  );

  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_SCALE),
    .COUNT     (6),
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OFFSET    (64'd1 << 13),
    .WIDTH     (32),
    .SHIFT     (14),
    .OUT_WIDTH (16),
    .SATURATE  (1)
  ) u_projection (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           ({6{cosine}}),
    .b           (unit_at_scale),
    .addend      ('0),
    .amount      ('0),
    .result      (projection)
  );


  hbu_force_delay #(
    .WIDTH    (96),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_SCALE),
    .HOLD     (phases(6)),
    .FIRST    (T_DIFFERENCE),
    .LAST     (T_DIFFERENCE)
  ) u_difference_unit_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           (unit_at_scale),
    .q           (unit_at_difference)
  );

  // v1 = e2 - c * e1 and v2 = e1 - c * e2
  for (genvar index = 0; index < 6; index++) begin : g_difference
    localparam int OTHER = index < 3 ? index + 3 : index - 3;

    logic signed [16:0] wide;

    assign wide = $signed(unit_at_difference[OTHER]) - $signed(projection[index]);
    assign difference[index] = wide[16] != wide[15] ? {wide[16], {15{~wide[16]}}} : wide[15:0];
  end

  hbu_force_register #(
    .WIDTH (96)
  ) u_difference (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (stage_valid[T_DIFFERENCE]),
    .d       (difference),
    .q       (difference_q)
  );

  // ---------------------------------------------------------------------------
  // Radial gradient
  // ---------------------------------------------------------------------------
  logic [2:0][15:0] unit_at_radial;
  logic [2:0][17:0] radial_gradient;
  logic [2:0][17:0] radial_gradient_late;

  hbu_force_delay #(
    .WIDTH    (48),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_DIFFERENCE),
    .HOLD     (1),
    .FIRST    (T_RADIAL_GRADIENT),
    .LAST     (T_RADIAL_GRADIENT + phase(2, 3))
  ) u_radial_unit_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           (unit_at_difference[5:3]),
    .q           (unit_at_radial)
  );


  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_RADIAL_GRADIENT),
    .COUNT     (3),
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OFFSET    (64'd1 << 13),
    .WIDTH     (32),
    .SHIFT     (14),
    .OUT_WIDTH (18),
    .SATURATE  (0)
  ) u_radial_gradient (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           ({3{radial_factor[0]}}),
    .b           (unit_at_radial),
    .addend      ('0),
    .amount      ('0),
    .result      (radial_gradient)
  );

  hbu_force_delay #(
    .WIDTH    (54),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_RADIAL_GRADIENT + phases(3) + 1),
    .HOLD     (RADIAL_HOLD),
    .FIRST    (T_FINAL),
    .LAST     (T_FINAL)
  ) u_radial_gradient_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           (radial_gradient),
    .q           (radial_gradient_late)
  );

  // ---------------------------------------------------------------------------
  // Angular gradients
  // ---------------------------------------------------------------------------
  // g = A * y * v rounded and shifted right by 21 - pairs. The bank shifts by
  // 6, then by the inverted pair count.
  logic [1:0][3:0]  angular_pairs;
  logic [2:0][15:0] first_difference;
  logic [2:0][15:0] second_difference;
  logic [5:0][17:0] angular_scale;
  logic [5:0][15:0] angular_difference;
  logic [5:0][33:0] angular_round;
  logic [5:0][3:0]  angular_amount;
  logic [5:0][27:0] angular;

  for (genvar chain = 0; chain < 2; chain++) begin : g_angular_pairs
    hbu_force_delay #(
      .WIDTH    (4),
      .INTERVAL (INTERVAL),
      .DEPTH    (DEPTH),
      .FROM     (T_UNIT + phase(3 * chain, 6)),
      .HOLD     (phase(3 * chain + 2, 6) - phase(3 * chain, 6) + 1),
      .FIRST    (T_ANGULAR + phase(3 * chain, 6)),
      .LAST     (T_ANGULAR + phase(3 * chain + 2, 6))
    ) u_delay (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .stage_valid (stage_valid),
      .d           (unit_pairs[chain]),
      .q           (angular_pairs[chain])
    );
  end

  hbu_force_delay #(
    .WIDTH    (48),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_DIFFERENCE + 1),
    .FIRST    (T_ANGULAR + phase(0, 6)),
    .LAST     (T_ANGULAR + phase(2, 6))
  ) u_first_difference_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           (difference_q[2:0]),
    .q           (first_difference)
  );

  hbu_force_delay #(
    .WIDTH    (48),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_DIFFERENCE + 1),
    .FIRST    (T_ANGULAR + phase(3, 6)),
    .LAST     (T_ANGULAR + phase(5, 6))
  ) u_second_difference_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           (difference_q[5:3]),
    .q           (second_difference)
  );

  for (genvar axis = 0; axis < 3; axis++) begin : g_angular_operands
    for (genvar chain = 0; chain < 2; chain++) begin : g_chain
      localparam int OPERATION = 3 * chain + axis;

      assign angular_scale[OPERATION] = angle_inverse[chain];
      assign angular_difference[OPERATION] = chain == 0 ? first_difference[axis] : second_difference[axis];
      assign angular_amount[OPERATION] = ~angular_pairs[chain];
      assign angular_round[OPERATION] = 34'd32 << angular_amount[OPERATION];
    end
  end

  hbu_mul_bank #(
    .INTERVAL  (INTERVAL),
    .DEPTH     (DEPTH),
    .START     (T_ANGULAR),
    .COUNT     (6),
    .A_WIDTH   (18),
    .B_WIDTH   (16),
    .ADDEND    (1'b1),
    .WIDTH     (34),
    .SHIFT     (6),
    .VARIABLE  (1'b1),
    .OUT_WIDTH (28),
    .SATURATE  (0)
  ) u_angular (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .a           (angular_scale),
    .b           (angular_difference),
    .addend      (angular_round),
    .amount      (angular_amount),
    .result      (angular)
  );

  // ---------------------------------------------------------------------------
  // Forces and energy
  // ---------------------------------------------------------------------------
  logic [15:0]       energy_late;
  logic [26:0]       tag_late;
  logic              computed;
  logic [2:0][28:0]  donor_force;
  logic [2:0][28:0]  hydrogen_force;
  logic [2:0][28:0]  acceptor_force;
  logic [2:0][28:0]  donor_force_q;
  logic [2:0][28:0]  hydrogen_force_q;
  logic [2:0][28:0]  acceptor_force_q;

  hbu_force_delay #(
    .WIDTH    (16),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_RADIAL_FACTOR + 3),
    .FIRST    (T_FINAL),
    .LAST     (T_FINAL)
  ) u_energy_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           (radial_factor[1]),
    .q           (energy_late)
  );

  hbu_force_delay #(
    .WIDTH    (27),
    .INTERVAL (INTERVAL),
    .DEPTH    (DEPTH),
    .FROM     (T_INDEX + 1),
    .FIRST    (T_FINAL),
    .LAST     (T_FINAL)
  ) u_tag_delay (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .d           (tag_early),
    .q           (tag_late)
  );

  assign computed = tag_late[26:24] == OUTCOME_COMPUTED;

  // F_D = g1, F_A = -g2 and F_H = g2 - g1 with g2 = angular + radial
  for (genvar axis = 0; axis < 3; axis++) begin : g_force
    logic signed [28:0] first_gradient;
    logic signed [28:0] angular_part;
    logic signed [28:0] radial_part;

    assign first_gradient = 29'($signed(angular[axis]));
    assign angular_part = 29'($signed(angular[axis+3]));
    assign radial_part = 29'($signed(radial_gradient_late[axis]));
    assign donor_force[axis] = computed ? first_gradient : '0;
    assign acceptor_force[axis] = computed ? -angular_part - radial_part : '0;
    assign hydrogen_force[axis] = computed ? angular_part + radial_part - first_gradient : '0;
  end

  hbu_force_register #(
    .WIDTH (3 * 3 * 29 + 16 + 27)
  ) u_output (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (stage_valid[T_FINAL]),
    .d       ({donor_force, hydrogen_force, acceptor_force, computed ? energy_late : 16'b0, tag_late}),
    .q       ({donor_force_q, hydrogen_force_q, acceptor_force_q, energy, outcome, out_donor, out_hydrogen, out_acceptor})
  );

  for (genvar axis = 0; axis < 3; axis++) begin : g_output
    assign force_d[axis] = donor_force_q[axis];
    assign force_h[axis] = hydrogen_force_q[axis];
    assign force_a[axis] = acceptor_force_q[axis];
  end

endmodule
