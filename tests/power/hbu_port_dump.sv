// =============================================================================
// hbu_port_dump.sv : the ports of the unit on the workload run, as a VCD
// =============================================================================

// Runs the testbench of release 1.1 unchanged, as a module below this one,
// and dumps the ports of the unit alone, for the power-weighted steps of the
// low-power derivative. The run and its checks are those of the testbench;
// +vcd=FILE names the dump.
module hbu_port_dump;

  hbu_tb tb ();

  string vcd_file = "hbu_ports.vcd";

  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    $dumpfile(vcd_file);
    $dumpvars(1, tb.clk, tb.rst_n, tb.unit_id, tb.scan_en, tb.scan_in, tb.scan_out,
              tb.west_flit, tb.west_valid, tb.west_credit, tb.east_flit, tb.east_valid,
              tb.east_credit);
  end

endmodule
