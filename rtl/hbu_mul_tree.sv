// =============================================================================
// hbu_mul_tree.sv : sum of products reduced to carry-save form
// =============================================================================

// Products take radix-4 Booth digits of b. With SQUARE each term is a * a,
// whose cross products are counted once at twice the weight, and b is not
// read. A row bit of negative weight enters inverted, and the constant row
// takes back its offset, so every row is a plain positive number. NEGATE
// gives the negated sum of products. The result is exact modulo 2**WIDTH.

module hbu_mul_tree #(
  parameter int          TERMS    = 1,
  parameter int          A_WIDTH  = 16,
  parameter int          B_WIDTH  = 16,
  parameter bit          A_SIGNED = 1'b1,
  parameter bit          B_SIGNED = 1'b1,
  parameter bit          SQUARE   = 1'b0,
  parameter bit          NEGATE   = 1'b0,
  parameter bit          ADDEND   = 1'b0,
  parameter int          WIDTH    = 32,
  parameter logic [63:0] OFFSET   = '0
) (
  input  logic [TERMS-1:0][A_WIDTH-1:0] a,
  input  logic [TERMS-1:0][B_WIDTH-1:0] b,
  input  logic [WIDTH-1:0]              addend,
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  // ---------------------------------------------------------------------------
  // Row layout
  // ---------------------------------------------------------------------------
  // A Booth term has one row per digit and a row of the digits' negate bits.
  // A square term pairs the rows of a_j and a_(j+PAIR), which never overlap.
  localparam int A_EXTENDED   = A_WIDTH + (A_SIGNED ? 0 : 1);
  localparam int B_EXTENDED   = B_WIDTH + (B_SIGNED ? 0 : 1);
  localparam int DIGITS       = (B_EXTENDED + 1) / 2;
  localparam int DIGIT_WIDTH  = A_EXTENDED + 1;
  localparam int PAIR         = A_WIDTH / 2 + 1;
  localparam int TERM_ROWS    = SQUARE ? PAIR : DIGITS + 1;
  localparam int PRODUCT_ROWS = TERMS * TERM_ROWS;
  localparam int ROWS         = PRODUCT_ROWS + 1 + (ADDEND ? 1 : 0);

  // ---------------------------------------------------------------------------
  // Square terms
  // ---------------------------------------------------------------------------
  function automatic bit cross_negative(int high);
    return NEGATE ^ (A_SIGNED && high == A_WIDTH - 1);
  endfunction

  function automatic logic [WIDTH-1:0] square_part(logic [A_WIDTH-1:0] value, int low);
    logic [WIDTH-1:0] row;
    row = '0;
    if (2 * low < WIDTH) begin
      row[2*low] = value[low] ^ NEGATE;
    end
    for (int high = low + 1; high < A_WIDTH; high++) begin
      if (low + high + 1 < WIDTH) begin
        row[low+high+1] = (value[low] & value[high]) ^ cross_negative(high);
      end
    end
    return row;
  endfunction

  function automatic logic [WIDTH-1:0] square_row(logic [A_WIDTH-1:0] value, int index);
    logic [WIDTH-1:0] row;
    row = square_part(value, index);
    if (index + PAIR < A_WIDTH) begin
      row = row | square_part(value, index + PAIR);
    end
    return row;
  endfunction

  function automatic logic [WIDTH-1:0] square_offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int low = 0; low < A_WIDTH; low++) begin
      if (NEGATE && 2 * low < WIDTH) begin
        total = total + (WIDTH'(1) << (2 * low));
      end
      for (int high = low + 1; high < A_WIDTH; high++) begin
        if (cross_negative(high) && low + high + 1 < WIDTH) begin
          total = total + (WIDTH'(1) << (low + high + 1));
        end
      end
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Booth terms
  // ---------------------------------------------------------------------------
  function automatic logic [2:0] digit_bits(logic [B_WIDTH-1:0] value, int digit);
    logic [2*DIGITS:0] extended;
    extended = {(2 * DIGITS)'(B_SIGNED ? $signed(value) : $signed({1'b0, value})), 1'b0};
    return extended[2*digit+:3];
  endfunction

  function automatic logic [WIDTH-1:0] booth_row(logic [A_WIDTH-1:0] value, logic [2:0] bits, int digit);
    logic [DIGIT_WIDTH-1:0] multiple;
    logic [DIGIT_WIDTH-1:0] partial;
    logic                   one;
    logic                   two;
    logic                   negative;
    logic [WIDTH-1:0]       row;
    one = bits[1] ^ bits[0];
    two = (bits[2] ^ bits[1]) & ~one;
    negative = bits[2] ^ NEGATE;
    multiple = DIGIT_WIDTH'(A_SIGNED ? $signed(value) : $signed({1'b0, value}));
    partial = ({DIGIT_WIDTH{one}} & multiple) | ({DIGIT_WIDTH{two}} & (multiple << 1));
    partial = partial ^ {DIGIT_WIDTH{negative}};
    partial[DIGIT_WIDTH-1] = ~partial[DIGIT_WIDTH-1];
    row = '0;
    for (int index = 0; index < DIGIT_WIDTH; index++) begin
      if (2 * digit + index < WIDTH) begin
        row[2*digit+index] = partial[index];
      end
    end
    return row;
  endfunction

  function automatic logic [WIDTH-1:0] negate_row(logic [B_WIDTH-1:0] value);
    logic [WIDTH-1:0] row;
    logic [2:0]       bits;
    row = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      bits = digit_bits(value, digit);
      if (2 * digit < WIDTH) begin
        row[2*digit] = bits[2] ^ NEGATE;
      end
    end
    return row;
  endfunction

  function automatic logic [WIDTH-1:0] booth_offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (2 * digit + DIGIT_WIDTH - 1 < WIDTH) begin
        total = total + (WIDTH'(1) << (2 * digit + DIGIT_WIDTH - 1));
      end
    end
    return total;
  endfunction

  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] total;
    total = SQUARE ? square_offset() : booth_offset();
    return WIDTH'(OFFSET) - WIDTH'(TERMS) * total;
  endfunction

  // ---------------------------------------------------------------------------
  // Row counts of the reduction
  // ---------------------------------------------------------------------------
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ---------------------------------------------------------------------------
  // Partial products and 3:2 reduction
  // ---------------------------------------------------------------------------
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : g_products
      for (genvar term = 0; term < TERMS; term++) begin : g_term
        if (SQUARE) begin : g_square
          for (genvar index = 0; index < PAIR; index++) begin : g_row
            assign rows[term*TERM_ROWS+index] = square_row(a[term], index);
          end
        end else begin : g_booth
          for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
            assign rows[term*TERM_ROWS+digit] = booth_row(a[term], digit_bits(b[term], digit), digit);
          end

          assign rows[term*TERM_ROWS+DIGITS] = negate_row(b[term]);
        end
      end

      assign rows[PRODUCT_ROWS] = constant_row();

      if (ADDEND) begin : g_addend
        assign rows[PRODUCT_ROWS+1] = addend;
      end
    end else begin : g_reduce
      localparam int INPUTS = rows_at(level - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] majority;

        assign x = g_level[level-1].rows[3*group];
        assign y = g_level[level-1].rows[3*group+1];
        assign z = g_level[level-1].rows[3*group+2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign rows[2*group] = x ^ y ^ z;
        assign rows[2*group+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : g_pass
        assign rows[rest-GROUPS] = g_level[level-1].rows[rest];
      end
    end
  end

  assign sum = g_level[LEVELS].rows[0];
  assign carry = g_level[LEVELS].rows[1];

endmodule
