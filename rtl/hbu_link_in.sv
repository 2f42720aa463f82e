// =============================================================================
// hbu_link_in.sv : west port, ingress queues and credit return
// =============================================================================

module hbu_link_in
  import hbu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [5:0]           unit_id,

  input  logic [FLIT_BITS-1:0] west_flit,
  input  logic                 west_valid,
  output logic                 west_credit,

  output logic                 pass_valid,
  output logic [FLIT_BITS-1:0] pass_flit,
  input  logic                 pass_pop,

  output logic                 local_valid,
  output logic [80:0]          local_entry,
  input  logic                 local_pop,

  output logic [7:0]           overrun_count
);

  logic                 control_clk;
  logic                 west_valid_q;
  logic [FLIT_BITS-1:0] west_flit_q;
  logic                 is_local;
  logic [3:0]           pass_count;
  logic [3:0]           local_count;
  logic [4:0]           held;
  logic                 full;
  logic                 push_pass;
  logic                 push_local;
  logic [4:0]           wait_count;
  logic                 wait_done;
  logic [4:0]           owed;
  logic                 pay;

  hbu_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // ---------------------------------------------------------------------------
  // West port register
  // ---------------------------------------------------------------------------
  // The flit register loads in every cycle, so no input pin drives a clock
  // gate enable.
  always_ff @(posedge control_clk) begin
    if (reset) begin
      west_valid_q <= 1'b0;
    end else begin
      west_valid_q <= west_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    west_flit_q <= west_flit;
  end

  // ---------------------------------------------------------------------------
  // Decode and overrun
  // ---------------------------------------------------------------------------
  assign is_local   = !west_flit_q[127] && (west_flit_q[125:120] == unit_id);
  assign held       = {1'b0, pass_count} + {1'b0, local_count};
  assign full       = (held >= 5'(CREDITS));
  assign push_pass  = west_valid_q && !full && !is_local;
  assign push_local = west_valid_q && !full && is_local;

  // A flit can meet full queues only after a reset of this unit alone. It is
  // dropped without a credit, so the sender's count stays consistent.
  always_ff @(posedge control_clk) begin
    if (reset) begin
      overrun_count <= '0;
    end else if (west_valid_q && full && overrun_count != 8'hFF) begin
      overrun_count <= overrun_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------
  hbu_fifo #(
    .WIDTH (FLIT_BITS)
  ) u_pass_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push_pass),
    .push_data (west_flit_q),
    .pop       (pass_pop),
    .not_empty (pass_valid),
    .head_data (pass_flit),
    .count     (pass_count)
  );

  hbu_fifo #(
    .WIDTH (81)
  ) u_local_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push_local),
    .push_data ({!west_flit_q[126], west_flit_q[119:104], west_flit_q[63:0]}),
    .pop       (local_pop),
    .not_empty (local_valid),
    .head_data (local_entry),
    .count     (local_count)
  );

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------
  // The 8 initial credits are owed from reset and paid once the wait ends.
  // Owed credits never exceed 16, because the sender holds at most 8.
  assign wait_done = (wait_count == 5'(CREDIT_WAIT));
  assign pay       = wait_done && (owed != 5'd0);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      wait_count  <= '0;
      owed        <= 5'(CREDITS);
      west_credit <= 1'b0;
    end else begin
      if (!wait_done) begin
        wait_count <= wait_count + 5'd1;
      end
      owed        <= owed + {4'd0, pass_pop} + {4'd0, local_pop} - {4'd0, pay};
      west_credit <= pay;
    end
  end

endmodule
