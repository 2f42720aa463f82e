// =============================================================================
// fakeram7_256x34.v : simulation model of the 256 by 34 memory
// =============================================================================

module fakeram7_256x34 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [33:0]  wd_in,
  output reg [33:0]  rd_out
);

  reg [33:0] memory [0:255];

  // A write replaces the word, and the read port returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

`ifdef HBU_SRAM_ACCESS
  // The testbench's SRAM enable rule counts every access.
  always @(posedge clk) begin
    hbu_sram_access::count($sformatf("%m"), ce_in, we_in);
  end
`endif

endmodule
