# ==============================================================================
# views_mixed.tcl : flat link timing of two levels abutted
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/macros.tcl
set lib_dir  $platform/lib/NLDM
set corner   $::env(VIEW_CORNER)

set west_level $::env(MIXED_WEST_LEVEL)
set east_level $::env(MIXED_EAST_LEVEL)
set west_views $::env(MIXED_WEST_VIEWS)
set east_views $::env(MIXED_EAST_VIEWS)
set output     $::env(VIEWS_DIR)/$west_level-$east_level
file mkdir $output

# ------------------------------------------------------------------------------
# Netlist copies with unique module names
# ------------------------------------------------------------------------------
proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc module_names {text} {
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)} $text] {
        lappend names $name
    }
    return $names
}

# Each module that the other netlist also declares is renamed in its
# declaration and its instances, and takes the level as a suffix.
proc rename_modules {text clashes level} {
    foreach name $clashes {
        regsub -all -line "^(\\s*(?:module\\s+)?)$name\(?=\[\\s#(;\])" $text "\\1${name}_$level" text
    }
    return $text
}

set west_text [read_text $west_views/hbu.v]
set east_text [read_text $east_views/hbu.v]
set west_modules [module_names $west_text]
set east_modules [module_names $east_text]
set clashes {}
foreach name $west_modules {
    if {$name in $east_modules} {
        lappend clashes $name
    }
}
set west_text [rename_modules $west_text $clashes $west_level]
set east_text [rename_modules $east_text $clashes $east_level]

set west_modules [module_names $west_text]
set east_modules [module_names $east_text]
foreach name $west_modules {
    if {$name in $east_modules} {
        error "module $name is declared in both copies after renaming"
    }
}
set west_top [expr {"hbu" in $clashes ? "hbu_$west_level" : "hbu"}]
set east_top [expr {"hbu" in $clashes ? "hbu_$east_level" : "hbu"}]
foreach {top modules} [list $west_top $west_modules $east_top $east_modules] {
    if {$top ni $modules} {
        error "no module $top in the netlist copies"
    }
}

foreach {level text} [list $west_level $west_text $east_level $east_text] {
    set channel [open $output/hbu_$level.v w]
    puts -nonewline $channel $text
    close $channel
}
unset west_text east_text

# ------------------------------------------------------------------------------
# Two copies of a row
# ------------------------------------------------------------------------------
# The ports are those of the same-level pair, so the link report finds the
# link pins under u_west and u_east.
set pair_file $output/hbu_mixed_pair.v
set pair [open $pair_file w]
puts $pair [string map [list @WEST@ $west_top @EAST@ $east_top] {module hbu_mixed_pair (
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

  @WEST@ u_west (.clk(clk), .rst_n(rst_n), .unit_id(unit_id_west), .scan_en(scan_en),
              .scan_in(scan_in[15:0]), .scan_out(scan_out[15:0]),
              .west_flit(west_flit), .west_valid(west_valid), .west_credit(west_credit),
              .east_flit(link_flit), .east_valid(link_valid), .east_credit(link_credit));

  @EAST@ u_east (.clk(clk), .rst_n(rst_n), .unit_id(unit_id_east), .scan_en(scan_en),
              .scan_in(scan_in[31:16]), .scan_out(scan_out[31:16]),
              .west_flit(link_flit), .west_valid(link_valid), .west_credit(link_credit),
              .east_flit(east_flit), .east_valid(east_valid), .east_credit(east_credit));
endmodule}]
close $pair

# ------------------------------------------------------------------------------
# Cell libraries of the corner
# ------------------------------------------------------------------------------
# One corner a session, as sign-off times them, so that no latency of one
# corner is taken into another.
define_corners $corner
set suffix [string toupper $corner]
foreach vt $::env(FLOW_VTS) {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Two copies from the hand-off netlists and parasitics
# ------------------------------------------------------------------------------
read_verilog $output/hbu_$west_level.v
read_verilog $output/hbu_$east_level.v
read_verilog $pair_file
link_design hbu_mixed_pair
read_spef -path u_west $west_views/hbu.spef
read_spef -path u_east $east_views/hbu.spef

# ------------------------------------------------------------------------------
# Clock and derates
# ------------------------------------------------------------------------------
create_clock -name clk -period $::env(VIEW_PERIOD) [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
source flow/link_report.tcl
write_link_report $output/link_flat_$corner.rpt $corner
