// =============================================================================
// hbu.sv : hydrogen-bond force unit
// =============================================================================

module hbu
  import hbu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   unit_id,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [127:0] west_flit,
  input  logic         west_valid,
  output logic         west_credit,
  output logic [127:0] east_flit,
  output logic         east_valid,
  input  logic         east_credit
);

  logic                         reset_clk;
  logic                         reset;
  logic [5:0]                   unit_id_q;

  logic                         pass_valid;
  logic [FLIT_BITS-1:0]         pass_flit;
  logic                         pass_pop;
  logic                         local_valid;
  logic [80:0]                  local_entry;
  logic                         local_pop;
  logic [7:0]                   overrun_count;
  logic                         own_valid;
  logic [FLIT_BITS-1:0]         own_flit;
  logic                         own_pop;

  logic                         topo0_request;
  logic                         topo1_request;
  logic                         pos_request;
  logic [7:0]                   write_address;
  logic [63:0]                  write_data;
  logic                         topo0_free;
  logic                         topo1_free;
  logic                         pos_free;

  logic                         clearing;
  logic                         clear_done;
  logic                         compute_start;
  logic                         compute_busy;
  logic                         drain_start;
  logic                         drain_done;
  logic [9:0]                   step_triplet_count;
  logic [8:0]                   step_bead_count;
  logic [31:0]                  step_smin;
  logic [4:0]                   step_shift;
  logic [ACC_BITS-1:0]          energy_sum;
  logic [9:0]                   computed_count;
  logic [9:0]                   skipped_count;
  logic [9:0]                   out_of_range_count;
  logic [9:0]                   zero_distance_count;
  logic [9:0]                   beyond_cutoff_count;
  logic [7:0]                   step_number;

  logic                         topo0_enable;
  logic                         topo0_write;
  logic [7:0]                   topo0_address;
  logic [31:0]                  topo0_write_data;
  logic [31:0]                  topo0_read_data;
  logic                         topo1_enable;
  logic                         topo1_write;
  logic [7:0]                   topo1_address;
  logic [31:0]                  topo1_write_data;
  logic [31:0]                  topo1_read_data;
  logic                         pos_enable;
  logic                         pos_write;
  logic [7:0]                   pos0_address;
  logic [7:0]                   pos1_address;
  logic [7:0]                   pos2_address;
  logic [63:0]                  pos_write_data;
  logic [63:0]                  pos0_read_data;
  logic [63:0]                  pos1_read_data;
  logic [63:0]                  pos2_read_data;
  logic                         table_enable;
  logic                         table_write;
  logic [7:0]                   table_address;
  logic [63:0]                  table_write_data;
  logic [63:0]                  table_read_data;

  logic                         sequencer_busy;
  logic                         triplet_valid;
  logic signed [DISP_BITS-1:0]  triplet_d1 [3];
  logic signed [DISP_BITS-1:0]  triplet_d2 [3];
  logic                         triplet_skip;
  logic                         triplet_out_of_range;
  logic [2:0]                   triplet_class;
  logic [7:0]                   triplet_donor;
  logic [7:0]                   triplet_hydrogen;
  logic [7:0]                   triplet_acceptor;

  logic                         table_read;
  logic [7:0]                   table_read_address;
  logic                         result_valid;
  logic signed [FORCE_BITS-1:0] result_force_d [3];
  logic signed [FORCE_BITS-1:0] result_force_h [3];
  logic signed [FORCE_BITS-1:0] result_force_a [3];
  logic signed [ENERGY_BITS-1:0] result_energy;
  logic [2:0]                   result_outcome;
  logic [7:0]                   result_donor;
  logic [7:0]                   result_hydrogen;
  logic [7:0]                   result_acceptor;
  logic                         force_busy;

  logic                         access_read;
  logic                         access_write;
  logic                         access_capture;
  logic [7:0]                   access_address;
  logic [3*ACC_BITS-1:0]        sum0;
  logic [3*ACC_BITS-1:0]        sum1;
  logic [3*ACC_BITS-1:0]        sum2;
  logic                         accumulator0_busy;
  logic                         accumulator1_busy;
  logic                         accumulator2_busy;
  logic                         acc0_enable;
  logic                         acc0_write;
  logic [7:0]                   acc0_address;
  logic [127:0]                 acc0_write_data;
  logic [127:0]                 acc0_read_data;
  logic                         acc1_enable;
  logic                         acc1_write;
  logic [7:0]                   acc1_address;
  logic [127:0]                 acc1_write_data;
  logic [127:0]                 acc1_read_data;
  logic                         acc2_enable;
  logic                         acc2_write;
  logic [7:0]                   acc2_address;
  logic [127:0]                 acc2_write_data;
  logic [127:0]                 acc2_read_data;

  // ---------------------------------------------------------------------------
  // Reset register and scan
  // ---------------------------------------------------------------------------
  hbu_clock_gate u_gate_reset (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (reset_clk)
  );

  // The strap is registered with the reset, so no path runs from the pin
  // through the flit decode into the queues.
  always_ff @(posedge reset_clk) begin
    reset     <= !rst_n;
    unit_id_q <= unit_id;
  end

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Link
  // ---------------------------------------------------------------------------
  hbu_link_in u_link_in (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .unit_id       (unit_id_q),
    .west_flit     (west_flit),
    .west_valid    (west_valid),
    .west_credit   (west_credit),
    .pass_valid    (pass_valid),
    .pass_flit     (pass_flit),
    .pass_pop      (pass_pop),
    .local_valid   (local_valid),
    .local_entry   (local_entry),
    .local_pop     (local_pop),
    .overrun_count (overrun_count)
  );

  hbu_link_out u_link_out (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .pass_valid  (pass_valid),
    .pass_flit   (pass_flit),
    .pass_pop    (pass_pop),
    .own_valid   (own_valid),
    .own_flit    (own_flit),
    .own_pop     (own_pop),
    .east_flit   (east_flit),
    .east_valid  (east_valid),
    .east_credit (east_credit)
  );

  // ---------------------------------------------------------------------------
  // Phase control and configuration
  // ---------------------------------------------------------------------------
  assign compute_busy = sequencer_busy || force_busy || result_valid
                     || accumulator0_busy || accumulator1_busy || accumulator2_busy;

  hbu_control u_control (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .local_valid         (local_valid),
    .local_entry         (local_entry),
    .local_pop           (local_pop),
    .topo0_request       (topo0_request),
    .topo1_request       (topo1_request),
    .pos_request         (pos_request),
    .write_address       (write_address),
    .write_data          (write_data),
    .topo0_free          (topo0_free),
    .topo1_free          (topo1_free),
    .pos_free            (pos_free),
    .table_read          (table_read),
    .table_read_address  (table_read_address),
    .table_enable        (table_enable),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .clearing            (clearing),
    .clear_done          (clear_done),
    .compute_start       (compute_start),
    .compute_busy        (compute_busy),
    .drain_start         (drain_start),
    .drain_done          (drain_done),
    .step_triplet_count  (step_triplet_count),
    .step_bead_count     (step_bead_count),
    .step_smin           (step_smin),
    .step_shift          (step_shift),
    .result_valid        (result_valid),
    .result_outcome      (result_outcome),
    .result_energy       (result_energy),
    .energy_sum          (energy_sum),
    .computed_count      (computed_count),
    .skipped_count       (skipped_count),
    .out_of_range_count  (out_of_range_count),
    .zero_distance_count (zero_distance_count),
    .beyond_cutoff_count (beyond_cutoff_count),
    .step_number         (step_number)
  );

  // ---------------------------------------------------------------------------
  // Topology and position banks
  // ---------------------------------------------------------------------------
  hbu_sram_256x32 u_topo0 (
    .clk        (clk),
    .enable     (topo0_enable),
    .write      (topo0_write),
    .address    (topo0_address),
    .write_data (topo0_write_data),
    .read_data  (topo0_read_data)
  );

  hbu_sram_256x32 u_topo1 (
    .clk        (clk),
    .enable     (topo1_enable),
    .write      (topo1_write),
    .address    (topo1_address),
    .write_data (topo1_write_data),
    .read_data  (topo1_read_data)
  );

  hbu_sram_256x64 u_pos0 (
    .clk        (clk),
    .enable     (pos_enable),
    .write      (pos_write),
    .address    (pos0_address),
    .write_data (pos_write_data),
    .read_data  (pos0_read_data)
  );

  hbu_sram_256x64 u_pos1 (
    .clk        (clk),
    .enable     (pos_enable),
    .write      (pos_write),
    .address    (pos1_address),
    .write_data (pos_write_data),
    .read_data  (pos1_read_data)
  );

  hbu_sram_256x64 u_pos2 (
    .clk        (clk),
    .enable     (pos_enable),
    .write      (pos_write),
    .address    (pos2_address),
    .write_data (pos_write_data),
    .read_data  (pos2_read_data)
  );

  hbu_sequencer u_sequencer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .start              (compute_start),
    .triplet_count      (step_triplet_count),
    .busy               (sequencer_busy),
    .topo0_request      (topo0_request),
    .topo1_request      (topo1_request),
    .pos_request        (pos_request),
    .write_address      (write_address),
    .write_data         (write_data),
    .topo0_free         (topo0_free),
    .topo1_free         (topo1_free),
    .pos_free           (pos_free),
    .topo0_enable       (topo0_enable),
    .topo0_write        (topo0_write),
    .topo0_address      (topo0_address),
    .topo0_write_data   (topo0_write_data),
    .topo0_read_data    (topo0_read_data),
    .topo1_enable       (topo1_enable),
    .topo1_write        (topo1_write),
    .topo1_address      (topo1_address),
    .topo1_write_data   (topo1_write_data),
    .topo1_read_data    (topo1_read_data),
    .pos_enable         (pos_enable),
    .pos_write          (pos_write),
    .pos0_address       (pos0_address),
    .pos1_address       (pos1_address),
    .pos2_address       (pos2_address),
    .pos_write_data     (pos_write_data),
    .pos0_read_data     (pos0_read_data),
    .pos1_read_data     (pos1_read_data),
    .pos2_read_data     (pos2_read_data),
    .force_valid        (triplet_valid),
    .force_d1           (triplet_d1),
    .force_d2           (triplet_d2),
    .force_skip         (triplet_skip),
    .force_out_of_range (triplet_out_of_range),
    .force_class        (triplet_class),
    .force_donor        (triplet_donor),
    .force_hydrogen     (triplet_hydrogen),
    .force_acceptor     (triplet_acceptor)
  );

  // ---------------------------------------------------------------------------
  // Force pipeline and table
  // ---------------------------------------------------------------------------
  hbu_sram_256x64 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  hbu_force u_force (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .in_valid        (triplet_valid),
    .d1              (triplet_d1),
    .d2              (triplet_d2),
    .in_skip         (triplet_skip),
    .in_out_of_range (triplet_out_of_range),
    .in_class        (triplet_class),
    .in_donor        (triplet_donor),
    .in_hydrogen     (triplet_hydrogen),
    .in_acceptor     (triplet_acceptor),
    .s_min           (step_smin),
    .shift           (step_shift),
    .table_read      (table_read),
    .table_address   (table_read_address),
    .table_data      (table_read_data),
    .out_valid       (result_valid),
    .force_d         (result_force_d),
    .force_h         (result_force_h),
    .force_a         (result_force_a),
    .energy          (result_energy),
    .outcome         (result_outcome),
    .out_donor       (result_donor),
    .out_hydrogen    (result_hydrogen),
    .out_acceptor    (result_acceptor),
    .busy            (force_busy)
  );

  // ---------------------------------------------------------------------------
  // Accumulator banks
  // ---------------------------------------------------------------------------
  hbu_accumulator u_accumulator0 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .update_valid    (result_valid),
    .update_address  (result_donor),
    .update_force    (result_force_d),
    .access_read     (access_read),
    .access_write    (access_write),
    .access_capture  (access_capture),
    .access_address  (access_address),
    .bank_enable     (acc0_enable),
    .bank_write      (acc0_write),
    .bank_address    (acc0_address),
    .bank_write_data (acc0_write_data),
    .bank_read_data  (acc0_read_data),
    .sum             (sum0),
    .busy            (accumulator0_busy)
  );

  hbu_accumulator u_accumulator1 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .update_valid    (result_valid),
    .update_address  (result_hydrogen),
    .update_force    (result_force_h),
    .access_read     (access_read),
    .access_write    (access_write),
    .access_capture  (access_capture),
    .access_address  (access_address),
    .bank_enable     (acc1_enable),
    .bank_write      (acc1_write),
    .bank_address    (acc1_address),
    .bank_write_data (acc1_write_data),
    .bank_read_data  (acc1_read_data),
    .sum             (sum1),
    .busy            (accumulator1_busy)
  );

  hbu_accumulator u_accumulator2 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .update_valid    (result_valid),
    .update_address  (result_acceptor),
    .update_force    (result_force_a),
    .access_read     (access_read),
    .access_write    (access_write),
    .access_capture  (access_capture),
    .access_address  (access_address),
    .bank_enable     (acc2_enable),
    .bank_write      (acc2_write),
    .bank_address    (acc2_address),
    .bank_write_data (acc2_write_data),
    .bank_read_data  (acc2_read_data),
    .sum             (sum2),
    .busy            (accumulator2_busy)
  );

  hbu_sram_256x128 u_acc0 (
    .clk        (clk),
    .enable     (acc0_enable),
    .write      (acc0_write),
    .address    (acc0_address),
    .write_data (acc0_write_data),
    .read_data  (acc0_read_data)
  );

  hbu_sram_256x128 u_acc1 (
    .clk        (clk),
    .enable     (acc1_enable),
    .write      (acc1_write),
    .address    (acc1_address),
    .write_data (acc1_write_data),
    .read_data  (acc1_read_data)
  );

  hbu_sram_256x128 u_acc2 (
    .clk        (clk),
    .enable     (acc2_enable),
    .write      (acc2_write),
    .address    (acc2_address),
    .write_data (acc2_write_data),
    .read_data  (acc2_read_data)
  );

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------
  hbu_drain u_drain (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .unit_id             (unit_id_q),
    .clearing            (clearing),
    .clear_done          (clear_done),
    .start               (drain_start),
    .bead_count          (step_bead_count),
    .done                (drain_done),
    .energy_sum          (energy_sum),
    .computed_count      (computed_count),
    .skipped_count       (skipped_count),
    .out_of_range_count  (out_of_range_count),
    .zero_distance_count (zero_distance_count),
    .beyond_cutoff_count (beyond_cutoff_count),
    .overrun_count       (overrun_count),
    .step_number         (step_number),
    .access_read         (access_read),
    .access_write        (access_write),
    .access_capture      (access_capture),
    .access_address      (access_address),
    .sum0                (sum0),
    .sum1                (sum1),
    .sum2                (sum2),
    .own_valid           (own_valid),
    .own_flit            (own_flit),
    .own_pop             (own_pop)
  );

endmodule
