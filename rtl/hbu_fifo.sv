// =============================================================================
// hbu_fifo.sv : eight-entry queue with gated entries
// =============================================================================

module hbu_fifo #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head_data,
  output logic [3:0]       count
);

  localparam int DEPTH = hbu_pkg::QUEUE_DEPTH;

  logic             control_clk;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [WIDTH-1:0] entry [DEPTH];

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------
  hbu_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  assign not_empty = (count != 4'd0);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // Each entry loads only on its own gated clock, so the data flops need no
  // hold multiplexer.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    hbu_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((push && write_pointer == 3'(index)) || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  assign head_data = entry[read_pointer];

endmodule
