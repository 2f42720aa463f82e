// =============================================================================
// hbu_rsqrt_normalize.sv : two steps of the leading zero pair shift
// =============================================================================

// A step of STEP bits shifts the word left by STEP when its top STEP bits
// are zero. The steps of 16, 8, 4 and 2 bits together shift a square by
// twice its count of leading zero pairs.

module hbu_rsqrt_normalize #(
  parameter int STEP = 16
) (
  input  logic [31:0] square,
  output logic [31:0] normalized,
  output logic [1:0]  pairs
);

  logic [31:0] half;

  assign pairs[1] = square[31-:STEP] == '0;
  assign half = pairs[1] ? square << STEP : square;
  assign pairs[0] = half[31-:STEP/2] == '0;
  assign normalized = pairs[0] ? half << (STEP / 2) : half;

endmodule
