// =============================================================================
// hbu_control.sv : phases, local writes and configuration registers
// =============================================================================

module hbu_control
  import hbu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   local_valid,
  input  logic [80:0]            local_entry,
  output logic                   local_pop,

  output logic                   topo0_request,
  output logic                   topo1_request,
  output logic                   pos_request,
  output logic [7:0]             write_address,
  output logic [63:0]            write_data,
  input  logic                   topo0_free,
  input  logic                   topo1_free,
  input  logic                   pos_free,

  input  logic                   table_read,
  input  logic [7:0]             table_read_address,
  output logic                   table_enable,
  output logic                   table_write,
  output logic [7:0]             table_address,
  output logic [63:0]            table_write_data,

  output logic                   clearing,
  input  logic                   clear_done,
  output logic                   compute_start,
  input  logic                   compute_busy,
  output logic                   drain_start,
  input  logic                   drain_done,

  output logic [9:0]             step_triplet_count,
  output logic [8:0]             step_bead_count,
  output logic [31:0]            step_smin,
  output logic [4:0]             step_shift,

  input  logic                   result_valid,
  input  logic [2:0]             result_outcome,
  input  logic signed [ENERGY_BITS-1:0] result_energy,
  output logic [ACC_BITS-1:0]    energy_sum,
  output logic [9:0]             computed_count,
  output logic [9:0]             skipped_count,
  output logic [9:0]             out_of_range_count,
  output logic [9:0]             zero_distance_count,
  output logic [9:0]             beyond_cutoff_count,
  output logic [7:0]             step_number
);

  typedef enum logic [1:0] {
    PHASE_CLEAR   = 2'd0,
    PHASE_IDLE    = 2'd1,
    PHASE_COMPUTE = 2'd2,
    PHASE_DRAIN   = 2'd3
  } phase_t;

  localparam int TARGET_POS      = 0;
  localparam int TARGET_TOPO0    = 1;
  localparam int TARGET_TOPO1    = 2;
  localparam int TARGET_TABLE    = 3;
  localparam int TARGET_REGISTER = 4;

  logic        control_clk;
  logic        write_clk;
  logic        register_clk;
  logic        step_clk;
  logic        count_clk;

  logic        entry_position;
  logic [15:0] entry_address;
  logic [63:0] entry_data;
  logic [4:0]  entry_target;
  logic        write_valid;
  logic [4:0]  write_target;
  logic        write_done;
  logic        register_write;
  logic        start_write;

  logic [9:0]  triplet_count;
  logic [8:0]  bead_count;
  logic [31:0] smin;
  logic [4:0]  shift;

  phase_t      phase;
  logic        start_pending;
  logic        begin_step;
  logic        end_compute;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  hbu_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  hbu_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (local_pop || reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  hbu_clock_gate u_gate_register (
    .clk         (clk),
    .enable      (register_write || reset),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  hbu_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (begin_step || reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  hbu_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (result_valid || begin_step || reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // ---------------------------------------------------------------------------
  // Local write decode
  // ---------------------------------------------------------------------------
  assign entry_position = local_entry[80];
  assign entry_address  = local_entry[79:64];
  assign entry_data     = local_entry[63:0];

  always_comb begin
    entry_target = '0;
    if (entry_position) begin
      entry_target[TARGET_POS] = 1'b1;
    end else begin
      case (entry_address[15:8])
        8'h00:   entry_target[TARGET_TOPO0] = 1'b1;
        8'h01:   entry_target[TARGET_TOPO1] = 1'b1;
        8'h02:   entry_target[TARGET_TABLE] = 1'b1;
        8'h04:   entry_target[TARGET_REGISTER] = (entry_address[7:0] <= ADDRESS_TABLE_SHIFT[7:0]);
        default: entry_target = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------
  // A write waits here for a free cycle of its memory, so the local queue
  // keeps the order of the flits and the pass-through queue never waits.
  // An address outside the map leaves no target and completes at once.
  assign write_done = write_valid
                   && (write_target == '0
                    || write_target[TARGET_REGISTER]
                    || (write_target[TARGET_POS] && pos_free)
                    || (write_target[TARGET_TOPO0] && topo0_free)
                    || (write_target[TARGET_TOPO1] && topo1_free)
                    || (write_target[TARGET_TABLE] && !table_read));
  assign local_pop  = local_valid && (!write_valid || write_done);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else if (local_pop) begin
      write_valid <= 1'b1;
    end else if (write_done) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge write_clk) begin
    write_target  <= entry_target;
    write_address <= entry_position ? entry_address[15:8] : entry_address[7:0];
    write_data    <= {entry_data[63] && !entry_position, entry_data[62:0]};
  end

  assign pos_request   = write_valid && write_target[TARGET_POS];
  assign topo0_request = write_valid && write_target[TARGET_TOPO0];
  assign topo1_request = write_valid && write_target[TARGET_TOPO1];

  // ---------------------------------------------------------------------------
  // Table port
  // ---------------------------------------------------------------------------
  assign table_write      = write_valid && write_target[TARGET_TABLE] && !table_read;
  assign table_enable     = table_read || table_write;
  assign table_address    = table_read ? table_read_address : write_address;
  assign table_write_data = write_data;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  assign register_write = write_valid && write_target[TARGET_REGISTER];
  assign start_write    = register_write && (write_address[2:0] == ADDRESS_CONTROL[2:0])
                       && write_data[0];

  always_ff @(posedge register_clk) begin
    if (reset) begin
      triplet_count <= '0;
      bead_count    <= '0;
      smin          <= '0;
      shift         <= '0;
    end else begin
      case (write_address[2:0])
        ADDRESS_TRIPLET_COUNT[2:0]: triplet_count <= write_data[9:0];
        ADDRESS_BEAD_COUNT[2:0]:    bead_count    <= write_data[8:0];
        ADDRESS_TABLE_SMIN[2:0]:    smin          <= write_data[31:0];
        ADDRESS_TABLE_SHIFT[2:0]:   shift         <= write_data[4:0];
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------
  assign begin_step    = (phase == PHASE_IDLE) && (start_pending || start_write);
  assign end_compute   = (phase == PHASE_COMPUTE) && !compute_busy;
  assign compute_start = begin_step;
  assign drain_start   = end_compute;
  assign clearing      = (phase == PHASE_CLEAR) && !reset;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      phase         <= PHASE_CLEAR;
      start_pending <= 1'b0;
      step_number   <= '0;
    end else begin
      start_pending <= (start_pending || start_write) && !begin_step;
      case (phase)
        PHASE_CLEAR: begin
          if (clear_done) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_IDLE: begin
          if (begin_step) begin
            phase <= PHASE_COMPUTE;
          end
        end
        PHASE_COMPUTE: begin
          if (end_compute) begin
            phase <= PHASE_DRAIN;
          end
        end
        default: begin
          if (drain_done) begin
            phase       <= PHASE_IDLE;
            step_number <= step_number + 8'd1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Step registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge step_clk) begin
    if (reset) begin
      step_triplet_count <= '0;
      step_bead_count    <= '0;
      step_smin          <= '0;
      step_shift         <= '0;
    end else begin
      step_triplet_count <= (triplet_count > 10'(TRIPLETS)) ? 10'(TRIPLETS) : triplet_count;
      step_bead_count    <= (bead_count > 9'(BEADS)) ? 9'(BEADS) : bead_count;
      step_smin          <= smin;
      step_shift         <= shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Step statistics
  // ---------------------------------------------------------------------------
  always_ff @(posedge count_clk) begin
    if (reset || begin_step) begin
      energy_sum          <= '0;
      computed_count      <= '0;
      skipped_count       <= '0;
      out_of_range_count  <= '0;
      zero_distance_count <= '0;
      beyond_cutoff_count <= '0;
    end else begin
      energy_sum <= energy_sum + ACC_BITS'(result_energy);
      case (result_outcome)
        OUTCOME_COMPUTED:      computed_count      <= computed_count + 10'd1;
        OUTCOME_SKIPPED:       skipped_count       <= skipped_count + 10'd1;
        OUTCOME_OUT_OF_RANGE:  out_of_range_count  <= out_of_range_count + 10'd1;
        OUTCOME_ZERO_DISTANCE: zero_distance_count <= zero_distance_count + 10'd1;
        OUTCOME_BEYOND_CUTOFF: beyond_cutoff_count <= beyond_cutoff_count + 10'd1;
        default: ;
      endcase
    end
  end

endmodule
