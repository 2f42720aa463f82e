// =============================================================================
// hbu_adder40.sv : 40-bit parallel-prefix adder
// =============================================================================

module hbu_adder40 (
  input  logic [39:0] a,
  input  logic [39:0] b,
  output logic [39:0] sum
);

  localparam int WIDTH  = 40;
  localparam int LEVELS = 6;

  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-1:0] group_generate  [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  assign generate_bit       = a & b;
  assign propagate_bit      = a ^ b;
  assign group_generate[0]  = generate_bit;
  assign group_propagate[0] = propagate_bit;

  // ---------------------------------------------------------------------------
  // Sklansky prefix tree
  // ---------------------------------------------------------------------------
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (((bit_index >> level) & 1) == 1) begin : g_combine
        localparam int LOW = ((bit_index >> level) << level) - 1;
        assign group_generate[level+1][bit_index]  = group_generate[level][bit_index]
                                                   | (group_propagate[level][bit_index]
                                                      & group_generate[level][LOW]);
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index]
                                                   & group_propagate[level][LOW];
      end else begin : g_pass
        assign group_generate[level+1][bit_index]  = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sum
  // ---------------------------------------------------------------------------
  assign sum = propagate_bit ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
