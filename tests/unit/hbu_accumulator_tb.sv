// =============================================================================
// hbu_accumulator_tb.sv : accumulator hazards at every distance
// =============================================================================

module hbu_accumulator_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hbu_pkg::*;

  logic                         clk = 1'b0;
  logic                         reset = 1'b1;
  logic                         update_valid = 1'b0;
  logic [7:0]                   update_address = '0;
  logic signed [FORCE_BITS-1:0] update_force [3] = '{default: '0};
  logic                         access_read = 1'b0;
  logic                         access_write = 1'b0;
  logic                         access_capture = 1'b0;
  logic [7:0]                   access_address = '0;
  logic                         bank_enable;
  logic                         bank_write;
  logic [7:0]                   bank_address;
  logic [127:0]                 bank_write_data;
  logic [127:0]                 bank_read_data;
  logic [3*ACC_BITS-1:0]        sum;
  logic                         busy;

  logic [ACC_BITS-1:0]          expected [256][3];
  int                           errors = 0;
  int                           updates = 0;

  hbu_accumulator u_dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .update_valid    (update_valid),
    .update_address  (update_address),
    .update_force    (update_force),
    .access_read     (access_read),
    .access_write    (access_write),
    .access_capture  (access_capture),
    .access_address  (access_address),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .sum             (sum),
    .busy            (busy)
  );

  hbu_sram_256x128 u_bank (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data)
  );

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Stimulus, driven on the falling edge
  // ---------------------------------------------------------------------------
  function automatic logic signed [FORCE_BITS-1:0] random_force();
    case ($urandom_range(3, 0))
      0:       return {1'b0, {(FORCE_BITS-1){1'b1}}};
      1:       return {1'b1, {(FORCE_BITS-1){1'b0}}};
      default: return FORCE_BITS'($urandom);
    endcase
  endfunction

  task automatic update(int address);
    update_valid   = 1'b1;
    update_address = 8'(address);
    for (int axis = 0; axis < 3; axis++) begin
      update_force[axis] = random_force();
      expected[address][axis] += ACC_BITS'(update_force[axis]);
    end
    updates++;
    @(negedge clk);
    update_valid = 1'b0;
    repeat (INTERVAL - 1) @(negedge clk);
  endtask

  task automatic clear_bank();
    access_write = 1'b1;
    for (int word = 0; word < 256; word++) begin
      access_address = 8'(word);
      for (int axis = 0; axis < 3; axis++) expected[word][axis] = '0;
      @(negedge clk);
    end
    access_write = 1'b0;
  endtask

  task automatic check_bank();
    while (busy) @(negedge clk);
    for (int word = 0; word < 256; word++) begin
      access_read    = 1'b1;
      access_address = 8'(word);
      @(negedge clk);
      access_read    = 1'b0;
      access_write   = 1'b1;
      access_capture = 1'b1;
      @(negedge clk);
      access_write   = 1'b0;
      access_capture = 1'b0;
      for (int axis = 0; axis < 3; axis++) begin
        if (sum[axis*ACC_BITS +: ACC_BITS] !== expected[word][axis]) begin
          $error("word %0d axis %0d: %h, expected %h", word, axis,
                 sum[axis*ACC_BITS +: ACC_BITS], expected[word][axis]);
          errors++;
        end
        expected[word][axis] = '0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;
    clear_bank();

    // Each address repeats at exactly the given distance.
    for (int distance = 1; distance <= 8; distance++) begin
      for (int index = 0; index < 8 * distance + 3; index++) begin
        update(16 * distance + index % distance);
      end
      repeat ($urandom_range(3, 0) * INTERVAL) @(negedge clk);
    end

    // Mixed distances on a few words, with gaps.
    for (int index = 0; index < 400; index++) begin
      update($urandom_range(3, 0));
      if ($urandom_range(9, 0) == 0) repeat ($urandom_range(4, 1) * INTERVAL) @(negedge clk);
    end
    check_bank();

    // A second round starts from the cleared words.
    for (int index = 0; index < 100; index++) begin
      update($urandom_range(2, 0));
    end
    check_bank();

    if (errors == 0) $display("PASS %0d updates, interval %0d", updates, INTERVAL);
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
