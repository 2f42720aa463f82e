// =============================================================================
// fakeram7_256x32.v : simulation model of the 256 by 32 memory
// =============================================================================

module fakeram7_256x32 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [31:0]  wd_in,
  output reg [31:0]  rd_out
);

  reg [31:0] memory [0:255];

  // A write replaces the word, and the read port returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
