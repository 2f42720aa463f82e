# ==============================================================================
# views_link.tcl : link timing between two abutted copies
# ==============================================================================

set views   $::env(VIEWS_DIR)
set corners {ss tt ff}

# ------------------------------------------------------------------------------
# Two copies of a row
# ------------------------------------------------------------------------------
# The east link of u_west meets the west link of u_east by abutment, so no
# wire lies between the pins.
set pair_file $views/log/hbu_pair.v
set pair [open $pair_file w]
puts $pair {module hbu_pair (
  input          clk,
  input          rst_n,
  input  [5:0]   unit_id_west,
  input  [5:0]   unit_id_east,
  input          scan_en,
  input  [31:0]  scan_in,
  output [31:0]  scan_out,
  input  [127:0] west_flit,
  input          west_valid,
  output         west_credit,
  output [127:0] east_flit,
  output         east_valid,
  input          east_credit
);
  wire [127:0] link_flit;
  wire         link_valid;
  wire         link_credit;

  hbu u_west (.clk(clk), .rst_n(rst_n), .unit_id(unit_id_west), .scan_en(scan_en),
              .scan_in(scan_in[15:0]), .scan_out(scan_out[15:0]),
              .west_flit(west_flit), .west_valid(west_valid), .west_credit(west_credit),
              .east_flit(link_flit), .east_valid(link_valid), .east_credit(link_credit));

  hbu u_east (.clk(clk), .rst_n(rst_n), .unit_id(unit_id_east), .scan_en(scan_en),
              .scan_in(scan_in[31:16]), .scan_out(scan_out[31:16]),
              .west_flit(link_flit), .west_valid(link_valid), .west_credit(link_credit),
              .east_flit(east_flit), .east_valid(east_valid), .east_credit(east_credit));
endmodule}
close $pair

# ------------------------------------------------------------------------------
# Models of every corner
# ------------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/hbu_$corner.lib
}
read_verilog $pair_file
link_design hbu_pair

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
# Both copies get the clock edge at the same time, so the slack below is what
# the top's tree may spend on skew between neighbours. The clock must be
# propagated, because with an ideal clock the timer takes the block's insertion
# delay out of the arcs and reads the link 22 to 40 ps better.
create_clock -name clk -period $::env(VIEW_PERIOD) [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# The top derates the model cells as it does every other cell. Without that the
# models read the link up to 25 ps better than flat timing.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
source flow/link_report.tcl
write_link_report $views/log/link.rpt $corners
