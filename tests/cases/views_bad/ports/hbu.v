// ==============================================================================
// hbu.v : netlist ports with wrong names, direction and range
// ==============================================================================
module hbu (clk,
    east_credit,
    east_valid,
    rst_n,
    west_credit,
    west_valid,
    VDD,
    east_flit,
    scan_in,
    scan_out,
    unit_id,
    west_flit);
 input clk;
 input east_credit;
 output east_valid;
 input rst_n;
 input west_credit;
 input west_valid;
 inout VDD;
 output [126:0] east_flit;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input [5:0] unit_id;
 input [127:0] west_flit;

 BUFx2_ASAP7_75t_R output1 (.A(west_valid),
    .Y(east_valid));
endmodule
