// =============================================================================
// hbu_drain.sv : bank clear, three-bank sum and own flits
// =============================================================================

module hbu_drain
  import hbu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [5:0]           unit_id,

  input  logic                 clearing,
  output logic                 clear_done,
  input  logic                 start,
  input  logic [8:0]           bead_count,
  output logic                 done,

  input  logic [ACC_BITS-1:0]  energy_sum,
  input  logic [9:0]           computed_count,
  input  logic [9:0]           skipped_count,
  input  logic [9:0]           out_of_range_count,
  input  logic [9:0]           zero_distance_count,
  input  logic [9:0]           beyond_cutoff_count,
  input  logic [7:0]           overrun_count,
  input  logic [7:0]           step_number,

  output logic                 access_read,
  output logic                 access_write,
  output logic                 access_capture,
  output logic [7:0]           access_address,
  input  logic [3*ACC_BITS-1:0] sum0,
  input  logic [3*ACC_BITS-1:0] sum1,
  input  logic [3*ACC_BITS-1:0] sum2,

  output logic                 own_valid,
  output logic [FLIT_BITS-1:0] own_flit,
  input  logic                 own_pop
);

  logic                   control_clk;
  logic                   flit_clk;
  logic                   draining;
  logic [8:0]             word;
  logic [8:0]             next_word;
  logic                   read_pending;
  logic                   write_pending;
  logic [7:0]             address;
  logic                   held;
  logic                   status_sent;
  logic                   own_status;
  logic [2:0]             in_flight;
  logic                   issue;
  logic                   flit_free;
  logic                   load_force;
  logic                   load_status;
  logic [3*ACC_BITS-1:0]  total;
  logic [FLIT_BITS-1:0]   force_flit;
  logic [FLIT_BITS-1:0]   status_flit;

  hbu_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  hbu_clock_gate u_gate_flit (
    .clk         (clk),
    .enable      (load_force || load_status || reset),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  // ---------------------------------------------------------------------------
  // Word sequence
  // ---------------------------------------------------------------------------
  // Each word is read, then written with zero in the next cycle, while the
  // accumulators capture the read data. A word is read only when the
  // accumulators' sum registers and the flit register can take it without a
  // stall, because the read data is valid for one cycle only.
  assign flit_free = !own_valid || own_pop;
  assign in_flight = {2'd0, read_pending} + {2'd0, write_pending} + {2'd0, held}
                   + {2'd0, own_valid && !own_pop};
  assign next_word = start ? 9'd0 : word;
  assign issue     = (start || draining) && !next_word[8] && !read_pending && (in_flight <= 3'd1);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      draining      <= 1'b0;
      word          <= '0;
      read_pending  <= 1'b0;
      write_pending <= 1'b0;
      address       <= '0;
      held          <= 1'b0;
      status_sent   <= 1'b0;
    end else begin
      if (start) begin
        draining    <= 1'b1;
        status_sent <= 1'b0;
      end else if (done) begin
        draining <= 1'b0;
      end
      read_pending  <= issue;
      write_pending <= read_pending;
      if (issue) begin
        word <= next_word + 9'd1;
      end else if (start) begin
        word <= '0;
      end
      if (clearing) begin
        address <= address + 8'd1;
      end else if (issue) begin
        address <= next_word[7:0];
      end
      if (write_pending && ({1'b0, address} < bead_count)) begin
        held <= 1'b1;
      end else if (load_force) begin
        held <= 1'b0;
      end
      if (load_status) begin
        status_sent <= 1'b1;
      end
    end
  end

  assign clear_done     = clearing && (address == 8'hFF);
  assign access_read    = read_pending;
  assign access_write   = clearing || write_pending;
  assign access_capture = write_pending;
  assign access_address = address;

  // ---------------------------------------------------------------------------
  // Three-bank sum
  // ---------------------------------------------------------------------------
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    assign total[axis*ACC_BITS +: ACC_BITS] = sum0[axis*ACC_BITS +: ACC_BITS]
                                            + sum1[axis*ACC_BITS +: ACC_BITS]
                                            + sum2[axis*ACC_BITS +: ACC_BITS];
  end

  assign force_flit  = {KIND_FORCE, unit_id, total};
  assign status_flit = {KIND_STATUS, unit_id, 14'd0, step_number, overrun_count,
                        beyond_cutoff_count, zero_distance_count, out_of_range_count,
                        skipped_count, computed_count, energy_sum};

  // ---------------------------------------------------------------------------
  // Flit register
  // ---------------------------------------------------------------------------
  assign load_force  = held && flit_free;
  assign load_status = draining && word[8] && !read_pending && !write_pending && !held
                    && !status_sent && flit_free;
  assign done        = own_pop && own_status;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      own_valid  <= 1'b0;
      own_status <= 1'b0;
    end else if (load_force || load_status) begin
      own_valid  <= 1'b1;
      own_status <= load_status;
    end else if (own_pop) begin
      own_valid  <= 1'b0;
      own_status <= 1'b0;
    end
  end

  always_ff @(posedge flit_clk) begin
    if (load_status) begin
      own_flit <= status_flit;
    end else begin
      own_flit <= force_flit;
    end
  end

endmodule
