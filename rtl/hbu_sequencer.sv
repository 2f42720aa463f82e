// =============================================================================
// hbu_sequencer.sv : triplet issue, gather and minimum image
// =============================================================================

module hbu_sequencer
  import hbu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        start,
  input  logic [9:0]                  triplet_count,
  output logic                        busy,

  input  logic                        topo0_request,
  input  logic                        topo1_request,
  input  logic                        pos_request,
  input  logic [7:0]                  write_address,
  input  logic [63:0]                 write_data,
  output logic                        topo0_free,
  output logic                        topo1_free,
  output logic                        pos_free,

  output logic                        topo0_enable,
  output logic                        topo0_write,
  output logic [7:0]                  topo0_address,
  output logic [31:0]                 topo0_write_data,
  input  logic [31:0]                 topo0_read_data,
  output logic                        topo1_enable,
  output logic                        topo1_write,
  output logic [7:0]                  topo1_address,
  output logic [31:0]                 topo1_write_data,
  input  logic [31:0]                 topo1_read_data,

  output logic                        pos_enable,
  output logic                        pos_write,
  output logic [7:0]                  pos0_address,
  output logic [7:0]                  pos1_address,
  output logic [7:0]                  pos2_address,
  output logic [63:0]                 pos_write_data,
  input  logic [63:0]                 pos0_read_data,
  input  logic [63:0]                 pos1_read_data,
  input  logic [63:0]                 pos2_read_data,

  output logic                        force_valid,
  output logic signed [DISP_BITS-1:0] force_d1 [3],
  output logic signed [DISP_BITS-1:0] force_d2 [3],
  output logic                        force_skip,
  output logic                        force_out_of_range,
  output logic [2:0]                  force_class,
  output logic [7:0]                  force_donor,
  output logic [7:0]                  force_hydrogen,
  output logic [7:0]                  force_acceptor
);

  localparam int SLOT_BITS = 2;

  logic                  control_clk;
  logic                  topo_clk;
  logic                  gather_clk;
  logic                  difference_clk;

  logic                  running;
  logic                  issue;
  logic [9:0]            triplet;
  logic [SLOT_BITS-1:0]  slot;
  logic                  topo_read;
  logic [8:0]            topo_address;
  logic                  topo_return;
  logic                  topo_bank;
  logic                  word_valid;
  logic [27:0]           word;
  logic                  pos_return;
  logic [27:0]           meta;
  logic [62:0]           donor_position;
  logic [62:0]           hydrogen_position;
  logic [62:0]           acceptor_position;
  logic                  difference_valid;
  logic [COORD_BITS-1:0] d1_wide [3];
  logic [COORD_BITS-1:0] d2_wide [3];
  logic [5:0]            fits;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  hbu_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  hbu_clock_gate u_gate_topo (
    .clk         (clk),
    .enable      (topo_return || reset),
    .test_enable (scan_en),
    .gated_clk   (topo_clk)
  );

  hbu_clock_gate u_gate_gather (
    .clk         (clk),
    .enable      (pos_return || reset),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  hbu_clock_gate u_gate_difference (
    .clk         (clk),
    .enable      (difference_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  // ---------------------------------------------------------------------------
  // Issue, one triplet per interval
  // ---------------------------------------------------------------------------
  // The count is the step register, which loads on the same edge as the
  // start, so the first issue decision comes one cycle later.
  assign issue = running && (slot == '0) && (triplet != triplet_count);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      running      <= 1'b0;
      triplet      <= '0;
      slot         <= '0;
      topo_read    <= 1'b0;
      topo_address <= '0;
    end else if (start) begin
      running   <= 1'b1;
      triplet   <= '0;
      slot      <= '0;
      topo_read <= 1'b0;
    end else begin
      topo_read <= issue;
      if (running) begin
        if (slot == SLOT_BITS'(INTERVAL - 1)) begin
          slot <= '0;
        end else begin
          slot <= slot + 1'b1;
        end
      end
      if (issue) begin
        topo_address <= triplet[8:0];
        triplet      <= triplet + 10'd1;
      end
      if (running && triplet == triplet_count) begin
        running <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage valid flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge control_clk) begin
    if (reset) begin
      topo_return      <= 1'b0;
      topo_bank        <= 1'b0;
      word_valid       <= 1'b0;
      pos_return       <= 1'b0;
      difference_valid <= 1'b0;
      force_valid      <= 1'b0;
    end else begin
      topo_return      <= topo_read;
      topo_bank        <= topo_address[8];
      word_valid       <= topo_return;
      pos_return       <= word_valid;
      difference_valid <= pos_return;
      force_valid      <= difference_valid;
    end
  end

  assign busy = running || topo_read || topo_return || word_valid || pos_return
             || difference_valid || force_valid;

  // ---------------------------------------------------------------------------
  // Topology banks
  // ---------------------------------------------------------------------------
  // Reads take the memory in their own cycle, and a local write takes any
  // other cycle.
  assign topo0_free       = !(topo_read && !topo_address[8]);
  assign topo1_free       = !(topo_read && topo_address[8]);
  assign topo0_write      = topo0_request && topo0_free;
  assign topo1_write      = topo1_request && topo1_free;
  assign topo0_enable     = !topo0_free || topo0_request;
  assign topo1_enable     = !topo1_free || topo1_request;
  assign topo0_address    = topo0_free ? write_address : topo_address[7:0];
  assign topo1_address    = topo1_free ? write_address : topo_address[7:0];
  assign topo0_write_data = write_data[31:0];
  assign topo1_write_data = write_data[31:0];

  always_ff @(posedge topo_clk) begin
    if (topo_bank) begin
      word <= topo1_read_data[27:0];
    end else begin
      word <= topo0_read_data[27:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Position copies
  // ---------------------------------------------------------------------------
  assign pos_free       = !word_valid;
  assign pos_write      = pos_request && pos_free;
  assign pos_enable     = word_valid || pos_request;
  assign pos0_address   = word_valid ? word[7:0] : write_address;
  assign pos1_address   = word_valid ? word[15:8] : write_address;
  assign pos2_address   = word_valid ? word[23:16] : write_address;
  assign pos_write_data = write_data;

  always_ff @(posedge gather_clk) begin
    donor_position    <= pos0_read_data[62:0];
    hydrogen_position <= pos1_read_data[62:0];
    acceptor_position <= pos2_read_data[62:0];
    meta              <= word;
  end

  // ---------------------------------------------------------------------------
  // Minimum image and range check
  // ---------------------------------------------------------------------------
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    assign d1_wide[axis] = hydrogen_position[axis*COORD_BITS +: COORD_BITS]
                         - donor_position[axis*COORD_BITS +: COORD_BITS];
    assign d2_wide[axis] = acceptor_position[axis*COORD_BITS +: COORD_BITS]
                         - hydrogen_position[axis*COORD_BITS +: COORD_BITS];
    assign fits[axis]     = (d1_wide[axis][20:15] == '0) || (d1_wide[axis][20:15] == '1);
    assign fits[axis + 3] = (d2_wide[axis][20:15] == '0) || (d2_wide[axis][20:15] == '1);
  end

  always_ff @(posedge difference_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      force_d1[axis] <= d1_wide[axis][15:0];
      force_d2[axis] <= d2_wide[axis][15:0];
    end
    force_out_of_range <= (fits != '1);
    force_skip         <= meta[27];
    force_class        <= meta[26:24];
    force_acceptor     <= meta[23:16];
    force_hydrogen     <= meta[15:8];
    force_donor        <= meta[7:0];
  end

endmodule
